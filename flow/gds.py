import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LEF paths in a .lyt count from the DEF's folder, so they are given here whole
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# cell and macro abstracts give way to their drawn layouts
macros = set()
for path in args.lef:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
abstracts = set()
for cell in layout.each_cell():
    if cell.name in macros:
        abstracts.add(cell.name)
        cell.clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in args.gds:
    layout.read(path, merge)

# library cells that the design does not use leave the stream
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = sorted(name for name in abstracts if layout.cell(name).is_empty())
if empty:
    sys.exit(f"no layout for {len(empty)} cells: {' '.join(empty[:10])}")

# pin shapes are copied from the pin datatype to the drawing one, so that wires of the
# level above meet them
copied = 0
for metal in range(68, 73):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1

# metal fill of the DEF goes on the kit's fill datatypes, which the technology's layer map leaves out
fill_layers = {"met1": (36, 28), "met2": (41, 28), "met3": (34, 28), "met4": (51, 28), "met5": (59, 28)}
fill_pattern = re.compile(r"^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
fills = 0
with open(args.def_file) as design:
    units = 1000
    section = False
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("FILLS "):
            section = True
        elif line.startswith("END FILLS"):
            break
        elif section:
            match = fill_pattern.match(line)
            if match is None:
                sys.exit(f"unparsed fill line in {args.def_file}: {line.strip()}")
            name, x1, y1, x2, y2 = match.groups()
            if name not in fill_layers:
                sys.exit(f"fill on layer {name}, which has no fill datatype here")
            scale = 1 / (units * layout.dbu)
            box = db.Box(*(round(int(value) * scale) for value in (x1, y1, x2, y2)))
            top.shapes(layout.layer(*fill_layers[name])).insert(box)
            fills += 1

stream = db.SaveLayoutOptions()
stream.format = "GDS2"
layout.write(args.out, stream)
print(f"wrote {args.out}: {len(abstracts)} cells from {len(args.gds)} GDS files, {copied} pin shapes copied, {fills} fill shapes")
