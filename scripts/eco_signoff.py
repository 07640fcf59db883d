import argparse
import json
import os
import re
import sys


def fail(message):
    print(f"FAIL eco sign-off configuration: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--config", required=True, help="the level's own sign-off configuration")
parser.add_argument("--rtl", nargs="+", required=True, help="changed RTL files")
parser.add_argument("--synth", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--start", required=True, help="the released layout the ECO starts from")
parser.add_argument("--out-config", required=True)
parser.add_argument("--out-design", required=True)
args = parser.parse_args()

with open(args.config) as handle:
    lines = handle.read().split("\n")

# DESIGN
# The changed files take the place of the files of the same names, in the design's list and in
# the bench's
design_line = [line for line in lines if re.match(r'design\s*=\s*"', line)]
if len(design_line) != 1:
    fail(f"{args.config} names no single design file")
design_path = re.match(r'design\s*=\s*"([^"]+)"', design_line[0]).group(1)
with open(design_path) as handle:
    design = json.load(handle)
changed = {os.path.basename(path): path for path in args.rtl}
replaced = set()
for group in (design["files"], design.get("bench", {}).get("files", [])):
    for index, path in enumerate(group):
        name = os.path.basename(path)
        if name in changed:
            group[index] = changed[name]
            replaced.add(name)
unused = sorted(set(changed) - replaced)
if unused:
    fail(f"{', '.join(unused)} replace no file of {design_path}")
with open(args.out_design, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

# CONFIGURATION
# The level's configuration with the ECO's files and design, under a name of its own, and a
# frozen table that holds the metal-only change to the released layout
output = [f"# Written by scripts/eco_signoff.py from {args.config}; not edited by hand"]
section = None
files = {"synth": args.synth, "def": args.def_file, "gds": args.gds}
seen = set()
for line in lines:
    table = re.match(r"\s*\[+\s*([^\]]+?)\s*\]+", line)
    if table:
        section = table.group(1)
    if section is None and re.match(r"design\s*=", line):
        output.append(f'design = "{args.out_design}"')
        output.append(f'name = "{args.level}-eco_metal"')
        continue
    key = re.match(r"(\w+)\s*=", line)
    if section == "files" and key:
        if key.group(1) not in files:
            fail(f"{args.config}: [files] key {key.group(1)} has no ECO counterpart")
        output.append(f'{key.group(1)} = "{files[key.group(1)]}"')
        seen.add(key.group(1))
        continue
    output.append(line)
if seen != set(files):
    fail(f"{args.config}: [files] lacks {', '.join(sorted(set(files) - seen))}")
while output and not output[-1].strip():
    output.pop()
output += [
    "",
    "# METAL-ONLY ECO",
    "# Cells, fill and taps stay as released; only wires and vias change",
    "[frozen]",
    f'start = "{args.start}"',
    'keep = ["base_layers", "pins", "pin_order", "outline"]',
    "",
]
with open(args.out_config, "w") as handle:
    handle.write("\n".join(output))
print(f"eco sign-off configuration: {args.out_config} with {args.out_design} ({', '.join(sorted(replaced))})")
