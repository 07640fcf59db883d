"""Stream the top's DEF to GDS and merge the cells, SRAMs and partitions into it."""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
parser.add_argument("--gds", action="append", default=[], help="cell libraries")
parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened partition")
parser.add_argument("--allow-empty", default="", help="cells that may stay empty (the kit's SRAM stubs)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF paths are given in full, since the technology file's count from the
# DEF's folder and a missing one loses the vias with only a warning.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge: no cell {args.top} in {args.def_file}")

# BLOCK PLACEMENTS
# The DEF reader places a partition that is mirrored or turned at its DEF
# location without the shift by its outline, where the SRAMs come out right.
# Each block instance is set from its DEF orientation and its LEF size.
sizes = {}
for path in args.lef:
    for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", open(path).read(), re.S | re.M):
        body = macro.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size and re.search(r"CLASS\s+BLOCK", body):
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
placements = {}
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", open(args.def_file).read(), re.S | re.M)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read(2000)).group(1))
for entry in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components.group(1), re.M):
    name, master, x, y, orient = entry.groups()
    if master in sizes:
        placements.setdefault(master, []).append((int(x) / units, int(y) / units, orient))
orientations = {"N": (0, False, 0, 0), "S": (180, False, 1, 1), "FN": (180, True, 1, 0), "FS": (0, True, 0, 1)}
corrected = 0
for master, places in placements.items():
    cell = layout.cell(master)
    width, height = sizes[master]
    expected = {}
    for x, y, orient in places:
        angle, mirror, shift_x, shift_y = orientations[orient]
        expected[(round(x, 3), round(y, 3))] = db.DCplxTrans(1.0, angle, mirror, x + shift_x * width, y + shift_y * height)
    for instance in list(top.each_inst()):
        if instance.cell_index != cell.cell_index():
            continue
        trans = instance.dcplx_trans
        key = (round(trans.disp.x, 3), round(trans.disp.y, 3))
        if key in expected and expected[key] != trans:
            instance.dcplx_trans = expected[key]
            corrected += 1
print(f"merge: {corrected} mirrored or turned block instances set from their DEF orientation")

# Every cell drawn from LEF is emptied, so that only the libraries' layout remains
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LIBRARIES
for path in args.gds:
    layout.read(path)

# PARTITIONS
# A partition's GDS holds its own copies of the library cells. Its top cell is
# filled as a ghost cell, and cells already present are kept, not doubled.
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
errors = 0
for entry in args.block:
    name, path = entry.split("=", 1)
    cell = layout.cell(name)
    if cell is None:
        print(f"merge: ERROR partition {name} is not placed in {args.top}")
        errors += 1
        continue
    cell.ghost_cell = True
    layout.read(path, skip)
    cell = layout.cell(name)
    cell.ghost_cell = False
    print(f"merge: {name} from {path}, {'empty' if cell.is_empty() else 'filled'}")

# EMPTY AND ORPHAN CELLS
allowed = re.compile(args.allow_empty) if args.allow_empty else None
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(args.top).copy_tree(top)
for cell in output.each_cell():
    if cell.name == args.top:
        continue
    if cell.is_empty() or cell.bbox().empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"merge: {cell.name} has no layout here and stays an empty instance, as allowed")
        else:
            print(f"merge: ERROR {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"merge: ERROR orphan cell {cell.name}")
        errors += 1

# Written without time stamps and under the top's name, so that one DEF gives the same bytes
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.gds2_libname = args.top
output.write(args.out, save)
instances = sum(1 for _ in output.cell(args.top).each_inst())
print(f"merge: {args.out} with {instances} instances in {args.top}, {errors} errors")
sys.exit(1 if errors else 0)
