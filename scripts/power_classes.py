"""Power of one level's sign-off run by class: each SRAM with the part of its clock pins, flops,
latches, clock gates, clock tree, logic and leakage, with the macro estimates of the limits and
the partitions' own runs, adding up to the run's power_mw."""
import argparse
import glob
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402
import power_inputs  # noqa: E402

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
OUTPUTS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}
SLEW_NS = 0.020
TOLERANCE = 0.01


def fail(message):
    print(f"FAIL power classes: {message}")
    sys.exit(1)


def need(path, what):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        fail(f"{what} {path} missing or empty")
    return path


def macro_clock_energy(paths, partitions):
    """{cell: {clock pin: (rise J, fall J)}} from the macro Liberty of the run, the partitions' views aside."""
    energies = {}
    for path in paths:
        try:
            lib = liberty.library(liberty.read(path))
            unit = liberty.energy_unit_j(lib)
            time_ns = {"1ns": 1.0, "1ps": 1e-3}[lib.attrs["time_unit"]]
        except (ValueError, KeyError) as error:
            fail(f"{path}: {error}")
        for cell in lib.find("cell"):
            if cell.args[0] in partitions:
                continue
            pins = {}
            for pin in cell.find("pin"):
                if pin.attrs.get("clock") != "true":
                    continue
                groups = [group for group in pin.find("internal_power") if "when" not in group.attrs]
                if len(groups) != 1 or not groups[0].find("rise_power") or not groups[0].find("fall_power"):
                    fail(f"{path}: clock pin {cell.args[0]}/{pin.args[0]} has no single internal power table")
                slew = SLEW_NS / time_ns
                rise = liberty.lookup(groups[0].one("rise_power"), slew) * unit
                fall = liberty.lookup(groups[0].one("fall_power"), slew) * unit
                pins[pin.args[0]] = (rise, fall)
            if not pins:
                fail(f"{path}: cell {cell.args[0]} has no clock pin")
            energies[cell.args[0]] = pins
    return energies


def clock_ports(sdc):
    ports = re.findall(r"^create_clock .*\[get_ports \{?([\w\[\]]+)\}?\]", Path(sdc).read_text(), re.M)
    if not ports:
        fail(f"{sdc}: no create_clock on a port")
    return ports


def clock_network(cells, pins, ports):
    """Nets reached from the clock ports through buffers, inverters and clock gates."""
    loads = {}
    for instance, connections in pins.items():
        for pin, net in connections.items():
            loads.setdefault(net, []).append((instance, pin))
    nets = set(ports)
    tree = set()
    ends = {}
    pending = list(ports)
    while pending:
        net = pending.pop()
        for instance, pin in loads.get(net, []):
            cell = cells[instance]
            if pin in OUTPUTS:
                continue
            if BUFFER.match(cell) and pin == "A":
                output = pins[instance].get("Y")
            elif GATE.match(cell) and pin == "CLK":
                output = pins[instance].get("GCLK")
            else:
                ends[cell] = ends.get(cell, 0) + 1
                continue
            if BUFFER.match(cell):
                tree.add(instance)
            if output and output not in nets:
                nets.add(output)
                pending.append(output)
    return nets, tree, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="a level's sign-off folder")
    parser.add_argument("--limits", required=True, help="the level's limits, for power.macro_mw")
    parser.add_argument("--partition", action="append", default=[], help="CELL=FOLDER: a hardened partition's own run")
    parser.add_argument("--output", help="the table again, into this file")
    parser.add_argument("--run", help="the run's name for the table, else its folder")
    args = parser.parse_args()
    folder = Path(args.folder)
    run = args.run or str(folder)

    # REPORT
    report_path = need(folder / "report.json", "report")
    try:
        report = json.loads(Path(report_path).read_text())
        power = report["checks"]["power"]
        power_mw = power["figures"]["power_mw"]["value"]
        workload_ns = power["figures"]["workload_ns"]["value"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report_path}: no power section or figure ({error})")
    if power.get("status") != "pass":
        fail(f"{report_path}: the power check did not pass ({power.get('status')})")
    name = report.get("name", folder.name)

    # LIMITS
    try:
        with open(need(args.limits, "limits"), "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{args.limits}: {error}")

    # PARTITIONS
    partitions = {}
    for entry in args.partition:
        cell, _, path = entry.partition("=")
        partition_report = need(Path(path) / "report.json", f"report of {cell}")
        try:
            partitions[cell] = json.loads(Path(partition_report).read_text())["checks"]["power"]["figures"]["power_mw"]["value"]
        except (ValueError, KeyError, TypeError):
            fail(f"{partition_report}: no power figure")

    # RUN FILES
    libs = sorted(glob.glob(str(folder / "power" / "macro*.lib")))
    try:
        rows = power_inputs.read_instances(need(folder / "power" / "instances.tsv", "instance power"))
        activity = power_inputs.read_activity(need(folder / "activity" / "activity.tcl", "activity"))
        cells, pins, _ = power_inputs.read_netlist(need(folder / "layout" / "final.v", "final netlist"))
    except power_inputs.InputError as error:
        fail(str(error))
    energies = macro_clock_energy(libs, partitions)
    ports = clock_ports(need(folder / "power" / "mode.sdc", "constraints"))
    nets, tree, ends = clock_network(cells, pins, ports)

    listed = {row[0] for row in rows}
    unlisted = [instance for instance in cells if instance not in listed]
    if unlisted:
        fail(f"{len(unlisted)} instances of the netlist have no power row, as {unlisted[0]}: the table is cut short")
    if len(listed) != len(rows):
        fail("instances listed twice")

    # CLASSES
    classes = {key: [0, 0.0, 0.0] for key in ("flops", "latches", "clock gates", "clock tree", "logic", "physical",
                                              "spares")}
    leakage = 0.0
    spare_leakage = 0.0
    srams = []
    hardened = []
    for instance, cell, internal, switching, leak, total in rows:
        if cell in energies:
            clock_parts = []
            for pin, (rise, fall) in sorted(energies[cell].items()):
                key = f"{instance}.{pin}"
                if key not in activity:
                    fail(f"no activity of the clock pin {key}")
                rate = activity[key][0]
                clock_parts.append((pin, rise, fall, rate, rate / 2 * (rise + fall)))
            srams.append((instance, cell, internal + switching, leak, total, clock_parts))
            continue
        if cell in partitions:
            hardened.append((instance, cell, partitions[cell], total))
            continue
        if not STANDARD.search(cell):
            fail(f"{instance}: cell {cell} is neither a standard cell, a macro of the run nor a named partition")
        if instance.startswith("spare_c"):
            key = "spares"
        elif FLOP.match(cell):
            key = "flops"
        elif LATCH.match(cell):
            key = "latches"
        elif GATE.match(cell):
            key = "clock gates"
        elif instance in tree:
            key = "clock tree"
        elif PHYSICAL.match(cell):
            key = "physical"
        else:
            key = "logic"
        classes[key][0] += 1
        classes[key][1] += internal + switching
        if key == "spares":
            spare_leakage += leak
        else:
            leakage += leak

    # ESTIMATES
    estimate_rows = []
    for cell, milliwatts in sorted(macro_mw.items()):
        count = sum(1 for _, sram_cell, *_ in srams if sram_cell == cell)
        if count:
            estimate_rows.append((cell, count, milliwatts))

    # TABLE
    mw = 1e3
    lines = [f"level {name}: {run}",
             f"power_mw {power_mw:.3f} over the workload of {workload_ns:.0f} ns, TT",
             f"clock pins of the SRAMs: Liberty energy an edge at {SLEW_NS * 1e3:.0f} ps times the pin's edges a second",
             "", f"{'class':64} {'cells':>7} {'dynamic':>9} {'leakage':>9} {'total mW':>9} {'share':>7}"]

    def line(label, count, dynamic, leak, total):
        cells_text = "" if count is None else str(count)
        dynamic_text = "" if dynamic is None else f"{dynamic * mw:9.3f}"
        leak_text = "" if leak is None else f"{leak * mw:9.3f}"
        lines.append(f"{label:64} {cells_text:>7} {dynamic_text:>9} {leak_text:>9} {total * mw:9.3f} "
                     f"{100 * total * mw / power_mw:6.1f}%")

    sum_w = 0.0
    for instance, cell, dynamic, leak, total, clock_parts in srams:
        line(f"SRAM {instance} ({cell})", 1, dynamic, leak, total)
        for pin, rise, fall, rate, watts in clock_parts:
            lines.append(f"  clock pin {pin}: {rise * 1e12:.3f}/{fall * 1e12:.3f} pJ a rise/fall, "
                         f"{rate:.6g} edges/s = {watts * mw:.3f} mW")
        sum_w += total
    for cell, count, milliwatts in estimate_rows:
        line(f"SRAM estimate of the limits, {milliwatts} mW each ({cell})", count, None, None, count * milliwatts / mw)
        sum_w += count * milliwatts / mw
    labels = {"flops": "flops (scan flops, reset synchronizers)", "latches": "latches (scan lockup)",
              "clock gates": "clock gates", "clock tree": "clock tree (buffers and inverters on clock nets)",
              "logic": "logic", "physical": "taps, fillers and decaps",
              "spares": "spare cells (their flops' clock pins, the rest idle)"}
    for key, (count, dynamic, _) in classes.items():
        line(labels[key], count, dynamic, None, dynamic)
        sum_w += dynamic
    line("leakage of the standard cells", None, None, leakage, leakage)
    sum_w += leakage
    line("leakage of the spare cells", None, None, spare_leakage, spare_leakage)
    sum_w += spare_leakage
    for instance, cell, milliwatts, listed_w in hardened:
        line(f"partition {instance} ({cell}), its own run", 1, None, None, milliwatts / mw + listed_w)
        sum_w += milliwatts / mw + listed_w
    difference = (sum_w * mw - power_mw) / power_mw
    lines.append(f"{'total':64} {'':>7} {'':>9} {'':>9} {sum_w * mw:9.3f} {100 * sum_w * mw / power_mw:6.1f}%")
    clock_pins = sum(part[4] for sram in srams for part in sram[5])
    lines += ["",
              f"SRAM clock pins {clock_pins * mw:.3f} mW of {sum(sram[4] for sram in srams) * mw:.3f} mW in the SRAMs' "
              f"Liberty power",
              f"clock network: {len(nets)} nets from {', '.join(ports)}, {len(tree)} buffers and inverters, "
              f"ending at {', '.join(f'{count} {cell}' for cell, count in sorted(ends.items(), key=lambda item: -item[1])[:6])}",
              "the report's own split (mW): " + ", ".join(
                  f"{key.removesuffix('_power_mw')} {power['figures'][key]['value']:.3f}"
                  for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                              "leakage_power_mw") if key in power["figures"])]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        Path(args.output).write_text(f"Generated by scripts/power_classes.py from {run}.\n\n" + text)
    if abs(difference) > TOLERANCE:
        fail(f"{name}: classes add up to {sum_w * mw:.3f} mW, {100 * difference:+.2f}% from power_mw {power_mw:.3f}")
    print(f"PASS power classes {name}: {sum_w * mw:.3f} mW against power_mw {power_mw:.3f} ({100 * difference:+.3f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
