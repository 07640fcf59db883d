#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys


def read_def(path):
    sections = {"PINS": [], "COMPONENTS": [], "SPECIALNETS": []}
    die = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = line.strip()
                continue
            word = line.split(" ", 1)[0].strip()
            if current is None and word in sections:
                current = word
                continue
            if current is not None:
                if line.startswith("END " + current):
                    current = None
                    continue
                sections[current].append(line.rstrip("\n"))
    if die is None or not sections["PINS"] or not sections["COMPONENTS"]:
        raise SystemExit(f"FAIL def compare: {path} lacks DIEAREA, PINS or COMPONENTS")
    return die, sections


def blocks(lines):
    # Items start with '- NAME' and run to the next one
    items = {}
    name = None
    for line in lines:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1)
            items[name] = []
        if name is None:
            raise SystemExit(f"FAIL def compare: unparsed line before the first item: {line!r}")
        items[name].append(" ".join(line.split()))
    return {key: " ".join(value) for key, value in items.items()}


COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;")


def components(lines):
    placed = {}
    for name, text in blocks(lines).items():
        match = COMPONENT.match(text)
        if not match:
            raise SystemExit(f"FAIL def compare: unparsed component {text!r}")
        _, master, status, x, y, orient = match.groups()
        placed[name] = (master, status, int(x), int(y), orient)
    return placed


def digest(lines):
    return hashlib.sha256("\n".join(" ".join(line.split()) for line in lines).encode()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--same", default="", help="comma list of outline,pins,macros,grid that must not change")
    args = parser.parse_args()

    die_a, sec_a = read_def(args.before)
    die_b, sec_b = read_def(args.after)
    # Signal pins are compared; supply pins, which the power grid draws, are counted apart
    # A pin's status (placed or fixed) is not a move, and the name of the net inside the block
    # is not part of the pin
    all_pins_a, all_pins_b = (
        {k: re.sub(r"\+ NET \S+ ", "", re.sub(r"\+ (PLACED|FIXED) \(", "+ AT (", v)) for k, v in blocks(sec["PINS"]).items()}
        for sec in (sec_a, sec_b))
    supply = re.compile(r"\+ USE (POWER|GROUND)")
    pins_a = {k: v for k, v in all_pins_a.items() if not supply.search(v)}
    pins_b = {k: v for k, v in all_pins_b.items() if not supply.search(v)}
    supply_a = {k: v for k, v in all_pins_a.items() if supply.search(v)}
    supply_b = {k: v for k, v in all_pins_b.items() if supply.search(v)}
    comp_a, comp_b = components(sec_a["COMPONENTS"]), components(sec_b["COMPONENTS"])
    fixed_a = {k: v for k, v in comp_a.items() if v[1] == "FIXED" and "_ASAP7_" not in v[0]}
    fixed_b = {k: v for k, v in comp_b.items() if v[1] == "FIXED" and "_ASAP7_" not in v[0]}
    grid_a, grid_b = digest(sec_a["SPECIALNETS"]), digest(sec_b["SPECIALNETS"])

    # RESULTS
    changed = {}
    changed["outline"] = die_a != die_b
    moved_pins = sorted(p for p in set(pins_a) | set(pins_b) if pins_a.get(p) != pins_b.get(p))
    changed["pins"] = bool(moved_pins)
    moved_macros = sorted(m for m in set(fixed_a) | set(fixed_b) if fixed_a.get(m) != fixed_b.get(m))
    changed["macros"] = bool(moved_macros)
    changed["grid"] = grid_a != grid_b

    print(f"outline: {'changed' if changed['outline'] else 'same'} ({die_b})")
    print(f"pins: {len(pins_b)} after, {len(moved_pins)} changed" + (f": {' '.join(moved_pins[:12])}" if moved_pins else ""))
    changed_supply = sorted(p for p in set(supply_a) | set(supply_b) if supply_a.get(p) != supply_b.get(p))
    print(f"supply pins: {len(supply_a)} before, {len(supply_b)} after" +
          (f", changed: {' '.join(changed_supply)}" if changed_supply else ", same"))
    print(f"macros: {len(fixed_b)} fixed after, {len(moved_macros)} changed" + (f": {' '.join(moved_macros[:12])}" if moved_macros else ""))
    print(f"grid: {'changed' if changed['grid'] else 'same'} ({len(sec_a['SPECIALNETS'])} and {len(sec_b['SPECIALNETS'])} lines)")

    # Fill, taps and decaps left out
    physical = re.compile(r"FILLER|TAPCELL|DECAP")
    cells_a = {k: v for k, v in comp_a.items() if k not in fixed_a and not physical.search(v[0])}
    cells_b = {k: v for k, v in comp_b.items() if k not in fixed_b and not physical.search(v[0])}
    common = set(cells_a) & set(cells_b)
    moved = sum(1 for k in common if cells_a[k][2:] != cells_b[k][2:])
    resized = sum(1 for k in common if cells_a[k][0] != cells_b[k][0])
    print(f"cells: {len(cells_a)} before, {len(cells_b)} after, {len(set(cells_b) - set(cells_a))} added, "
          f"{len(set(cells_a) - set(cells_b))} removed, {moved} of {len(common)} kept moved, {resized} resized")

    failed = [key for key in filter(None, args.same.split(",")) if key not in changed or changed[key]]
    if failed:
        print(f"FAIL def compare: changed or unknown: {' '.join(failed)}")
        return 1
    print("PASS def compare" + (f": {args.same} unchanged" if args.same else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
