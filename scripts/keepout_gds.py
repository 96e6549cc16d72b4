import argparse
import sys

import klayout.db as db

# the kit's no-fill markers (datatype 23) are drawn over the corner on purpose, and the outlines of the die and
# the seal ring (datatype 4) enclose it
NO_FILL_DATATYPE = 23
BOUNDARY_DATATYPE = 4

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--box", required=True, help="keep-out corner in um: x1 y1 x2 y2")
parser.add_argument("--add-shape", help="write a copy with a fill shape in the corner to this file and stop")
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print(f"keepout_gds: FAIL cannot read {args.gds}: {error}")
    sys.exit(1)
if not layout.has_cell(args.top):
    print(f"keepout_gds: FAIL no top cell {args.top} in {args.gds}")
    sys.exit(1)
chip = layout.cell(args.top)
corner = db.DBox(*[float(value) for value in args.box.split()])
box = corner.to_itype(layout.dbu)

# broken copy for the failing run: one Metal3 fill bar in the middle of the corner
if args.add_shape:
    centre = corner.center()
    chip.shapes(layout.layer(30, 22)).insert(db.DBox(centre.x, centre.y, centre.x + 5.0, centre.y + 1.0))
    layout.write(args.add_shape)
    print(f"keepout_gds: copy with a Metal3 fill bar at {centre} written to {args.add_shape}")
    sys.exit(0)

inner = box.enlarged(-1, -1)
found = {}
markers = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = chip.begin_shapes_rec_overlapping(index, inner)
    count = 0
    while not shapes.at_end():
        outline = shapes.shape().bbox().transformed(shapes.trans())
        if not (info.datatype == BOUNDARY_DATATYPE and outline.contains(box.p1) and outline.contains(box.p2)):
            count += 1
        shapes.next()
    if not count:
        continue
    if info.datatype == NO_FILL_DATATYPE:
        markers += 1
        continue
    found[f"{info.layer}/{info.datatype}"] = count

print(f"keepout_gds: corner {corner} um of {args.top} in {args.gds}, {layout.layers()} layers read, "
      f"{markers} no-fill markers over it")
if found:
    listing = ", ".join(f"{name} {count}" for name, count in sorted(found.items()))
    print(f"keepout_gds: FAIL {sum(found.values())} shapes in the keep-out corner: {listing}")
    sys.exit(1)
if markers == 0:
    print("keepout_gds: FAIL the corner carries no no-fill marker")
    sys.exit(1)
print("keepout_gds: PASS nothing drawn in the keep-out corner")
