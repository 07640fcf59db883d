"""SLVT share of the standard cells of each level, from its synthesized and placed netlists."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def masters_of(path, level):
    if path.endswith(".def"):
        design = netlist.read_def(path)
        if design.name != level:
            netlist.fail(f"{level}: {path} holds design {design.name}")
        return list(design.insts.values())
    modules = netlist.verilog_masters(path)
    if level not in modules:
        netlist.fail(f"{level}: {path} has no module {level}")

    # flatten submodules defined in the same file
    def expand(module, depth):
        if depth > 32:
            netlist.fail(f"{level}: {path} nests modules too deep")
        found = []
        for master in modules[module].values():
            found.extend(expand(master, depth + 1) if master in modules else [master])
        return found
    return expand(level, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("netlists", nargs="+", help="LEVEL:STAGE:FILE (.v or .def)")
    args = parser.parse_args()

    failed = False
    for item in args.netlists:
        try:
            level, stage, path = item.split(":", 2)
        except ValueError:
            netlist.fail(f"argument '{item}' is not LEVEL:STAGE:FILE")
        counts = {"R": 0, "L": 0, "SL": 0}
        physical = 0
        other = set()
        for master in masters_of(path, level):
            if netlist.PHYSICAL.match(master):
                physical += 1
                continue
            flavour = netlist.flavour(master)
            if flavour is None:
                other.add(master)
                continue
            counts[flavour] += 1
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL slvt {level} {stage}: no standard cells in {path}")
            failed = True
            continue
        share = 100.0 * counts["SL"] / total
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} slvt {level} {stage}: {share:.1f}% SLVT of {total} cells "
              f"(RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}; limit {args.limit:g}%; "
              f"{physical} tap and fill cells and {len(other)} macro or partition masters not counted) {path}")
    sys.exit(1 if failed else 0)


main()
