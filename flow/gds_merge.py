import re
import sys

import klayout.db as db

def_file, gds_file, tech_file, lef_list, gds_list = sys.argv[1:6]

# CELL LAYOUTS
cell_layouts = []
known = set()
for name in gds_list.split(","):
    layout = db.Layout()
    layout.read(name)
    cell_layouts.append(layout)
    known.update(cell.name for cell in layout.each_cell())

# DEF WITH ITS LEFS
# The LEF paths are given in full here, since the technology file's count from the DEF's folder.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list.split(",")
options.lefdef_config.macro_layouts = cell_layouts
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The fakerams ship no layout, so they stay empty cells as in the kit's own flow.
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("fakeram"):
        cell.clear()
    elif re.search(r"_ASAP7_75t_", cell.name) and cell.name not in known:
        missing.append(cell.name)
if missing:
    sys.exit("gds_merge: no layout for " + ", ".join(sorted(missing)))

layout.write(gds_file)
print(f"gds_merge: wrote {gds_file} with top cell {top.name}")
