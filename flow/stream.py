# GDS stream of the final layout

import os
import re
import sys

import klayout.db as db

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
source_def = sys.argv[1]
output = sys.argv[2]
top_name = "aiu"

# read the DEF on the kit's layer map
# The technology file names its LEF by a path relative to the DEF, so every LEF is given here
# in full, or the signal vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(kit, "lef", "asap7_tech_1x_201209.lef"),
    *[os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")],
    os.path.join(kit, "lef", "fakeram_256x64.lef"),
    os.path.join(kit, "lef", "fakeram7_64x256.lef"),
]
layout = db.Layout()
layout.read(source_def, options)
print(f"stream: read {source_def}")

# empty every cell but the top and the vias
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# take the cells' layouts from the kit
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    print(f"stream: merged the {vt} cells")

# copy the top's tree alone
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))

# check for empty and orphan cells
# The SRAMs have no layout in the kit, so they stay empty cells, which sign-off takes as black boxes.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is an orphan")
        errors += 1

merged.write(output)
print(f"stream: wrote {output}, {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
