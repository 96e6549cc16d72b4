import os
import re
import sys

import pya

# run by klayout -n sg13g2 -zz -r, with -rd def_file, lef_files, gds_files, tech_file, top, out_file, allow_empty,
# keepout
LEF_FILES = lef_files.split()  # noqa: F821
GDS_FILES = gds_files.split()  # noqa: F821
ALLOW_EMPTY = re.compile(allow_empty)  # noqa: F821
SEAL_LIBRARY = "SG13_dev"
SEAL_CELL = "sealring"

technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
# absolute LEF and layer map paths, since the technology's own paths count from the DEF's folder
options.lefdef_config.lef_files = LEF_FILES
map_file = options.lefdef_config.map_file
if map_file and not os.path.isabs(map_file):
    options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), map_file)  # noqa: F821
options.lefdef_config.read_lef_with_def = False

design = pya.Layout()
design.read(def_file, options)  # noqa: F821
top_index = design.cell(top).cell_index()  # noqa: F821

# cell abstracts from the LEFs give way to the kit's layouts, vias stay
for cell in design.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in GDS_FILES:
    design.read(name)

# the top cell and what it instantiates, nothing else
layout = pya.Layout()
layout.dbu = design.dbu
chip = layout.create_cell(top)  # noqa: F821
chip.copy_tree(design.cell(top))  # noqa: F821

errors = 0
for cell in layout.each_cell():
    if cell.is_empty() and not ALLOW_EMPTY.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != chip.cell_index() and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1

# seal ring on the die outline, drawn by the kit's own cell
library = pya.Library.library_by_name(SEAL_LIBRARY)
if library is None:
    print(f"gds: the kit's {SEAL_LIBRARY} library is not loaded")
    sys.exit(1)
declaration = library.layout().pcell_declaration(SEAL_CELL)
defaults = declaration.params_as_hash(declaration.get_parameters())
edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
die_box = pya.DBox(0, 0, float(die_width), float(die_height))  # noqa: F821
seal = layout.add_pcell_variant(
    library,
    declaration.id(),
    {"w": f"{die_box.width() - 2 * edge}u", "l": f"{die_box.height() - 2 * edge}u"},
)
chip.insert(pya.CellInstArray(seal, pya.Trans()))
print(f"gds: seal ring {die_box.width()} x {die_box.height()} um, edge {edge} um")

# the keep-out corner is marked on every no-fill layer of the kit, so that no fill step draws there
NO_FILL_LAYERS = [(1, 23), (5, 23), (8, 23), (10, 23), (30, 23), (50, 23), (67, 23), (126, 23), (134, 23)]
keepout_box = pya.DBox(*[float(value) for value in keepout.split()])  # noqa: F821
for number, datatype in NO_FILL_LAYERS:
    chip.shapes(layout.layer(number, datatype)).insert(keepout_box)
print(f"gds: keep-out {keepout_box} marked on {len(NO_FILL_LAYERS)} no-fill layers")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out_file, save)  # noqa: F821
print(f"gds: {out_file} written with {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
