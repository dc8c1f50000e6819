import argparse
import os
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
# cells are not drawn twice. A cell of the same name drawn differently is renamed after its file's
# top cell first: the bank's and the finish partition's grids both name a via VIA56_2_2_66_58 with
# different M6 enclosures, and the top of 85d348e drew the finish partition with the bank's, which
# the sign-off command's LVS check found ("hau_finish is not drawn as in its library").


def signature(source, cell):
    shapes = []
    for index in source.layer_indexes():
        info = source.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.append(f"{info.layer}/{info.datatype} {shape}")
    children = [f"{source.cell(inst.cell_index).name} {inst.trans}" for inst in cell.each_inst()]
    return sorted(shapes), sorted(children)


save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
keep_first = db.LoadLayoutOptions()
keep_first.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in args.gds:
    source = db.Layout()
    source.read(path)
    tops = source.top_cells()
    prefix = tops[0].name if len(tops) == 1 else os.path.splitext(os.path.basename(path))[0]
    renamed = []
    for cell in source.each_cell():
        drawn = layout.cell(cell.name)
        if drawn is None or drawn.is_ghost_cell():
            continue
        if signature(layout, drawn) != signature(source, cell):
            renamed.append(cell.name)
    for name in renamed:
        source.cell(name).name = f"{prefix}_{name}"
    if renamed:
        print(f"{path}: renamed {len(renamed)} cells drawn differently before: {', '.join(renamed)}")
        copy = f"{args.out}.{prefix}.gds"
        source.write(copy, save)
        layout.read(copy, keep_first)
    else:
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

# The GDS carries no time stamps, so the same layout always gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"{args.out}: {len(list(layout.each_cell()))} cells under {args.top}")
