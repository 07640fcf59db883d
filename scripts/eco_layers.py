import argparse
import re
import sys
from collections import defaultdict


# Wiring of each net by layer: a set of path segments as the DEF writes them, vias with the
# layer that their segment starts on
def wiring(path, section):
    nets = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"^{section} \d+ ;", line):
                    inside = True
                continue
            if line.startswith(f"END {section}"):
                break
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"- (\S+)", text)
                if not match:
                    sys.exit(f"FAIL eco layers: {path}: unparsed {section} statement '{text[:80]}'")
                layers = defaultdict(set)
                for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b| NEW ", text)[1:]:
                    part = re.split(r" \+ | ;", part)[0].strip()
                    words = part.split()
                    if words:
                        layers[words[0]].add(" ".join(words[1:]))
                nets[match.group(1)] = layers
    if not inside:
        sys.exit(f"FAIL eco layers: {path} has no {section} section")
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
args = parser.parse_args()

for section in ("NETS", "SPECIALNETS"):
    base = wiring(args.base, section)
    eco = wiring(args.eco, section)
    changed = defaultdict(set)
    added = defaultdict(int)
    removed = defaultdict(int)
    for name in set(base) | set(eco):
        before = base.get(name, {})
        after = eco.get(name, {})
        for layer in set(before) | set(after):
            old = before.get(layer, set())
            new = after.get(layer, set())
            if old != new:
                changed[layer].add(name)
                added[layer] += len(new - old)
                removed[layer] += len(old - new)
    layers = sorted(set(changed), key=lambda name: (len(name), name))
    if not layers:
        print(f"eco layers {section}: no layer changed")
    for layer in layers:
        print(f"eco layers {section}: {layer} changed on {len(changed[layer])} nets, "
              f"{added[layer]} segments added and {removed[layer]} removed")
