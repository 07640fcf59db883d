"""Clock energy a cycle of the clock gate and of each flop's clock pin at TT, and the smallest
group of flops with a common load enable for which one gate saves power."""
import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

FLOP = re.compile(r"^FLOP (\S+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$")
GATE = re.compile(r"^GATE (\S+) (enabled|disabled) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$")
ENABLE = re.compile(r"^ENABLE (\S+) toggle_fj ([\d.]+)$")
VOLTAGE = 0.7
RATES = (0.0, 0.25, 0.5, 0.75)


def fail(message):
    print(f"FAIL clock gate energy: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True, help="typical SEQ Liberty, RVT first")
    parser.add_argument("--work", required=True)
    parser.add_argument("--instances", action="append", default=[], help="LEVEL=FILE: a sign-off instance power table")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--output")
    args = parser.parse_args()

    for path in args.liberty:
        if not Path(path).is_file():
            fail(f"Liberty {path} missing")
    os.makedirs(args.work, exist_ok=True)
    environment = dict(os.environ, GATE_WORK=args.work, GATE_LIBS=" ".join(args.liberty))
    script = Path(__file__).resolve().parent / "clock_gate_energy.tcl"
    result = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                            capture_output=True, text=True)
    Path(args.work, "sta.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        fail(f"the timer stopped (exit {result.returncode}), see {args.work}/sta.log")

    # ENERGIES
    flops, gate, toggle, gate_cell = {}, {}, None, None
    for line in lines:
        if match := FLOP.match(line):
            flops[match.group(1)] = tuple(float(value) for value in match.group(2, 3, 4, 5))
        elif match := GATE.match(line):
            gate_cell = match.group(1)
            gate[match.group(2)] = tuple(float(value) for value in match.group(3, 4, 5, 6))
        elif match := ENABLE.match(line):
            toggle = float(match.group(2))
        elif line.startswith(("FLOP", "GATE", "ENABLE")) and " cell " not in line:
            fail(f"unparsed line '{line}'")
    if len(flops) != 21 or set(gate) != {"enabled", "disabled"} or toggle is None:
        fail(f"{len(flops)} flops, gate states {sorted(gate)}, enable toggle {toggle}: lines missing")

    # FLOPS IN USE
    used = {}
    for entry in args.instances:
        level, _, path = entry.partition("=")
        if not Path(path).is_file():
            fail(f"instance table {path} missing")
        with open(path) as handle:
            for line in handle:
                cell = line.split("\t")[1] if "\t" in line else ""
                if cell in flops:
                    used[cell] = used.get(cell, 0) + 1

    out = [lines[0], "instances: flops of the kind in the instance power tables of " + ", ".join(entry.partition("=")[0] for entry in args.instances), "",
           "flop clock pin, each cycle: internal energy of the CLK pin while the flop holds its state (half the",
           "flops at 0, half at 1, scan enable low), and the switching energy of its pin capacitance (C V^2)",
           f"{'cell':24} {'internal fJ':>11} {'pin fF':>7} {'C V^2 fJ':>9} {'total fJ':>9} {'instances':>9}"]
    for cell, (internal, capacitance, switching, total) in flops.items():
        out.append(f"{cell:24} {internal:11.4f} {capacitance:7.4f} {switching:9.4f} {total:9.4f} {used.get(cell, 0):9d}")

    enabled, disabled = gate["enabled"], gate["disabled"]
    clock_pin = enabled[2] * VOLTAGE ** 2
    out += ["",
            f"clock gate {gate_cell}, each cycle:",
            f"  internal, enabled (CLK pin, latch and the GCLK output arc)   {enabled[0]:.4f} fJ",
            f"  internal, disabled (CLK pin and latch)                       {disabled[0]:.4f} fJ",
            f"  GCLK output switching its load of {enabled[3]:.2f} fF, when enabled     {enabled[1]:.4f} fJ",
            f"  CLK pin capacitance {enabled[2]:.4f} fF on the clock tree (C V^2)      {clock_pin:.4f} fJ",
            f"  one toggle of ENA                                            {toggle:.4f} fJ"]

    # BREAK-EVEN
    # Without the gate every flop's clock pin takes its energy in every cycle. With it, the gate's
    # own energy and its clock pin are paid in every cycle and the flops' only at the rate r. The
    # enable is taken as independent from cycle to cycle, 2 r (1 - r) toggles a cycle.
    candidates = [cell for cell in flops if used.get(cell)] or ["SDFHx1_ASAP7_75t_R"]
    lightest = min(candidates, key=lambda cell: flops[cell][3])
    common = max(candidates, key=lambda cell: used.get(cell, 0))
    out += ["", "n_min(r): smallest group of flops with one load enable, active in a share r of cycles, for which",
            "one gate saves energy: n (1 - r) E_flop > r E_enabled + (1 - r) E_disabled + E_clock_pin + 2 r (1 - r) E_toggle",
            f"{'r':>5} {'gate overhead fJ':>17} {'n_min ' + common:>30} {'n_min ' + lightest:>30}"]
    for rate in RATES:
        overhead = rate * enabled[0] + (1 - rate) * disabled[0] + clock_pin + 2 * rate * (1 - rate) * toggle
        minimum = [math.floor(overhead / ((1 - rate) * flops[cell][3])) + 1 for cell in (common, lightest)]
        out.append(f"{rate:5.2f} {overhead:17.4f} {minimum[0]:30d} {minimum[1]:30d}")

    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.output:
        Path(args.output).write_text("Generated by scripts/clock_gate_energy.py (with clock_gate_energy.tcl) from the typical "
                                     "Liberty of the kit.\n\n" + text)
    print("PASS clock gate energy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
