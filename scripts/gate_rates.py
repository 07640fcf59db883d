"""Enable duty of every clock gate of the synthesized netlists in one run of the bench at gate
level, with the flops each gate drives and what the gate saves by the break-even energies."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
import power_inputs  # noqa: E402

GATE_LINE = re.compile(r"^GATE wateree_tb\.dut\.(.+?) enabled (\d+) changes (\d+) cycles (\d+)$")
FLOP = re.compile(r"^(DFF|SDF)")
MACRO = re.compile(r"^fake(ram|regfile)_")
ENERGY_FLOP = re.compile(r"^(\S+_ASAP7_75t_\w+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+\d+$")
ENERGY_GATE = {"enabled": re.compile(r"internal, enabled .*?([\d.]+) fJ$"),
               "disabled": re.compile(r"internal, disabled .*?([\d.]+) fJ$"),
               "pin": re.compile(r"CLK pin capacitance .*?([\d.]+) fJ$"),
               "toggle": re.compile(r"one toggle of ENA .*?([\d.]+) fJ$")}
BUCKETS = (0.01, 0.1, 0.25, 0.5, 0.66, 1.0)


def fail(message):
    print(f"FAIL gate rates: {message}")
    sys.exit(1)


def read_energies(path):
    flops, gate = {}, {}
    for line in Path(path).read_text().splitlines():
        if match := ENERGY_FLOP.match(line):
            flops[match.group(1)] = float(match.group(5)) * 1e-15
        for key, pattern in ENERGY_GATE.items():
            if match := pattern.search(line):
                gate[key] = float(match.group(1)) * 1e-15
    if not flops or len(gate) != 4:
        fail(f"{path}: flop or gate energies missing")
    return flops, gate


def gate_loads(path):
    """{gate instance: (flops, flop cells, macros)} of one flat netlist."""
    try:
        cells, pins, _ = power_inputs.read_netlist(path)
    except power_inputs.InputError as error:
        fail(str(error))
    clock_loads = {}
    for instance, connections in pins.items():
        if FLOP.match(cells[instance]) and "CLK" in connections:
            clock_loads.setdefault(connections["CLK"], []).append(cells[instance])
        elif MACRO.match(cells[instance]):
            for pin in ("clk", "rclk", "wclk"):
                if pin in connections:
                    clock_loads.setdefault(connections[pin], []).append(cells[instance])
    gates = {}
    for instance, cell in cells.items():
        if cell.startswith("ICG"):
            loads = clock_loads.get(pins[instance].get("GCLK"), [])
            flop_cells = [load for load in loads if FLOP.match(load)]
            gates[instance] = (len(flop_cells), flop_cells, len(loads) - len(flop_cells))
    flops = sum(1 for cell in cells.values() if FLOP.match(cell))
    return gates, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=FILE: a synthesized netlist")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--model", default="tests/power/clock_gate_count.v")
    parser.add_argument("--energies", required=True, help="the output of scripts/clock_gate_energy.py")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", default="tools/probesim.sh")
    parser.add_argument("--run", default="workload")
    parser.add_argument("--source", default="the synthesized netlists")
    parser.add_argument("--output")
    args = parser.parse_args()

    netlists = dict(entry.partition("=")[::2] for entry in args.netlist)
    if set(netlists) != {"lane_engine", "vl_arbiter", "wateree"}:
        fail("netlists of lane_engine, vl_arbiter and wateree are needed")
    for path in list(netlists.values()) + args.macros + [args.model, args.energies]:
        if not Path(path).is_file():
            fail(f"{path} missing")
    flop_energy, gate_energy = read_energies(args.energies)
    period = json.loads(Path(args.design).read_text())["clocks"][0]["period_ns"] * 1e-9
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # CELL MODELS
    # Every cell but the clock gate, which the counting model of --model stands in for
    masters = set()
    for path in netlists.values():
        for instances in netlist.verilog_masters(path).values():
            masters.update(m for m in instances.values()
                           if netlist.flavour(m) and not netlist.PHYSICAL.match(m) and not m.startswith("ICG"))
    netlist.cell_models(masters, args.liberty, str(work))

    # RUN
    bench = json.loads(Path(args.design).read_text())["bench"]
    plusargs = next((entry for entry in bench["plusargs"] if f"test={args.run} " in entry + " "), None)
    if plusargs is None:
        fail(f"no run {args.run} in {args.design}")
    files = [str(work / "cells.v"), args.model] + args.macros + list(netlists.values()) + bench["files"]
    (work / "files.f").write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    log = work / f"{name}.log"
    if log.exists():
        log.unlink()
    status = subprocess.run(["sh", args.sim, str(work), name, str(work / "files.f")] + plusargs.split() +
                            [f"+period_ns={period * 1e9}"]).returncode
    if status == 124:
        fail(f"{name}: stopped at the time limit")
    if not log.exists():
        fail(f"{name}: no log")
    text = log.read_text(errors="replace")
    if status != 0 or "\nBENCH PASS" not in "\n" + text:
        fail(f"{name}: simulator exit {status}, no BENCH PASS, see {log}")
    counts = {}
    for line in text.splitlines():
        if line.startswith("GATE"):
            match = GATE_LINE.match(line)
            if not match:
                fail(f"unparsed line '{line}'")
            path = match.group(1).replace("\\", "").replace(" ", "")
            counts[path] = tuple(int(value) for value in match.group(2, 3, 4))

    # GATES BY LEVEL
    levels = [("u_le0", "lane_engine"), ("u_le1", "lane_engine"), ("u_le2", "lane_engine"), ("u_le3", "lane_engine"),
              ("u_va", "vl_arbiter"), ("", "wateree")]
    structure = {level: gate_loads(path) for level, path in netlists.items()}
    lines = [f"{name} at gate level on {args.source}",
             "duty: cycles with the gate open over all clk cycles of the run; saving: the flops' clock energy of the",
             "closed cycles less the gate's own energy, at the break-even energies, at "
             f"{1e-6 / period:.1f} MHz", ""]
    summary = [f"{'instance':9} {'gates':>6} {'on SRAMs':>8} {'inferred':>8} {'flops':>6} {'gated':>6} "
               f"{'mean duty':>9} {'saving mW':>9} {'losing':>6}  flops by duty band, up to " +
               " ".join(f"{int(100 * bound)}%" for bound in BUCKETS)]
    detail = [f"{'gate':72} {'flops':>5} {'macros':>6} {'duty %':>7} {'changes':>8} {'saving uW':>9}"]
    seen = 0
    for instance, level in levels:
        gates, flops = structure[level]
        rows = []
        for gate, (count, cells, macros) in gates.items():
            key = f"{instance}.{gate}" if instance else gate
            if key not in counts:
                fail(f"no count of the gate {key}")
            enabled, changes, cycles = counts[key]
            seen += 1
            duty = enabled / cycles
            toggles = changes / cycles
            overhead = duty * gate_energy["enabled"] + (1 - duty) * gate_energy["disabled"] + gate_energy["pin"] + \
                toggles * gate_energy["toggle"]
            saved = sum((1 - duty) * flop_energy.get(cell, flop_energy["SDFHx1_ASAP7_75t_R"]) for cell in cells)
            rows.append((gate, count, macros, duty, changes, (saved - overhead) / period))
        inferred = [row for row in rows if row[2] == 0]
        gated = sum(row[1] for row in inferred)
        mean = sum(row[1] * row[3] for row in inferred) / gated if gated else 0.0
        spread = [0] * len(BUCKETS)
        for row in inferred:
            spread[next(i for i, bound in enumerate(BUCKETS) if row[3] < bound or bound == 1.0)] += row[1]
        saving = sum(row[5] for row in inferred)
        losing = sum(1 for row in inferred if row[5] < 0)
        summary.append(f"{instance or 'top':9} {len(rows):6d} {len(rows) - len(inferred):8d} {len(inferred):8d} {flops:6d} "
                       f"{gated:6d} {100 * mean:8.2f}% {saving * 1e3:9.3f} {losing:6d}  " +
                       " ".join(f"{value:>4}" for value in spread))
        if instance in ("u_le0", "u_va", ""):
            for gate, count, macros, duty, changes, watts in sorted(rows):
                saving_text = f"{watts * 1e6:9.2f}" if not macros else f"{'-':>9}"
                detail.append(f"{(instance + '.' if instance else '') + gate:72} {count:5d} {macros:6d} {100 * duty:7.2f} "
                              f"{changes:8d} {saving_text}")
    if seen != len(counts):
        fail(f"{len(counts)} gates counted in the run, {seen} in the netlists")
    lines += summary + ["", "gates of u_le0, u_va and the top, one a line; an SRAM gate drives a macro's clock pin, and its",
                        "saving is the macro's, which the flops' energies do not price"] + detail
    output = "\n".join(lines) + "\n"
    print("\n".join(lines[:len(summary) + 5]))
    if args.output:
        Path(args.output).write_text(f"Generated by scripts/gate_rates.py from a gate-level run of {args.source}.\n\n" + output)
    print(f"PASS gate rates: {seen} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
