#!/usr/bin/env python3
"""Figures of two builds' sign-off runs side by side, each level before and after, as RST tables.

Reads report.json and power/instances.tsv of each level's run in both sign-off folders, and counts
clock gates in each level's final DEF. Fails on a missing file, level or figure."""
import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ["lane_engine", "vl_arbiter", "wateree"]
FIGURES = [
    ("power_mw", "power, mW", 1.0, "{:.2f}"),
    ("macro_power_mw", "macros and partitions, mW", 1.0, "{:.2f}"),
    ("sequential_power_mw", "flops, latches and gates, mW", 1.0, "{:.2f}"),
    ("clock_power_mw", "clock tree, mW", 1.0, "{:.2f}"),
    ("combinational_power_mw", "logic, mW", 1.0, "{:.2f}"),
    ("leakage_power_mw", "leakage, mW", 1.0, "{:.3f}"),
    ("workload_energy_nj", "workload energy, nJ", 1.0, "{:.1f}"),
    ("setup_slack_func_SS_ns", "setup slack, func SS, ps", 1000.0, "{:+.1f}"),
    ("hold_slack_func_FF_ns", "hold slack, func FF, ps", 1000.0, "{:+.1f}"),
    ("setup_slack_shift_SS_ns", "setup slack, shift SS, ps", 1000.0, "{:+.1f}"),
    ("hold_slack_shift_FF_ns", "hold slack, shift FF, ps", 1000.0, "{:+.1f}"),
    ("clock_latency_ns", "clock insertion delay, SS, ps", 1000.0, "{:.1f}"),
    ("clock_skew_ns", "clock skew, SS, ps", 1000.0, "{:.1f}"),
    ("port_skew_ns", "port register skew, ps", 1000.0, "{:.1f}"),
    ("synth_cells", "cells, synthesized", 1.0, "{:,.0f}"),
    ("placed_cells", "cells, placed", 1.0, "{:,.0f}"),
    ("registers", "registers", 1.0, "{:,.0f}"),
]


def fail(message):
    print(f"FAIL release figures: {message}")
    sys.exit(1)


def report(root, level):
    path = Path(root) / level / "report.json"
    if not path.is_file():
        fail(f"{path} missing")
    return json.loads(path.read_text())["figures"]


def gates(build, level):
    path = Path(build) / level / "final" / f"{level}.def"
    if not path.is_file():
        fail(f"{path} missing")
    text = path.read_text()
    if "END COMPONENTS" not in text:
        fail(f"{path} has no COMPONENTS section")
    return len(re.findall(r"^\s+- \S+ ICG\w+ ", text, re.M))


def macros(root, level):
    path = Path(root) / level / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} missing")
    found = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number}: unparsed")
        if fields[1].startswith(("fakeram", "fakeregfile")):
            found[fields[0]] = float(fields[5]) * 1000.0
    return found


def table(header, rows):
    print(".. list-table::\n   :header-rows: 1\n")
    for index, row in enumerate([header] + rows):
        for column, cell in enumerate(row):
            print(f"   {'* -' if column == 0 else '  -'} {cell}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sign-off folder of the earlier build")
    parser.add_argument("--after", required=True, help="sign-off folder of the later build")
    parser.add_argument("--before-build", required=True)
    parser.add_argument("--after-build", required=True)
    args = parser.parse_args()

    figures = {(side, level): report(root, level) for side, root in (("before", args.before), ("after", args.after))
               for level in LEVELS}
    header = ["figure"] + [f"{level} {side}" for level in LEVELS for side in ("before", "after")]
    rows = []
    for key, name, scale, style in FIGURES:
        row = [name]
        for level in LEVELS:
            for side in ("before", "after"):
                value = figures[(side, level)].get(key)
                if value is None:
                    fail(f"{level} {side}: no figure {key}")
                row.append(style.format(value * scale))
        rows.append(row)
    row = ["clock gates"]
    for level in LEVELS:
        row += [str(gates(args.before_build, level)), str(gates(args.after_build, level))]
    rows.append(row)
    table(header, rows)

    print("Macros, mW from the macro Liberty (the limits' estimates aside):\n")
    rows = []
    for level in LEVELS:
        before, after = macros(args.before, level), macros(args.after, level)
        if sorted(before) != sorted(after) or not before:
            fail(f"{level}: the macro instances differ or are missing")
        for name in sorted(before):
            rows.append([level, name, f"{before[name]:.3f}", f"{after[name]:.3f}"])
    table(["level", "instance", "before", "after"], rows)
    print("PASS release figures")


if __name__ == "__main__":
    main()
