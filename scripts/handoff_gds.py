import os
import sys

import pya

# run by klayout -b -r, with -rd gds, top, width and height (um)
gds_file = globals().get("gds", "")
top_name = globals().get("top", "")
die_width = float(globals().get("width", "0"))
die_height = float(globals().get("height", "0"))


def fail(message):
    print(f"handoff_gds: FAIL {message}")
    sys.exit(1)


if not os.path.isfile(gds_file):
    fail(f"no GDS '{gds_file}'")

layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"cannot read {gds_file}: {error}")

tops = [cell.name for cell in layout.top_cells()]
print(f"handoff_gds: {gds_file}, {layout.cells()} cells, {layout.layers()} layers, top cells {tops}")
if tops != [top_name]:
    fail(f"top cells {tops}, expected {top_name} alone")

box = layout.top_cell().dbbox()
print(f"handoff_gds: {top_name} spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
found = (box.left, box.bottom, box.right, box.top)
if die_width <= 0 or any(abs(a - b) > 0.001 for a, b in zip(found, (0.0, 0.0, die_width, die_height))):
    fail(f"{top_name} spans {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
         f"the die is {die_width} x {die_height} um from the origin")
print(f"handoff_gds: PASS {top_name} is {box.width():.3f} x {box.height():.3f} um")
