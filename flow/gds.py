import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells, partitions first")
parser.add_argument("--empty", default="^fake", help="cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DESIGN
# Every master comes in as an empty ghost cell, which the cell layouts then fill.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)

# CELL LAYOUTS
# A cell that an earlier file already drew is kept, so the partitions' own copies of the kit's
# cells are not drawn twice.
keep_first = db.LoadLayoutOptions()
keep_first.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in args.gds:
    layout.read(path, keep_first)

# UNUSED AND MISSING CELLS
top = layout.cell(args.top)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if not re.search(args.empty, cell.name):
            missing.append(cell.name)
        cell.ghost_cell = False
if missing:
    raise SystemExit(f"no layout for {', '.join(sorted(missing))}")

layout.write(args.out)
print(f"{args.out}: {len(list(layout.each_cell()))} cells under {args.top}")
