import sys

import pya

# run by klayout -zz -r, with -rd in_file, out_file, top
# Activ and GatPoly fill in tiles outside every cell with front-end layers, and Metal1 between the rails of filler
# cells. The kit's own Activ fill took over 27 minutes and 14 GB on a 3 mm die, so its filler is left to draw the
# other metal fill after this.
FRONT_END = {1, 5, 6, 7, 14, 26, 28, 31, 32, 44, 46}
EDGE_SEAL = (39, 0)
CELL_BOUNDARY = (189, 4)
METAL1 = [(8, 0), (8, 2)]
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
METAL1_FILL = (8, 22)

# a 5 um tile holds a 3.2 um Activ square and a 0.75 um GatPoly corner 0.8 um away from the next tile's
PITCH = 5.0
ACTIV_BOX = pya.DBox(0.25, 0.25, 3.45, 3.45)
GATPOLY_SHAPE = pya.DPolygon([pya.DPoint(x, y) for x, y in
                              [(0.55, 4.0), (4.0, 4.0), (4.0, 0.55), (4.75, 0.55), (4.75, 4.75), (0.55, 4.75)]])

# room to cell outlines and the seal ring, which covers AFil.i (1.5 um) and GFil.d (1.1 um)
MARGIN = 1.5

# the kit's square metal grid seldom lands between the rails of a filler cell, which left core windows with many
# filler cells near 25% Metal1. Bars in the 2.5 um between the rails bring such rows to about 35%.
ROW_HEIGHT = 3.78
RAIL = 0.22
METAL1_SPACE = 0.42
METAL1_BAR = pya.DBox(0, 0, 2.5, 2.4)
METAL1_STEP = 4.5
METAL1_END = 0.46

layout = pya.Layout()
layout.read(in_file)  # noqa: F821
if not layout.has_cell(top):  # noqa: F821
    print(f"fill: no cell {top} in {in_file}")  # noqa: F821
    sys.exit(1)
chip = layout.cell(top)  # noqa: F821
dbu = layout.dbu


def layer(number, datatype):
    index = layout.find_layer(number, datatype)
    return layout.layer(number, datatype) if index is None else index


def um(value):
    return round(value / dbu)


# cells with front-end layers, kit cells, and row cells with nothing between their rails
front_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer in FRONT_END]
edge_layer = layer(*EDGE_SEAL)
boundary_layer = layer(*CELL_BOUNDARY)
metal1_layers = [layer(*pair) for pair in METAL1]
front_end, kit_cells, empty_rows = set(), [], {}
for cell in layout.each_cell():
    if any(not cell.bbox(index).empty() for index in front_layers):
        front_end.add(cell.cell_index())
    outline = cell.bbox(boundary_layer)
    if outline.empty():
        continue
    kit_cells.append(cell.cell_index())
    if outline.height() == um(ROW_HEIGHT):
        middle = pya.Box(outline.left, outline.bottom + um(RAIL) + 1, outline.right, outline.top - um(RAIL) - 1)
        if all(cell.begin_shapes_rec_touching(index, middle).at_end() for index in metal1_layers):
            empty_rows[cell.cell_index()] = outline

# outlines to keep clear, rows with free middles, and the area inside the seal ring
outlines, runs, rows, seal = pya.Region(), pya.Region(), pya.Box(), pya.Region()
for instance in chip.each_inst():
    cell = instance.cell
    if not cell.bbox(edge_layer).empty():
        seal.insert(pya.Region(cell.begin_shapes_rec(edge_layer)).transformed(instance.cplx_trans))
        continue
    for place in instance.cell_inst.each_cplx_trans():
        if cell.cell_index() in front_end:
            outlines.insert(cell.bbox().transformed(place))
        if cell.cell_index() in empty_rows:
            run = empty_rows[cell.cell_index()].transformed(place)
            runs.insert(run)
            rows += run
for index in front_layers:
    outlines.insert(chip.shapes(index))
if seal.is_empty():
    print("fill: no seal ring in the top cell")
    sys.exit(1)
inside = seal.merged().holes()
free = inside.sized(-um(MARGIN)) - outlines.merged().sized(um(MARGIN))


# areas marked on the kit's no-fill layers take no fill of that layer
def no_fill(number):
    index = layout.find_layer(number, 23)
    return pya.Region() if index is None else pya.Region(chip.begin_shapes_rec(index)).merged()


free -= (no_fill(1) | no_fill(5)).sized(um(MARGIN))

# Activ and GatPoly on one grid from the origin, so that tiles of separate areas stay apart
tile = layout.create_cell("fill_activ_gatpoly")
tile.shapes(layer(*ACTIV_FILL)).insert(ACTIV_BOX)
tile.shapes(layer(*GATPOLY_FILL)).insert(GATPOLY_SHAPE)
chip.fill_region(free, tile.cell_index(), pya.Box(0, 0, um(PITCH), um(PITCH)), pya.Point(0, 0))

# Metal1 bars between the rails, clear of the wires and vias drawn in the top cell
bands = pya.Region()
if not rows.empty():
    for row in range(round(rows.height() / um(ROW_HEIGHT))):
        bottom = rows.bottom + row * um(ROW_HEIGHT)
        bands.insert(pya.Box(rows.left, bottom + um(RAIL + METAL1_SPACE), rows.right,
                             bottom + um(ROW_HEIGHT - RAIL - METAL1_SPACE)))
wires = pya.Region()
for index in metal1_layers:
    shapes = chip.begin_shapes_rec(index)
    shapes.unselect_cells(kit_cells)
    wires.insert(shapes)
middles = (runs.merged().sized(-um(METAL1_END), 0) & bands) - wires.sized(um(METAL1_SPACE)) \
    - no_fill(8).sized(um(METAL1_SPACE))
bar = layout.create_cell("fill_metal1")
bar.shapes(layer(*METAL1_FILL)).insert(METAL1_BAR)
gap = (um(ROW_HEIGHT - 2 * (RAIL + METAL1_SPACE)) - um(METAL1_BAR.height())) // 2
chip.fill_region(middles, bar.cell_index(), bar.bbox(), pya.Vector(um(METAL1_STEP), 0), pya.Vector(0, um(ROW_HEIGHT)),
                 pya.Point(0, rows.bottom + um(RAIL + METAL1_SPACE) + gap))


def placed(cell):
    return sum(instance.cell_inst.size() for instance in chip.each_inst() if instance.cell_index == cell.cell_index())


tiles, bars = placed(tile), placed(bar)
die_area = chip.dbbox().area()
shares = [("Activ", tiles * ACTIV_BOX.area()), ("GatPoly", tiles * GATPOLY_SHAPE.area()),
          ("Metal1", bars * METAL1_BAR.area())]
print(f"fill: {tiles} tiles on {free.area() * dbu * dbu / 1e6:.3f} mm2 free of cells, "
      f"{bars} Metal1 bars on {middles.area() * dbu * dbu / 1e6:.3f} mm2 between rails")
print("fill: " + ", ".join(f"{name} {area / 1e6:.3f} mm2 ({100 * area / die_area:.1f}% of the die)"
                          for name, area in shares))
if tiles == 0 or (bars == 0 and not rows.empty()):
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out_file, save)  # noqa: F821
print(f"fill: {out_file} written")  # noqa: F821
