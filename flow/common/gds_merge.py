"""Layout stream of a routed level, merged with its cells' layouts."""

import argparse
import re
import sys

import klayout.db as db


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the routed DEF with the kit's layer map
# The technology file names its LEFs relative to the DEF's folder, so the
# LEFs are given here by full path instead.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"reading {args.def_file}")
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"top cell {top.name}, {layout.cells()} cells")

# Empty the cells that came from LEF macros
# Via cells stay as the DEF drew them.
macros = set()
for lef in args.lefs:
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

# Read each cell layout over its LEF stand-in
stream_options = db.LoadLayoutOptions()
stream_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in args.gds:
    print(f"reading {gds}")
    layout.read(gds, stream_options)

# Every cell under the top must have a layout, unless allowed empty
allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    print(f"error: {len(missing)} cells have no layout, among them {missing[:5]}")
    sys.exit(1)

# Write only the top and what it places
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.clear_cells()
save_options.add_cell(top.cell_index())
layout.write(args.out, save_options)
print(f"wrote {args.out}")
