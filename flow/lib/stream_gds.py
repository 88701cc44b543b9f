import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH THE KIT'S LAYER MAP
# The LEF files are given with their full paths. The technology file names
# them relative to its own folder, and a DEF read from elsewhere would then
# lose its vias with no more than a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)

# CELL LAYOUTS
# The abstracts from the LEF are cleared and the kit's layouts read into the
# same cells. Vias generated from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A partition's GDS brings its own copies of the kit's cells and of the vias
# named by their geometry, which replace the ones already read.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for gds in args.gds:
    layout.read(gds, merge)

# Only the design's own tree is written.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(args.design).copy_tree(top)

allowed = re.compile(args.empty) if args.empty else None
errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"{cell.name} has no layout and stays an empty cell")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.name != args.design and cell.parent_cells() == 0:
        print(f"error: {cell.name} is not placed in {args.design}")
        errors += 1

output.write(args.out)
print(f"wrote {args.out} with {output.cells()} cells")
sys.exit(1 if errors else 0)
