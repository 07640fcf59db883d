"""Table of the partitions' port budgets for the hand-off: the share of the
cycle for sender, channel and receiver, from the constraints, held against the
sign-off configuration, with the clock insertion of each partition's views and
the register that the budgets count from."""
import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", required=True, help="partition name")
parser.add_argument("--budget-log", action="append", default=[], help="log of scripts/budget_sdc.tcl")
parser.add_argument("--views", required=True, help="folder pattern of the views, with {level}")
parser.add_argument("--commit", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
failures = []


def sdc_values(path):
    values = dict(re.findall(r"^set (\w+) (\S+)", open(path).read(), re.M))
    return {key: float(value) for key, value in values.items() if re.fullmatch(r"[\d.]+", value)}


def first_value(text, kind):
    match = re.search(kind + r";\s*cell_rise\([^)]*\)\s*\{\s*values\(\"([-\d.eE+]+)", text)
    return float(match.group(1)) if match else None


margins = open("constraints/margins.sdc").read()
setup_uncertainty = float(re.search(r"set_clock_uncertainty -setup (\S+)", margins).group(1))
hold_uncertainty = float(re.search(r"set_clock_uncertainty -hold (\S+)", margins).group(1))
driver = re.search(r"set_driving_cell -lib_cell (\S+)", margins).group(1)
load = float(re.search(r"set_load (\S+)", margins).group(1))

references = {}
for path in args.budget_log:
    for line in open(path):
        match = re.match(r"budget (\w+) (\w+): .* from (\S+), clocked at ([-\d.]+) ps", line)
        if match:
            references[(match.group(1), match.group(2))] = (match.group(3), float(match.group(4)))

out = []
out.append("Partition budgets")
out.append("=================")
out.append("")
out.append(f"Written by scripts/handoff_budgets.py from the constraints, the sign-off configurations and the views "
           f"of commit {args.commit}.")
out.append("Every partition port is registered inside its partition, so a path between two partitions is a "
           "clock-to-output and output buffer in the sender, a channel wire at the top, and an input buffer and "
           "register in the receiver.")
out.append(f"The budgets count from the mean clock arrival at the partition's registers, with {setup_uncertainty:.0f} ps "
           f"of setup and {hold_uncertainty:.0f} ps of hold uncertainty, every input driven by {driver} and every "
           f"output loaded with {load:.0f} fF. The minimum delay is 0 ps on every input and output.")
out.append("")

for level in args.level:
    func = sdc_values(f"constraints/{level}_func.sdc")
    shift = sdc_values(f"constraints/{level}_shift.sdc")
    config = tomllib.load(open(f"signoff/{level}.toml", "rb"))
    period = func["clock_period"]
    cycle = period - setup_uncertainty
    sender = cycle - func["output_budget"]
    receiver = cycle - func["input_budget"]
    channel = cycle - sender - receiver

    # The constraints must carry the sign-off configuration's figures
    for entry in config["timing"]["port"]:
        modes = entry.get("modes", [])
        expected = {}
        if "func" in modes and entry["name"] == ["*"]:
            expected = {"input_ns": func["input_budget"], "output_ns": func["output_budget"]}
        elif "func" in modes and entry["name"] == ["scan_out*"]:
            expected = {"output_ns": func["scan_output_budget"]}
        elif "shift" in modes:
            expected = {"input_ns": shift["input_budget"], "output_ns": shift["output_budget"]}
        for key, value in expected.items():
            if abs(entry[key][1] * 1000 - value) > 0.5:
                failures.append(f"{level}: {key} {entry[key][1]} ns in signoff/{level}.toml against {value:.0f} ps in the constraints")

    out.append(level)
    out.append("-" * len(level))
    out.append("")
    if level == "lane_engine":
        out.append("One set serves all four engine positions, since every engine port faces a registered port of the "
                   "arbiter or the top.")
        out.append("")
    out.append(".. list-table:: Budgets in ``func``, in ps")
    out.append("   :header-rows: 1")
    out.append("")
    rows = [
        ("port", "inside", "outside", "outside share made of"),
        ("output", f"{sender:.0f} to the pin", f"{func['output_budget']:.0f}",
         f"channel {channel:.0f} and receiver {receiver:.0f}"),
        ("input", f"{receiver:.0f} from the pin", f"{func['input_budget']:.0f}",
         f"sender {sender:.0f} and channel {channel:.0f}"),
        ("``scan_out``, launched on the falling edge", f"{period / 2 - func['scan_output_budget'] - setup_uncertainty:.0f} to the pin",
         f"{func['scan_output_budget']:.0f}", "the top's next flop of the chain"),
    ]
    for row in rows:
        out.append("   * - " + row[0])
        for cell in row[1:]:
            out.append("     - " + cell)
    out.append("")
    out.append(f"The cycle is {period:.0f} ps, of which {cycle:.0f} ps remain after the setup uncertainty: "
               f"{sender:.0f} for the sender, {channel:.0f} for the channel wire and the clock skew between the two "
               f"partitions' pins, and {receiver:.0f} for the receiver.")
    out.append(f"In ``shift`` every port has {shift['input_budget']:.0f} ps in and {shift['output_budget']:.0f} ps out "
               f"of the {shift['clock_period']:.0f} ps cycle.")
    out.append("")

    out.append(".. list-table:: Clock insertion assumed by the views, clock pin to registers, in ps")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - corner\n     - least\n     - most\n     - budget reference register (SS)")
    for corner in ("ss", "tt", "ff"):
        text = open(args.views.format(level=level) + f"/{level}_{corner}.lib").read()
        least = first_value(text, "min_clock_tree_path")
        most = first_value(text, "max_clock_tree_path")
        if least is None or most is None:
            failures.append(f"{level}: no clock tree path in the {corner} view")
            continue
        reference = ""
        if corner == "ss":
            found = references.get((level, "func"))
            if found is None:
                failures.append(f"{level}: no budget reference register in the budget logs")
            else:
                reference = f"``{found[0]}``, clocked {found[1]:.1f} after the pin"
        out.append(f"   * - {corner.upper()}\n     - {least:.1f}\n     - {most:.1f}\n     - {reference}")
    out.append("")
    out.append("The insertion is the view's rising-edge clock tree path at its smallest table index.")
    out.append("")

with open(args.out, "w") as stream:
    stream.write("\n".join(out))
for failure in failures:
    print(f"FAIL budgets {failure}")
if failures:
    sys.exit(1)
print(f"budgets: {args.out} for {', '.join(args.level)}")
