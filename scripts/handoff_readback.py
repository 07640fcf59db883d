import argparse
import collections
import csv
import hashlib
import os
import re
import struct
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Read the hand-off folder back: manifest, GDS, LEF pins and pin orders.")
parser.add_argument("--folder", required=True)
parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
parser.add_argument("--top", default="wateree")
parser.add_argument("--partition", action="append", default=[], help="level of a hardened partition")
parser.add_argument("--allow-empty", default="fake.*", help="cells that may stay empty (the kit's SRAM stubs)")
args = parser.parse_args()

folder = args.folder
levels = [args.top] + args.partition
failures = 0


def report(passed, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} readback {text}")


def path(*parts):
    return os.path.join(folder, *parts)


# MANIFEST
# Every file of the folder is listed with its size and the start of its SHA-256
listed = {}
manifest = path("MANIFEST.txt")
if not os.path.isfile(manifest):
    report(False, "manifest: MANIFEST.txt missing")
else:
    lines = open(manifest).read().splitlines()
    commit = lines[0][len("commit "):] if lines and lines[0].startswith("commit ") else None
    if commit is None or len(lines) < 2 or lines[1] != "size_bytes sha256 file":
        report(False, "manifest: heading not understood")
    for number, line in enumerate(lines[2:], 3):
        match = re.fullmatch(r"(\d+) ([0-9a-f]{16}) (\S+)", line)
        if not match:
            report(False, f"manifest: line {number} not understood: {line}")
            continue
        listed[match.group(3)] = (int(match.group(1)), match.group(2))
    present = set()
    for directory, _, names in os.walk(folder):
        for name in names:
            relative = os.path.relpath(os.path.join(directory, name), folder)
            if relative != "MANIFEST.txt" and name != "stamp":
                present.add(relative)
    bad = []
    for name in sorted(set(listed) | present):
        if name not in present:
            bad.append(f"{name} missing")
        elif name not in listed:
            bad.append(f"{name} not listed")
        else:
            size, digest = listed[name]
            sha = hashlib.sha256()
            with open(path(name), "rb") as stream:
                for block in iter(lambda: stream.read(1 << 22), b""):
                    sha.update(block)
            if os.path.getsize(path(name)) != size or sha.hexdigest()[:16] != digest:
                bad.append(f"{name} differs from its entry")
    report(not bad and listed, f"manifest: {len(listed)} files, commit {commit}" + (f"; {', '.join(bad)}" if bad else ""))


# GDS RECORDS
# Library and structure dates must be zero, so that a rebuild gives the same bytes
def gds_records(name):
    data = open(name, "rb").read()
    position = 0
    dated = 0
    libname = units = None
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            return None, None, None, f"record of {length} bytes at {position}"
        body = data[position + 4:position + length]
        if kind in (0x01, 0x05) and any(struct.unpack(">12h", body)):
            dated += 1
        elif kind == 0x02:
            libname = body.rstrip(b"\0").decode()
        elif kind == 0x03:
            units = struct.unpack(">2Q", body)
        elif kind == 0x04:
            return libname, units, dated, None
        position += length
    return None, None, None, "no ENDLIB record"


def gds_real(value):
    sign = -1 if value >> 63 else 1
    exponent = (value >> 56) & 0x7F
    return sign * (value & ((1 << 56) - 1)) / float(1 << 56) * 16.0 ** (exponent - 64)


for level in levels:
    name = path("gds", f"{level}.gds")
    if not os.path.isfile(name):
        report(False, f"gds {level}: gds/{level}.gds missing")
        continue
    libname, units, dated, error = gds_records(name)
    if error:
        report(False, f"gds {level}: {error}")
        continue
    user, meter = (gds_real(value) for value in units)
    report(dated == 0, f"gds {level}: {dated} dated library or structure records")
    report(libname == level, f"gds {level}: library name {libname}")
    report(abs(user - 0.00025) < 1e-12 and abs(meter - 2.5e-10) < 1e-20,
           f"gds {level}: database unit {user:g} um, {meter:g} m")


# LAYER MAP
# The platform's map from layer names to GDS layer and datatype, its pins on datatype 251
technology = open(args.lyt).read()
layers = {}
for mapping in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", technology):
    for entry in re.findall(r"'(\S+) : (\d+)/(\d+)'", mapping):
        layers[entry[0]] = (int(entry[1]), int(entry[2]))
if "M1.PIN" not in layers:
    report(False, f"layer map: no pin layers in {args.lyt}")


# LEF
def read_lef(name):
    """Outline and pins of the one macro: {pin: (direction, use, [(layer, (x0, y0, x1, y1)) in dbu])}"""
    macro = size = None
    pins = {}
    pin = layer = None
    unknown = []
    section = None
    for number, line in enumerate(open(name), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if section == "OBS":
            if key == "END" and len(words) == 1:
                section = None
            elif key not in ("LAYER", "RECT", "POLYGON"):
                unknown.append(number)
            continue
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS"):
            continue
        if key == "UNITS":
            continue
        if key == "MACRO":
            macro = words[1]
        elif key == "SIZE":
            size = (round(float(words[1]) * 4000), round(float(words[3]) * 4000))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = ["", "", []]
        elif key == "DIRECTION" and pin:
            pins[pin][0] = words[1].lower()
        elif key == "USE" and pin:
            pins[pin][1] = words[1]
        elif key == "PORT" and pin:
            layer = None
        elif key == "LAYER" and pin:
            layer = words[1]
        elif key == "RECT" and pin and layer:
            box = tuple(round(float(value) * 4000) for value in words[1:5])
            pins[pin][2].append((layer, box))
        elif key == "OBS":
            section = "OBS"
        elif key == "END":
            if len(words) == 2 and words[1] == pin:
                pin = None
        else:
            unknown.append(number)
    return macro, size, pins, unknown


def gds_pins(layout, cell):
    """Pin boxes of a cell by name: [(layer, box)], and the labels by name: [(layer, point)].
    A box is named by the label inside it, else by its net, since the stream names the
    boxes by net and a port's net may be named apart from the port (scan_out_0_net)."""
    names = {number: name for name, number in layers.items()}
    shapes = []
    labels = collections.defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), "")
        for shape in cell.shapes(index).each():
            if name.endswith(".PIN") and (shape.is_box() or shape.is_polygon()):
                box = shape.bbox()
                shapes.append((str(shape.property(1)), name[:-4], (box.left, box.bottom, box.right, box.top)))
            elif name.endswith(".LABEL") and shape.is_text():
                labels[shape.text.string].append((name[:-6], (shape.text.x, shape.text.y)))
    inside = collections.defaultdict(set)
    for text, places in labels.items():
        for layer, (x, y) in places:
            inside[layer, x, y].add(text)
    boxes = collections.defaultdict(list)
    for net, layer, box in shapes:
        texts = set()
        for (label_layer, x, y), found in inside.items():
            if label_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                texts |= found
        boxes[texts.pop() if len(texts) == 1 else net].append((layer, box))
    return boxes, labels


# TOP GDS AND ITS PARTITIONS
# The partitions must be references to one cell each, holding what their own GDS holds
def content(layout, cell):
    children = collections.Counter()
    for instance in cell.each_inst():
        children[layout.cell(instance.cell_index).name] += instance.size()
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return children, shapes


layouts = {}
for level in levels:
    name = path("gds", f"{level}.gds")
    if os.path.isfile(name):
        layouts[level] = db.Layout()
        layouts[level].read(name)

netlist = path("netlist", f"{args.top}.v")
expected = {}
if os.path.isfile(netlist):
    text = open(netlist).read()
    for level in args.partition:
        expected[level] = len(re.findall(rf"^\s*{level}\s+\S+\s*\(", text, re.M))
else:
    report(False, f"gds {args.top}: netlist/{args.top}.v missing, so the partition count is unknown")

top_layout = layouts.get(args.top)
if top_layout is not None:
    tops = [cell.name for cell in top_layout.top_cells()]
    report(tops == [args.top], f"gds {args.top}: top cells {', '.join(tops)}")
    top = top_layout.cell(args.top)
    allowed = re.compile(args.allow_empty)
    empty = [cell.name for cell in top_layout.each_cell()
             if cell.name != args.top and (cell.is_empty() or cell.bbox().empty()) and not allowed.fullmatch(cell.name)]
    stubs = sorted(cell.name for cell in top_layout.each_cell() if cell.is_empty() and allowed.fullmatch(cell.name))
    report(not empty and top is not None,
           f"gds {args.top}: {top_layout.cells()} cells, every reference resolved"
           + (f"; empty: {', '.join(sorted(empty)[:10])}" if empty else "")
           + (f" (no layout in the kit: {', '.join(stubs)})" if stubs else ""))
    placed = collections.Counter()
    if top is not None:
        for instance in top.each_inst():
            placed[top_layout.cell(instance.cell_index).name] += instance.size()
    for level in args.partition:
        cell = top_layout.cell(level)
        own_layout = layouts.get(level)
        own = own_layout.cell(level) if own_layout else None
        report(level in expected and placed[level] == expected[level],
               f"gds {args.top}: {placed[level]} references to {level}, {expected.get(level, 'unknown')} in the netlist")
        if cell is None or own is None:
            report(False, f"gds {level}: cell missing in {'gds/' + args.top if cell is None else 'gds/' + level}.gds")
            continue
        merged, original = content(top_layout, cell), content(own_layout, own)
        report(merged == original and (merged[0] or merged[1]),
               f"gds {level}: the cell in {args.top}.gds holds the {sum(original[0].values())} instances and "
               f"{sum(original[1].values())} shapes of {level}.gds" if merged == original else
               f"gds {level}: the cell in {args.top}.gds differs from {level}.gds "
               f"({sum(merged[0].values())} against {sum(original[0].values())} instances)")


# LEF PINS AT GDS PINS
# Each LEF pin shape must be a pin shape of that name and layer in the level's own
# GDS, and each GDS pin shape a LEF one; every signal pin has its label inside it
lefs = {}
for level in levels:
    name = path("lef", f"{level}.lef")
    if not os.path.isfile(name):
        report(False, f"pins {level}: lef/{level}.lef missing")
        continue
    macro, size, pins, unknown = read_lef(name)
    lefs[level] = (size, pins)
    if unknown or macro != level or size is None:
        report(False, f"pins {level}: lef/{level}.lef not understood (macro {macro}, lines {unknown[:5]})")
        continue
    layout = layouts.get(level)
    cell = layout.cell(level) if layout else None
    if cell is None:
        report(False, f"pins {level}: no cell {level} in gds/{level}.gds")
        continue
    boxes, labels = gds_pins(layout, cell)
    outline = cell.bbox()
    misplaced = []
    for pin, (_, use, shapes) in sorted(pins.items()):
        if not shapes:
            misplaced.append(f"{pin} has no shape")
        lef_shapes = collections.Counter(shapes)
        gds_shapes = collections.Counter(boxes.get(pin, []))
        for layer, box in sorted((lef_shapes - gds_shapes).elements()):
            misplaced.append(f"{pin} {layer} ({' '.join(f'{v / 4000:g}' for v in box)}) not a GDS pin")
        for layer, box in sorted((gds_shapes - lef_shapes).elements()):
            misplaced.append(f"{pin} {layer} ({' '.join(f'{v / 4000:g}' for v in box)}) in the GDS only")
        if use == "SIGNAL" and not any(
                label_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                for layer, box in shapes for label_layer, (x, y) in labels.get(pin, [])):
            misplaced.append(f"{pin} has no label on its shape")
    for pin in sorted(set(boxes) - set(pins)):
        misplaced.append(f"{pin} is a GDS pin without a LEF pin")
    reach = max(-outline.left, -outline.bottom, outline.right - size[0], outline.top - size[1])
    if reach > 0:
        print(f"note: readback outline {level}: the layout reaches {reach / 4000:g} um past the LEF's "
              f"{size[0] / 4000:g} x {size[1] / 4000:g} um, where the rails and edge wires end")
    count = sum(len(shapes) for _, _, shapes in pins.values())
    report(not misplaced, f"pins {level}: {len(pins)} LEF pins with {count} shapes at the GDS pins of {level}.gds"
           if not misplaced else f"pins {level}: {len(misplaced)} mismatches, {'; '.join(misplaced[:8])}")


# PIN ORDERS
# Each level's table against its LEF: position, layer, direction, edge and the
# order along the edge (west and east from south to north, south and north from
# west to east)
def edge_of(box, size):
    gaps = [("west", box[0]), ("east", size[0] - box[2]), ("south", box[1]), ("north", size[1] - box[3])]
    return min(gaps, key=lambda gap: gap[1])[0]


for level in levels:
    name = path("pins", f"{level}_pins.csv")
    if level not in lefs:
        continue
    if not os.path.isfile(name):
        report(False, f"pin order {level}: pins/{level}_pins.csv missing")
        continue
    size, pins = lefs[level]
    rows = list(csv.reader(open(name)))
    wrong = []
    if not rows or rows[0] != ["port", "direction", "edge", "layer", "x_um", "y_um", "order"]:
        report(False, f"pin order {level}: heading not understood")
        continue
    table = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 7 or not re.fullmatch(r"-?\d+\.\d{3}", row[4]) or not re.fullmatch(r"-?\d+\.\d{3}", row[5]) \
                or not row[6].isdigit():
            wrong.append(f"line {number} not understood")
            continue
        table[row[0]] = row
    signals = {pin for pin, (_, use, _) in pins.items() if use not in ("POWER", "GROUND")}
    wrong += [f"{pin} not in the table" for pin in sorted(signals - set(table))]
    wrong += [f"{pin} not in the LEF" for pin in sorted(set(table) - signals)]
    along = collections.defaultdict(list)
    for pin in sorted(signals & set(table)):
        port, direction, edge, layer, x, y, order = table[pin]
        found = [(shape_layer, box) for shape_layer, box in pins[pin][2]
                 if abs((box[0] + box[2]) / 8000 - float(x)) < 0.0015 and abs((box[1] + box[3]) / 8000 - float(y)) < 0.0015]
        if not found:
            wrong.append(f"{pin} at ({x}, {y}) in the table, no LEF shape there")
            continue
        shape_layer, box = found[0]
        if shape_layer != layer or direction != pins[pin][0] or edge != edge_of(box, size):
            wrong.append(f"{pin} {direction} {layer} {edge} in the table, {pins[pin][0]} {shape_layer} {edge_of(box, size)} in the LEF")
        position = (box[1] + box[3]) if edge in ("west", "east") else (box[0] + box[2])
        along[edge].append((int(order), position, pin))
    for edge, entries in sorted(along.items()):
        entries.sort()
        orders = [order for order, _, _ in entries]
        if orders != list(range(1, len(entries) + 1)):
            wrong.append(f"{edge} edge orders are not 1 to {len(entries)}")
        for before, after in zip(entries, entries[1:]):
            if after[1] < before[1]:
                wrong.append(f"{after[2]} (order {after[0]}) lies before {before[2]} (order {before[0]}) on the {edge} edge")
    counts = ", ".join(f"{edge} {len(along[edge])}" for edge in ("west", "east", "south", "north") if along[edge])
    report(not wrong, f"pin order {level}: {len(table)} pins in the LEF's order ({counts})"
           if not wrong else f"pin order {level}: {len(wrong)} mismatches, {'; '.join(wrong[:8])}")

print(f"readback: {failures} failures in the manifest, GDS and pin checks of {folder}")
sys.exit(1 if failures else 0)
