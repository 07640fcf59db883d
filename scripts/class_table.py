"""Worst slack of each path class on the views against flat timing, from the
class lines of both kinds of session."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("files", nargs="+", help="files with class lines, then the table to write")
parser.add_argument("--largest", action="store_true", help="also the largest difference of each class")
parser.add_argument("--unseen-by-views", action="append", default=[],
                    help="a class that the views cannot hold, such as paths inside a partition")
args = parser.parse_args()
if len(args.files) < 2:
    sys.exit("FAIL class table: no class file given")

rows = {}
for path in args.files[:-1]:
    for line in open(path):
        match = re.match(r"class (views|flat) (\w+) (\w+) (setup|hold) (.+?): (?:([-\d.]+) ps over (\d+) paths|no path)", line)
        if not match:
            continue
        kind, mode, corner, check, name, slack, _ = match.groups()
        corner = {"slow": "SS", "fast": "FF"}.get(corner, corner)
        rows.setdefault((mode, check, corner, name), {})[kind] = float(slack) if slack else None

if not rows:
    sys.exit("FAIL class table: no class lines read")
lines = ["mode   check  corner  class                     views ps   flat ps   flat - views"]
missing = 0
for (mode, check, corner, name), found in sorted(rows.items(), key=lambda item: (item[0][0] != "func", item[0][1] != "setup", item[0][2], item[0][3])):
    views = found.get("views")
    flat = found.get("flat")
    if "views" not in found or "flat" not in found:
        missing += 1
    cell = lambda value: f"{value:9.1f}" if value is not None else "        -"
    difference = f"{flat - views:9.1f}" if views is not None and flat is not None else "        -"
    lines.append(f"{mode:6} {check:6} {corner:7} {name:25} {cell(views)} {cell(flat)}      {difference}")

# LARGEST DIFFERENCE OF EACH CLASS
# Over every mode, check and corner; a views slack above the flat one is optimistic
failures = []
if args.largest:
    lines += ["", "class                      rows   largest flat - views          views optimistic by at most"]
    for name in sorted({key[3] for key in rows}):
        compared = []
        for (mode, check, corner, class_name), found in rows.items():
            if class_name != name or "views" not in found or "flat" not in found:
                continue
            views, flat = found["views"], found["flat"]
            if views is None and flat is None:
                continue
            if views is None or flat is None:
                if not (views is None and name in args.unseen_by_views):
                    failures.append(f"{name} {mode} {check} {corner}: a path on the "
                                    f"{'views' if flat is None else 'flat'} side only")
                continue
            compared.append((flat - views, f"{mode} {check} {corner}", (mode != "func", check != "setup", corner)))
        compared.sort(key=lambda entry: entry[2])
        if not compared:
            reason = "not held by the views" if name in args.unseen_by_views else "no path on either side"
            lines.append(f"{name:25} {0:5}   {reason}")
            continue
        largest = max(compared, key=lambda entry: abs(entry[0]))
        optimistic = min(compared, key=lambda entry: entry[0])
        optimism = f"{-optimistic[0]:.1f} ps ({optimistic[1]})" if optimistic[0] < 0 else "never"
        where = f"{largest[0]:+6.1f} ps ({largest[1]})"
        lines.append(f"{name:25} {len(compared):5}   {where:29}  {optimism}")

open(args.files[-1], "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
for failure in failures:
    print(f"FAIL class table: {failure}")
if missing:
    sys.exit(f"FAIL class table: {missing} rows lack a views or a flat session")
if failures:
    sys.exit(1)
