import sys
import time

import pya

# run by klayout -zz -r, with -rd in_file, out_file, top
# Metal2 to Metal5 fill added after the kit's metal fill, in the room that its fixed grid leaves between routed
# wires. The kit's metal fill left the north band and the spine's mouth under the 25% minimum of the density rule
# (MnFil.h, 800 um windows at a 400 um step), since its 5 x 2 um rectangles on a fixed grid seldom fit between
# wires. Bars along each layer's routing direction fill those gaps; shorter bars and squares take what is left.
# Only the sparse 400 um tiles are filled: filled everywhere, Metal4 came to 57% of the die against the 60% limit.
#
# The rules kept (the kit's DRC deck, section 5.18 Metaln:filler): filler width at least 1.0 um (MnFil.a1), at most
# 5.0 um (MnFil.a2), filler space 0.42 um (MnFil.b), space to drawn metal 0.42 um (MnFil.c), space to TRANS 1.0 um
# (MnFil.d), and the density window limits of 25% and 75% (MnFil.h, MnFil.k) with the global 60% (Mn.k).
EDGE_SEAL = (39, 0)
METALS = {"Metal2": (10, "vertical"), "Metal3": (30, "horizontal"), "Metal4": (50, "vertical"),
          "Metal5": (67, "horizontal")}
FILLER = 22
TRANS = (26, 0)
NO_FILL = (160, 0)

SPACE = 0.5         # to drawn metal, other fill and between bars: 0.42 um and a margin for rounding
RULE_SPACE = 0.42   # MnFil.b, MnFil.c
MAX_BAR = 5.0       # MnFil.a2
TRANS_SPACE = 1.1   # MnFil.d with a margin
SEAL_MARGIN = 2.0   # inside the seal ring's inner edge
BLOCK_SIZE = 20.0   # cells with upper metal and both sides over this are macros, pads and bond pads: kept out whole
# bars of 1 um width at a 1.5 um pitch across the routing direction: at most 59% where nothing else is, under the
# 60% global and 75% window limits
PASSES = [(1.0, 4.0), (1.0, 2.0), (1.0, 1.0)]
PITCH_ACROSS = 1.5
WINDOW, STEP = 800.0, 400.0
MIN_DENSITY, MAX_DENSITY = 0.25, 0.75
# only 400 um tiles under this share of the layer take bars, which keeps the layer's share of the die low
FILL_BELOW = 0.32

layout = pya.Layout()
layout.read(in_file)  # noqa: F821
if not layout.has_cell(top):  # noqa: F821
    print(f"fill_metal: no cell {top} in {in_file}")  # noqa: F821
    sys.exit(1)
chip = layout.cell(top)  # noqa: F821
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def layer(number, datatype):
    index = layout.find_layer(number, datatype)
    return layout.layer(number, datatype) if index is None else index


def shapes_on(indexes, skip=()):
    region = pya.Region()
    for index in indexes:
        shapes = chip.begin_shapes_rec(index)
        if skip:
            shapes.unselect_cells(list(skip))
        region.insert(shapes)
    return region


seal = pya.Region()
edge = layout.find_layer(*EDGE_SEAL)
if edge is not None:
    seal = shapes_on([edge])
if seal.is_empty():
    print("fill_metal: no seal ring in the layout")
    sys.exit(1)
inside = seal.merged().holes().sized(-um(SEAL_MARGIN))

# macros, pads and bond pads are kept out whole; their own metal counts in the density estimate at its average
# over the cell's outline
numbers = {number for number, _ in METALS.values()}
upper = [index for index in layout.layer_indexes() if layout.get_info(index).layer in numbers]
blocks, block_cells, block_metal = pya.Region(), [], {}
for cell in layout.each_cell():
    if cell.cell_index() == chip.cell_index():
        continue
    box = cell.bbox()
    if min(box.width(), box.height()) < um(BLOCK_SIZE) or all(cell.bbox(index).empty() for index in upper):
        continue
    if not cell.bbox(edge).empty():
        continue  # the seal ring
    block_cells.append(cell.cell_index())
    for parent in cell.each_parent_inst():
        if parent.parent_cell_index() != chip.cell_index():
            continue
        for place in parent.child_inst().cell_inst.each_cplx_trans():
            blocks.insert(box.transformed(place))
            for number in numbers:
                share = block_metal.setdefault((cell.cell_index(), number), None)
                if share is None:
                    own = pya.Region()
                    for index in upper:
                        if layout.get_info(index).layer == number:
                            own.insert(cell.begin_shapes_rec(index))
                    block_metal[(cell.cell_index(), number)] = own.merged().area() / box.area()
            block_metal.setdefault("places", []).append((cell.cell_index(), box.transformed(place)))
blocks = blocks.merged().sized(um(SPACE))
print(f"fill_metal: {len(block_metal.get('places', []))} macros, pads and bond pads kept out")

keep_away = pya.Region()
for pair in (TRANS, NO_FILL):
    index = layout.find_layer(*pair)
    if index is not None:
        keep_away.insert(shapes_on([index], block_cells))
keep_away = keep_away.merged().sized(um(TRANS_SPACE))

# density windows of 800 um at a 400 um step from the die's corner, as the kit's density deck places them, summed
# from 400 um tiles: one clip of the layer into tiles that stand 1 dbu apart, then each piece to its tile
box = chip.bbox()
columns, rows = int(box.width() // um(STEP)), int(box.height() // um(STEP))
tiles = pya.Region()
for i in range(columns):
    for j in range(rows):
        tiles.insert(pya.Box(box.left + i * um(STEP), box.bottom + j * um(STEP),
                             box.left + (i + 1) * um(STEP) - 1, box.bottom + (j + 1) * um(STEP) - 1))
span = int(WINDOW // STEP)
windows = [(i, j) for i in range(columns - span + 1) for j in range(rows - span + 1)]


def tile_box(i, j):
    return pya.Box(box.left + i * um(STEP), box.bottom + j * um(STEP),
                   box.left + (i + 1) * um(STEP), box.bottom + (j + 1) * um(STEP))


def density(region, number):
    """estimated lowest and highest share of the layer in the density windows, its share of the die, and the
    tiles under FILL_BELOW: the region outside the blocks, and each block's own metal at its average over its
    outline"""
    area = {}
    for piece in (region & tiles).each():
        centre = piece.bbox().center()
        key = ((centre.x - box.left) // um(STEP), (centre.y - box.bottom) // um(STEP))
        area[key] = area.get(key, 0) + piece.area()
    for cell_index, outline in block_metal.get("places", []):
        for i in range(columns):
            for j in range(rows):
                overlap = outline & tile_box(i, j)
                if not overlap.empty():
                    area[(i, j)] = area.get((i, j), 0) + block_metal[(cell_index, number)] * overlap.area()
    shares = [sum(area.get((i + a, j + b), 0) for a in range(span) for b in range(span)) / um(WINDOW) ** 2
              for i, j in windows]
    sparse = pya.Region()
    for i in range(columns):
        for j in range(rows):
            if area.get((i, j), 0) < FILL_BELOW * um(STEP) ** 2:
                sparse.insert(tile_box(i, j))
    return min(shares), max(shares), sum(area.values()) / box.area(), sparse


failed = False
start = time.time()
for name, (number, direction) in METALS.items():
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
    before = shapes_on(indexes, block_cells).merged()
    low0, high0, whole0, sparse = density(before, number)
    free = (inside & sparse) - blocks - keep_away - before.sized(um(SPACE))
    marked = layout.find_layer(number, 23)
    if marked is not None:
        free -= pya.Region(chip.begin_shapes_rec(marked)).merged().sized(um(SPACE))
    print(f"fill_metal: {name} {sparse.count()} tiles of {STEP:.0f} um under {100 * FILL_BELOW:.0f}%, "
          f"{free.area() * dbu * dbu / 1e6:.3f} mm2 free in them in {free.count()} polygons")
    target = layer(number, FILLER)
    bars = pya.Region()
    for count, (width, length) in enumerate(PASSES):
        sx, sy = (width, length) if direction == "vertical" else (length, width)
        bar = layout.create_cell(f"fill_{name.lower()}_{count}")
        bar.shapes(target).insert(pya.Box(0, 0, um(sx), um(sy)))
        step_x = pya.Vector(um(PITCH_ACROSS if direction == "vertical" else length + SPACE), 0)
        step_y = pya.Vector(0, um(length + SPACE if direction == "vertical" else PITCH_ACROSS))
        chip.fill_region(free, bar.cell_index(), bar.bbox(), step_x, step_y, None)
        shapes = chip.begin_shapes_rec(target)
        shapes.unselect_all_cells()
        shapes.select_cells([bar.cell_index()])
        placed = pya.Region(shapes)
        placed.merged_semantics = False
        print(f"fill_metal: {name} pass {count}: {placed.count()} bars of {sx} x {sy} um")
        bars.insert(placed)
        free -= placed.sized(um(SPACE))
        bar.prune_cell()
    # the bars are drawn flat after a last check of the filler rules, which drops any bar that breaks one
    bars.merged_semantics = False
    close = bars.separation_check(before, um(RULE_SPACE)).first_edges()
    close += bars.space_check(um(RULE_SPACE), False, pya.Metrics.Euclidian).edges()
    dropped = bars.interacting(close)
    bars -= dropped
    bars = bars.merged()
    dropped_wide = bars.with_bbox_max(um(MAX_BAR) + 1, None)
    bars -= dropped_wide
    chip.shapes(target).insert(bars)
    print(f"fill_metal: {name} {bars.count()} bars drawn, {dropped.count() + dropped_wide.count()} dropped "
          f"by the filler rules")
    after = shapes_on(indexes, block_cells).merged()
    low, high, whole, _ = density(after, number)
    print(f"fill_metal: {name} estimated density in {len(windows)} windows of {WINDOW:.0f} um "
          f"{100 * low0:.1f}-{100 * high0:.1f}% before, {100 * low:.1f}-{100 * high:.1f}% after; "
          f"die {100 * whole0:.1f}% before, {100 * whole:.1f}% after ({time.time() - start:.0f} s)")
    if low < MIN_DENSITY or high > MAX_DENSITY or whole > 0.6:
        print(f"fill_metal: {name} outside the density limits")
        failed = True

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out_file, save)  # noqa: F821
print(f"fill_metal: {out_file} written")  # noqa: F821
if failed:
    sys.exit(1)
