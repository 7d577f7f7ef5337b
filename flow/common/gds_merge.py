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
blocks = {}
for lef in args.lefs:
    with open(lef) as text:
        name = None
        is_block = False
        for line in text:
            words = line.replace(";", " ").split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
                macros.add(name)
                is_block = False
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                is_block = True
            elif name and is_block and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                blocks[name] = (float(words[1]), float(words[3]))

# Place flipped blocks by their outline
# The DEF gives a component's place as the lower left corner of its outline
# after the flip. The reader put flipped blocks at that point as their
# origin, so that a copy flipped about the y axis lay one width to the west
# of its place (seen on the top's slices). Each block instance is moved so
# that its outline's lower left corner lands on the DEF's place.
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
places = []
dbu_per_um = 1000.0
with open(args.def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu_per_um = float(line.split()[3])
        match = component.match(line)
        if match and match.group(2) in blocks:
            places.append((match.group(2), int(match.group(3)) / dbu_per_um, int(match.group(4)) / dbu_per_um))
moved = 0
for inst in list(top.each_inst()):
    name = inst.cell.name
    if name not in blocks:
        continue
    width, height = blocks[name]
    trans = inst.dcplx_trans
    outline = trans * db.DBox(0, 0, width, height)
    place = [(x, y) for master, x, y in places if master == name
             and (abs(x - outline.left) < 1e-3 and abs(y - outline.bottom) < 1e-3
                  or abs(x - trans.disp.x) < 1e-3 and abs(y - trans.disp.y) < 1e-3)]
    if len(place) != 1:
        print(f"error: block {name} at {trans} matches {len(place)} DEF places")
        sys.exit(1)
    x, y = place[0]
    shift = db.DVector(x - outline.left, y - outline.bottom)
    if shift.length() > 1e-6:
        inst.dcplx_trans = db.DCplxTrans(shift) * trans
        moved += 1
    print(f"block {name} {trans} outline at {inst.dbbox()}")
print(f"flipped blocks moved onto their DEF places: {moved}")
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
