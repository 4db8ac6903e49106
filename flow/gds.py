import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# the kit's .lyt names its LEF relative to the DEF's folder, so every LEF
# is given here by its full path to keep the vias of a DEF from elsewhere.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# a hardened block comes whole from its own GDS. It is copied in before the
# kit's cells are read, which would otherwise add a second copy of every
# cell that the block also holds.
for entry in globals().get("block_gds", "").split():
    name, path = entry.split("=", 1)
    block_layout = pya.Layout()
    block_layout.read(path)
    source = block_layout.cell(name)
    target = layout.cell(name)
    if source is None or target is None:
        print(f"gds: block {name} is missing from {path} or from the design")
        sys.exit(1)
    target.copy_tree(source)

for gds in gds_files.split():
    layout.read(gds)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# the register files have no layout, and stay empty as black boxes
errors = 0
allowed = re.compile(allow_empty)
for cell in stream.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1

stream.write(gds_out)
print(f"gds: {gds_out}, {stream.cells()} cells")
sys.exit(1 if errors else 0)
