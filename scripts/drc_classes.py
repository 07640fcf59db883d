"""Markers of the top's DRC runs by rule, layer and area of the die, as reStructuredText tables."""
import argparse
import glob
import itertools
import os
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--run", action="append", nargs=3, metavar=("NAME", "DRC_DIR", "DEF"), required=True,
                    help="a sign-off drc folder (window*.lyrdb, window*.gds) and the DEF that it checked")
parser.add_argument("--partition-run", action="append", nargs=2, default=[], metavar=("NAME", "DRC_DIR"),
                    help="a partition's own drc folder, for its count of each rule")
parser.add_argument("--bumps", required=True, help="the [power.sources] file of the bump feed points")
parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs, for the cells under a marker")
parser.add_argument("--band", type=float, default=1.0, help="um either side of a partition outline counted as its edge")
parser.add_argument("--bump-size", type=float, default=16.0)
parser.add_argument("--matched", action="store_true",
                    help="count every marker of the lyrdb files, in the windows that all runs have finished, "
                         "for runs that have not all ended")
parser.add_argument("--windows", type=int, nargs=2, default=(42, 21), help="columns and rows of the die's windows")
args = parser.parse_args()

PARTITIONS = ("lane_engine", "vl_arbiter")
REGIONS = ("partition", "edge", "channel", "west")
REGION_TITLES = {"partition": "inside a partition", "edge": "partition edge", "channel": "channels",
                 "west": "west column"}
STRAPS = ("m8_first", "m8_second", "m9", "bump")
STRAP_TITLES = {"m8_first": "on M8, first set", "m8_second": "on M8, second set", "m9": "on M9",
                "bump": "bump footprint"}
FRONT_LAYERS = ("GATE", "LIG", "V0", "V1", "M1", "FIN", "WELL", "LISD", "SDT", "GCUT", "ACTIVE")


def fail(message):
    sys.exit(f"drc classes: {message}")


def layer_of(rule):
    first = rule.split(".")[0]
    return first if first else rule


# LEF SIZES
sizes = {}
for path in args.lef:
    text = open(path).read()
    for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
        if size:
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
if args.lef and not all(name in sizes for name in PARTITIONS):
    fail("the LEFs give no size of a partition")


# BUMPS
# Feed points along one strap under one bump are a few um apart; a gap of
# more than the bump's size starts the next bump.
points = defaultdict(list)
current = None
for line in open(args.bumps):
    match = re.match(r"\s*(\w+) = \[", line)
    if match:
        current = match.group(1)
        continue
    match = re.match(r'\s*\["M9", ([\d.]+), ([\d.]+)\]', line)
    if match:
        if current is None:
            fail(f"feed point outside a net in {args.bumps}")
        points[(current, float(match.group(1)))].append(float(match.group(2)))
bumps = []
for (net, x), ys in points.items():
    ys.sort()
    group = [ys[0]]
    for y in ys[1:] + [None]:
        if y is not None and y - group[-1] <= args.bump_size:
            group.append(y)
            continue
        centre = (group[0] + group[-1]) / 2
        half = args.bump_size / 2
        bumps.append(db.DBox(x - half, centre - half, x + half, centre + half))
        if y is not None:
            group = [y]
if not bumps:
    fail(f"no feed points in {args.bumps}")


def rule_name(category):
    """The rule of a marker category. The deck names one category by a blank
    and another by its name run into its description, so the rule is taken
    from the text before the colon, and a doubled name is halved."""
    text = category.name().strip() or category.description
    head = text.split(" :")[0].strip()
    half = len(head) // 2
    if len(head) % 2 == 0 and head[:half] == head[half:]:
        head = head[:half]
    return head


def read_def(path):
    """Die, partition outlines, cells and the M8 and M9 supply straps of a DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = db.DBox(*(int(value) / units for value in die.groups()))
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if components is None:
        fail(f"no COMPONENTS in {path}")
    blocks = []
    cells = defaultdict(list)
    flips = {"N": False, "S": False, "FN": False, "FS": False, "E": True, "W": True, "FE": True, "FW": True}
    for entry in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                             components.group(1), re.M):
        name, master, x, y, orient = entry.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if flips[orient]:
            width, height = height, width
        box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        if master in PARTITIONS:
            blocks.append((name, master, box))
        elif box.height() < 1.0:
            cells[(int(box.bottom // 1), int(box.left // 4))].append((box, master))
    if len(blocks) != 5:
        fail(f"{len(blocks)} partitions placed in {path}, not 5")
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    straps = {"M8": defaultdict(list), "M9": defaultdict(list)}
    net = None
    for line in special.group(1).splitlines():
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
        match = re.search(r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
        if match:
            layer, width = match.group(1), int(match.group(2)) / units
            x1, y1 = int(match.group(3)) / units, int(match.group(4)) / units
            x2 = x1 if match.group(5) == "*" else int(match.group(5)) / units
            y2 = y1 if match.group(6) == "*" else int(match.group(6)) / units
            half = width / 2
            box = db.DBox(min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                          max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))
            straps[layer][net].append(box)
    if not straps["M8"] or not straps["M9"]:
        fail(f"no M8 or M9 supply straps in {path}")
    return die, blocks, cells, straps


def m8_sets(straps):
    """The M8 straps of each net split into the set that pdngen draws and the copies south of it."""
    first, second = [], []
    for net, boxes in straps["M8"].items():
        centres = sorted({round(box.center().y, 3) for box in boxes})
        # The copies sit a quarter pitch south of a drawn strap: a strap whose
        # centre has another strap of its net just north of it is a copy.
        gaps = [b - a for a, b in zip(centres, centres[1:])]
        short = min(gaps) if gaps else None
        pitch = max(gaps) if gaps else None
        copies = set()
        if short is not None and pitch - short > 0.01 and len(set(round(gap, 3) for gap in gaps)) > 1:
            for a, b in zip(centres, centres[1:]):
                if abs((b - a) - short) < 0.01:
                    copies.add(a)
        for box in boxes:
            (second if round(box.center().y, 3) in copies else first).append(box)
    return first, second


class Lookup:
    """Boxes binned by 1 um of x for a quick point search."""

    def __init__(self, boxes):
        self.bins = defaultdict(list)
        for box in boxes:
            for x in range(int(box.left // 1), int(box.right // 1) + 1):
                self.bins[x].append(box)

    def hit(self, point):
        return any(box.contains(point) for box in self.bins.get(int(point.x // 1), ()))


def window_of(path, die):
    """The window that a window GDS holds: the window where most of its small
    vias lie, since the shapes that cross its edge come whole."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    columns, rows = args.windows
    width, height = die.width() / columns, die.height() / rows
    votes = Counter()
    for number in (18, 21, 25, 35, 45, 55, 65, 75):
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        for shape in top.begin_shapes_rec(index).each():
            centre = shape.shape().dbbox().transformed(shape.dtrans()).center()
            votes[(int(centre.x // width), int(centre.y // height))] += 1
    if not votes:
        fail(f"no via in {path} to place its window")
    return votes.most_common(1)[0][0]


def find_listed(listed, rule, box):
    """The line of violations.txt for a marker; its corners are printed to
    0.1 nm and may differ from the lyrdb's by a rounding step."""
    corners = [round(value * 1000) for value in (box.left, box.bottom, box.right, box.top)]
    key = (rule, *corners)
    if listed[key]:
        return key
    for shifts in itertools.product((-1, 0, 1), repeat=4):
        key = (rule, *(corner + shift for corner, shift in zip(corners, shifts)))
        if listed.get(key):
            return key
    return None


def region_areas(die, windows, inner, outer, west):
    """Area in um2 of each region of the die inside the windows that were checked."""
    columns, rows = args.windows
    width, height = die.width() / columns, die.height() / rows
    scale = 1000
    checked = db.Region()
    for column, row in windows:
        checked.insert(db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height).to_itype(1 / scale))
    checked.merge()
    partition = db.Region()
    for box in inner:
        partition.insert(box.to_itype(1 / scale))
    edge = db.Region()
    for box in outer:
        edge.insert(box.to_itype(1 / scale))
    edge = edge - partition
    west_column = db.Region(db.DBox(die.left, die.bottom, west, die.top).to_itype(1 / scale)) - edge
    channel = db.Region(die.to_itype(1 / scale)) - partition - edge - west_column
    return {key: (region & checked).area() / scale / scale
            for key, region in (("partition", partition), ("edge", edge), ("west", west_column), ("channel", channel))}


def finished_windows(folder, die):
    """Each window that a run has checked, with its lyrdb file."""
    reports = sorted(glob.glob(os.path.join(folder, "window*.lyrdb")))
    if not reports:
        fail(f"no window*.lyrdb in {folder}")
    found = []
    for report in reports:
        # a report still being written is left for the next call
        if args.matched and time.time() - os.path.getmtime(report) < 60:
            continue
        gds = report[:-len(".lyrdb")] + ".gds"
        if not os.path.exists(gds):
            fail(f"no {gds} beside its report")
        found.append((window_of(gds, die), report))
    return found


def read_run(name, folder, def_path, only=None):
    die, blocks, cells, straps = read_def(def_path)
    found = finished_windows(folder, die)
    if only is not None:
        found = [(window, report) for window, report in found if window in only]
    first, second = m8_sets(straps)
    lookups = {"m8_first": Lookup(first), "m8_second": Lookup(second),
               "m9": Lookup([box for boxes in straps["M9"].values() for box in boxes]), "bump": Lookup(bumps)}
    outlines = [box for _, _, box in blocks]
    west = min(box.left for box in outlines)
    inner = [box.enlarged(-args.band, -args.band) for box in outlines]
    outer = [box.enlarged(args.band, args.band) for box in outlines]
    # The sign-off lists in violations.txt the markers that it counts; those
    # of a window's lyrdb that it leaves out, which lie where the window's clip
    # cuts a shape, are counted apart.
    violations = os.path.join(folder, "violations.txt")
    if not args.matched and not os.path.exists(violations):
        fail(f"no violations.txt in {folder}")
    listed = Counter()
    for line in open(violations) if not args.matched else ():
        fields = line.split()
        if len(fields) != 5:
            fail(f"unread line in {violations}: {line.strip()}")
        listed[(fields[0],) + tuple(round(float(value) * 1000) for value in fields[1:])] += 1
    windows = Counter()
    counts = Counter()
    unlisted = Counter()
    regions = defaultdict(Counter)
    on_straps = defaultdict(Counter)
    masters = defaultdict(Counter)
    for window, report in found:
        windows[window] += 1
        database = rdb.ReportDatabase("")
        database.load(report)
        names = {category.rdb_id(): rule_name(category) for category in database.each_category()}
        for item in database.each_item():
            rule = names[item.category_id()]
            boxes = [value.box() if value.is_box() else value.polygon().bbox() if value.is_polygon()
                     else value.edge_pair().bbox() if value.is_edge_pair() else value.edge().bbox()
                     for value in item.each_value()]
            if not boxes:
                fail(f"marker with no shape in {report}")
            box = boxes[0]
            if not args.matched:
                key = find_listed(listed, rule, box)
                if key is None:
                    unlisted[rule] += 1
                    continue
                listed[key] -= 1
            centre = box.center()
            counts[rule] += 1
            if any(outline.contains(centre) for outline in inner):
                region = "partition"
            elif any(outline.contains(centre) for outline in outer):
                region = "edge"
            elif centre.x < west:
                region = "west"
            else:
                region = "channel"
            regions[rule][region] += 1
            for strap, lookup in lookups.items():
                if lookup.hit(centre):
                    on_straps[rule][strap] += 1
            if layer_of(rule).split("-")[0] in FRONT_LAYERS and region != "partition":
                master = "none"
                bins = [(row, column) for row in (int(centre.y // 1) - 1, int(centre.y // 1))
                        for column in (int(centre.x // 4) - 1, int(centre.x // 4))]
                for cell_key in bins:
                    for cell_box, cell in cells.get(cell_key, ()):
                        if cell_box.contains(centre):
                            master = cell
                masters[rule][master] += 1
    total = sum(counts.values())
    missing = sum(listed.values()) if not args.matched else 0
    if missing:
        fail(f"{missing} markers of violations.txt not found in the lyrdb files of {folder}")
    return {"name": name, "counts": counts, "regions": regions, "straps": on_straps, "masters": masters,
            "windows": windows, "reports": len(found), "total": total, "unlisted": unlisted,
            "m8": (len(first), len(second)), "areas": region_areas(die, windows, inner, outer, west)}


def partition_counts(folder):
    violations = os.path.join(folder, "violations.txt")
    if not os.path.exists(violations):
        fail(f"no violations.txt in {folder}")
    return Counter(line.split()[0] for line in open(violations) if line.strip())


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


only = None
if args.matched:
    for entry in args.run:
        die = read_def(entry[2])[0]
        windows = {window for window, _ in finished_windows(entry[1], die)}
        only = windows if only is None else only & windows
runs = [read_run(*entry, only=only) for entry in args.run]
partitions = [(name, partition_counts(folder)) for name, folder in args.partition_run]
rules = sorted({rule for run in runs for rule in run["counts"]},
               key=lambda rule: (-max(run["counts"][rule] for run in runs), rule))

# WINDOWS
print("Windows and markers")
print("-------------------\n")
if args.matched:
    print(f"Every marker of the lyrdb files is counted, in the {len(only)} windows that all runs had finished, "
          "including those that the sign-off leaves out where a window's clip cuts a shape.\n")
for run in runs:
    print(f"* {run['name']}: {run['total']:,} markers in {len(run['counts'])} rules, "
          f"{run['reports']} windows checked ({len(run['windows'])} placed apart), M8 straps {run['m8'][0]} drawn and {run['m8'][1]} copied; "
          f"{sum(run['unlisted'].values()):,} markers of the lyrdb files left out of the count "
          f"({', '.join(f'{rule} {count:,}' for rule, count in run['unlisted'].most_common())}).")
if len(runs) > 1:
    same = all(run["windows"] == runs[0]["windows"] for run in runs[1:])
    print(f"* The runs checked {'the same' if same else 'different'} windows of the die.")
print()

# RULES
print("Markers by rule")
print("---------------\n")
header = ["rule", "layer"] + [run["name"] for run in runs] + [name for name, _ in partitions]
rows = []
for rule in rules:
    rows.append([rule, layer_of(rule)] + [f"{run['counts'][rule]:,}" for run in runs]
                + [f"{counts[rule]:,}" for _, counts in partitions])
rows.append(["all", ""] + [f"{run['total']:,}" for run in runs]
            + [f"{sum(counts.values()):,}" for _, counts in partitions])
print(table(header, rows))

# AREAS
for run in runs:
    title = f"Areas, {run['name']}"
    print(title)
    print("-" * len(title) + "\n")
    header = ["rule"] + [REGION_TITLES[key] for key in REGIONS] + [STRAP_TITLES[key] for key in STRAPS]
    rows = []
    for rule in rules:
        if not run["counts"][rule]:
            continue
        rows.append([rule] + [f"{run['regions'][rule][key]:,}" for key in REGIONS]
                    + [f"{run['straps'][rule][key]:,}" for key in STRAPS])
    print(table(header, rows))
    title = f"Markers per 100 um2 of the windows checked, {run['name']}"
    print(title)
    print("-" * len(title) + "\n")
    header = ["rule"] + [REGION_TITLES[key] for key in REGIONS]
    rows = [["area checked, um2"] + [f"{run['areas'][key]:,.0f}" for key in REGIONS]]
    for rule in rules:
        if not run["counts"][rule]:
            continue
        rows.append([rule] + [f"{100 * run['regions'][rule][key] / run['areas'][key]:.2f}" if run['areas'][key] else "-"
                              for key in REGIONS])
    print(table(header, rows))

# CELLS
for run in runs:
    if not run["masters"]:
        continue
    title = f"Cells under front-end markers outside the partitions, {run['name']}"
    print(title)
    print("-" * len(title) + "\n")
    rows = []
    for rule in rules:
        for master, count in run["masters"][rule].most_common():
            rows.append([rule, master, f"{count:,}"])
    print(table(["rule", "cell", "markers"], rows))
