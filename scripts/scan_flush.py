"""Scan shift simulation through every chain of a level's stitched netlist."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PERIOD = 10


# FLATTENING
# Partition instances are replaced by the partition's own placed netlist; a port
# net of the partition becomes the top net on the instance's pin.
def flatten(top, partitions):
    flat = netlist.Design(top.name)
    flat.ports = dict(top.ports)
    for port, net in top.port_net.items():
        flat.connect(None, port, net)
    for inst, master in top.insts.items():
        pins = top.pins.get(inst, {})
        if master not in partitions:
            flat.insts[inst] = master
            for pin, net in pins.items():
                flat.connect(inst, pin, net)
            continue
        inner = partitions[master]
        rename = {}
        for port, net in inner.port_net.items():
            rename[net] = pins.get(port, f"{inst}/{net}")
        for name, inner_master in inner.insts.items():
            flat.insts[f"{inst}/{name}"] = inner_master
            for pin, net in inner.pins.get(name, {}).items():
                flat.connect(f"{inst}/{name}", pin, rename.get(net, f"{inst}/{net}"))
    return flat


# CHAIN TRACING
def scan_mode_nets(design):
    """Nets that carry scan_mode, through buffers."""
    found = set()
    pending = [design.port_net["scan_mode"]] if "scan_mode" in design.port_net else []
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for inst, pin in design.nets.get(net, []):
            if inst is not None and re.match(r"(BUF|HB)", design.insts[inst]) and pin == "A":
                pending.append(design.pins[inst].get("Y"))
    return found


def next_stage(design, net, mode_nets):
    """Terminals reachable from a net through buffers, inverters, lockup latches and the scan_mode gate.
    Returns [(kind, name, inversions, latches)] with kind 'flop' or 'port'."""
    terminals = []
    visited = set()
    pending = [(net, 0, 0)]
    while pending:
        net, inversions, latches = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for inst, pin in design.nets.get(net, []):
            if inst is None:
                if design.ports.get(pin) == "output" and pin.startswith("scan_"):
                    terminals.append(("port", pin, inversions, latches))
                continue
            master = design.insts[inst]
            pins = design.pins[inst]
            if master.startswith("SDFH") and pin == "SI":
                terminals.append(("flop", inst, inversions + 1, latches))
            elif re.match(r"(BUF|HB)", master) and pin == "A":
                pending.append((pins.get("Y"), inversions, latches))
            elif re.match(r"(INV|CKINV)", master) and pin == "A":
                pending.append((pins.get("Y"), inversions + 1, latches))
            elif master.startswith("DLL") and pin == "D":
                pending.append((pins.get("Q"), inversions, latches + 1))
            elif master.startswith("AND2") and pin in ("A", "B"):
                other = pins.get("B" if pin == "A" else "A")
                if other in mode_nets:
                    pending.append((pins.get("Y"), inversions, latches))
    return terminals


def trace_chain(design, scan_in, mode_nets):
    """(flops, inversions, latches, end port) of the chain from a scan input, or an error text."""
    net = design.port_net.get(scan_in)
    if net is None:
        return f"{scan_in} has no net"
    flops = []
    inversions = 0
    latches = 0
    seen = set()
    while True:
        terminals = next_stage(design, net, mode_nets)
        if not terminals:
            where = flops[-1] if flops else scan_in
            return f"chain from {scan_in} ends after {len(flops)} flops at {where} without reaching a scan output"
        if len(terminals) > 1:
            names = ", ".join(name for _, name, _, _ in terminals[:4])
            return f"chain from {scan_in} branches after {len(flops)} flops into {names}"
        kind, name, step_inversions, step_latches = terminals[0]
        inversions += step_inversions
        latches += step_latches
        if kind == "port":
            return flops, inversions, latches, name
        if name in seen:
            return f"chain from {scan_in} loops back to {name}"
        seen.add(name)
        flops.append(name)
        net = design.pins[name].get("QN")


# CLOCK GATES
def gates_off_scan_enable(design):
    """(clock gates, those whose test enable is not driven from scan_en through buffers)."""
    gates = sorted(inst for inst, master in design.insts.items() if master.startswith("ICG"))
    reached = set()
    visited = set()
    pending = [design.port_net.get("scan_en")]
    while pending:
        net = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for inst, pin in design.nets.get(net, []):
            if inst is None:
                continue
            master = design.insts[inst]
            if re.match(r"(BUF|HB)", master) and pin == "A":
                pending.append(design.pins[inst].get("Y"))
            elif master.startswith("ICG") and pin == "SE":
                reached.add(inst)
    return gates, [inst for inst in gates if inst not in reached]


# SIMULATION
def stimulus(chain, length):
    """A single 1 among zeros, then 0011 repeated, shifted by the chain's index."""
    bits = [0] * 8 + [0] * chain + [1] + [0] * 8
    while len(bits) < length:
        bits.extend([0, 0, 1, 1])
    return bits[:length]


def write_bench(design, chains, cycles, work):
    """A flat netlist with nets and instances renumbered, driven and sampled by an initial block."""
    net_ids = {net: index for index, net in enumerate(sorted(design.nets))}
    masters = set()
    lines = ["`timescale 1ns/1ps", "module flush;"]
    lines += [f"  wire n{index};" for index in range(len(net_ids))]
    lines.append("  reg clock = 0;")
    lines.append("  reg shift = 1;")
    lines.append(f"  reg [{len(chains) - 1}:0] scan_data = 0;")
    skipped = {}
    for inst, master in sorted(design.insts.items()):
        if netlist.PHYSICAL.match(master):
            continue
        if netlist.flavour(master) is None:
            skipped[master] = skipped.get(master, 0) + 1
            continue
        masters.add(master)
        pins = ", ".join(f".{pin}(n{net_ids[net]})" for pin, net in sorted(design.pins.get(inst, {}).items()))
        lines.append(f"  {master} c{len(lines)} ({pins});")

    # ports
    inputs = {chain[0]: index for index, chain in enumerate(chains)}
    for port, direction in sorted(design.ports.items()):
        net = design.port_net.get(port)
        if direction != "input" or net is None:
            continue
        if port in ("clk", "apb_pclk"):
            value = "clock"
        elif port in ("scan_en", "scan_mode"):
            value = "shift"
        elif port in inputs:
            value = f"scan_data[{inputs[port]}]"
        else:
            value = "1'b0"
        lines.append(f"  assign n{net_ids[net]} = {value};")
    outputs = [f"n{net_ids[design.port_net[chain[1]]]}" for chain in chains]

    # shift: inputs change and outputs are sampled while the clock is low
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      #1;")
    for index in range(len(chains)):
        lines.append(f"      scan_data[{index}] = stim{index}[{cycles - 1} - cycle];")
    lines.append("      #3;")
    lines.append(f"      $display(\"S %b\", {{{', '.join(reversed(outputs))}}});")
    lines.append("      #1 clock = 1;")
    lines.append("      #5 clock = 0;")
    lines.append("    end")
    lines.append("    $display(\"DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    for index, chain in enumerate(chains):
        lines.insert(2, f"  wire [{cycles - 1}:0] stim{index} = {cycles}'b{''.join(str(b) for b in chain[5])};")
    lines.append("endmodule")
    with open(f"{work}/flush.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return masters, skipped


def run_simulator(work, timeout):
    build = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
        "--x-assign", "fast", "--x-initial", "fast", "--build-jobs", os.environ.get("THREADS", "4"),
        "-CFLAGS", "-O1", "--Mdir", f"{work}/obj", "--top-module", "flush", f"{work}/cells.v", f"{work}/flush.v",
    ]
    try:
        result = subprocess.run(build, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        netlist.fail(f"simulator build timed out after {timeout} s")
    with open(f"{work}/build.log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        netlist.fail(f"simulator build failed, see {work}/build.log")
    try:
        result = subprocess.run([f"{work}/obj/Vflush"], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        netlist.fail(f"simulation timed out after {timeout} s")
    with open(f"{work}/run.log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or "DONE" not in result.stdout:
        netlist.fail(f"simulation ended without finishing, see {work}/run.log")
    samples = []
    for line in result.stdout.splitlines():
        if line.startswith("S "):
            samples.append(line[2:].strip())
        elif line.strip() not in ("DONE", "") and not line.startswith("- "):
            netlist.fail(f"simulation printed an unparsed line '{line[:80]}'")
    return samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the level's stitched, placed DEF")
    parser.add_argument("--partition", action="append", default=[], help="MASTER=DEF of a hardened partition")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files for the cell models")
    parser.add_argument("--chains", type=int, required=True, help="chains the level must have")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    top = netlist.read_def(args.def_file)
    partitions = {}
    for item in args.partition:
        master, path = item.split("=", 1)
        partitions[master] = netlist.read_def(path)
        if partitions[master].name != master:
            netlist.fail(f"partition {path} holds {partitions[master].name}, not {master}")
    unresolved = sorted({m for m in top.insts.values() if m in ("lane_engine", "vl_arbiter") and m not in partitions})
    if unresolved:
        netlist.fail(f"no netlist given for partition {', '.join(unresolved)}")
    design = flatten(top, partitions)

    # chains from the netlist
    mode_nets = scan_mode_nets(design)
    scan_inputs = sorted((p for p, d in design.ports.items() if d == "input" and re.match(r"scan_(in\b|in\[|apb_in)", p)),
                         key=lambda p: (len(p), p))
    failed = False
    chains = []
    for scan_in in scan_inputs:
        result = trace_chain(design, scan_in, mode_nets)
        if isinstance(result, str):
            print(f"FAIL scan trace {design.name}: {result}")
            failed = True
            continue
        flops, inversions, latches, end = result
        expected_end = scan_in.replace("_in", "_out")
        if end != expected_end:
            print(f"FAIL scan trace {design.name}: {scan_in} reaches {end}, not {expected_end}")
            failed = True
            continue
        chains.append([scan_in, end, len(flops), inversions % 2, latches])
    if len(scan_inputs) != args.chains:
        print(f"FAIL scan chains {design.name}: {len(scan_inputs)} scan inputs, {args.chains} expected")
        failed = True

    # A gate whose SE misses scan_en shows in the flush only while its functional enable is low,
    # and a macro's gate never does, so every gate is traced
    gates, off = gates_off_scan_enable(design)
    if off:
        first = ", ".join(f"{inst} (SE on {design.pins[inst].get('SE')})" for inst in off[:4])
        print(f"FAIL scan gates {design.name}: {len(off)} of {len(gates)} clock gates with SE off scan_en: {first}")
        failed = True
    elif gates:
        print(f"PASS scan gates {design.name}: {len(gates)} clock gates, each with SE on scan_en")
    else:
        print(f"note: {design.name} has no clock gate")
    if not chains:
        print(f"FAIL scan flush {design.name}: no chain to simulate")
        sys.exit(1)

    # simulation
    cycles = max(length for _, _, length, _, _ in chains) + 64
    for index, chain in enumerate(chains):
        chain.append(stimulus(index, cycles))
    masters, skipped = write_bench(design, chains, cycles, args.work)
    for master, count in sorted(skipped.items()):
        print(f"note: {count} x {master} left out of the simulation (a macro: shift mode reads none of its outputs)")
    netlist.cell_models(masters, args.liberty, args.work)
    samples = run_simulator(args.work, args.timeout)
    if len(samples) != cycles or any(len(s) != len(chains) or set(s) - {"0", "1"} for s in samples):
        netlist.fail(f"scan flush {design.name}: {len(samples)} samples of {cycles}, or samples not 0/1")

    for index, (scan_in, end, length, inverting, latches, bits) in enumerate(chains):
        seen = [int(sample[len(chains) - 1 - index]) for sample in samples]
        expected = [bits[cycle - length] ^ inverting for cycle in range(length, cycles)]
        wrong = sum(a != b for a, b in zip(seen[length:], expected))
        polarity = "inverting" if inverting else "non-inverting"
        text = f"{scan_in} -> {end}: {length} flops, {polarity}, {latches} lockup latches, {cycles - length} bits compared"
        if wrong:
            lag = [d for d in range(0, cycles - 32) if all(seen[c] == bits[c - d] ^ inverting for c in range(d, cycles))]
            flipped = [d for d in range(0, cycles - 32) if all(seen[c] != bits[c - d] ^ inverting for c in range(d, cycles))]
            found = f"seen at a lag of {lag[0]}" if lag else (f"seen inverted at a lag of {flipped[0]}" if flipped else "not seen at any lag")
            print(f"FAIL scan flush {design.name} {text}: {wrong} bits wrong, pattern {found}")
            failed = True
        else:
            print(f"PASS scan flush {design.name} {text}")
    sys.exit(1 if failed else 0)


try:
    main()
except Exception as error:  # a crash is a failure with its reason, never a pass
    print(f"FAIL scan flush: {type(error).__name__}: {error}")
    sys.exit(1)
