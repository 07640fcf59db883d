"""Worst slack of each path class on the views against flat timing, from the
class lines of both kinds of session."""
import re
import sys

rows = {}
for path in sys.argv[1:-1]:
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
open(sys.argv[-1], "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
if missing:
    sys.exit(f"FAIL class table: {missing} rows lack a views or a flat session")
