import os
import sys

import pya

level = os.environ["LEVEL"]
build = os.environ["BUILD_DIR"]
platform = os.environ["PLATFORM_DIR"]

# TECHNOLOGY
# LEF paths are given absolute, because the technology file's own paths
# count from the DEF's folder.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
options.lefdef_config.read_lef_with_def = False

# DEF AND CELL LAYOUTS
layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(level)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
partition_gds = os.environ.get("PARTITION_GDS", "").split()
for path in cell_gds + partition_gds:
    layout.read(path)

# MERGE
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(level).copy_tree(top)

# The SRAM has no layout in the kit. Its abstract stays an empty cell, as in
# the kit's own flow.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != "fakeram_256x128":
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(os.path.join(build, "final.gds"))
print(f"gds: {level} written with {merged.cells()} cells")
