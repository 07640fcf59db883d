"""Cell models from Liberty for every standard cell of the given netlists."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", action="append", default=[])
parser.add_argument("--work", required=True)
parser.add_argument("netlists", nargs="+")
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)
masters = set()
for path in args.netlists:
    for instances in netlist.verilog_masters(path).values():
        masters.update(m for m in instances.values() if netlist.flavour(m) and not netlist.PHYSICAL.match(m))
netlist.cell_models(masters, args.liberty, args.work)
print(f"note: models of {len(masters)} cells in {args.work}/cells.v")
