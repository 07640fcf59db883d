#!/usr/bin/env python3
"""Proves that the top never hands a lane engine an enqueue whose byte parity check fails."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ENGINES = 4

# The top is cut where its enqueue path begins, and each of these nets is a free
# input in every cycle. What is left is the lookup's payload build and queues, the
# east stages of engines 2 and 3 and each engine's intake up to its parity check.
CUTS = ["park_push", "park_doorbell", "store_busy", "attr_rdata0", "attr_rdata1", "sl2vl",
        "rst_top_n", "rst_west_n", "rst_east_n"] + \
    [f"u_le{e}.{name}" for e in range(ENGINES) for name in ("head_pop", "sweep_done")]
RESETS = ["rst_top_n", "rst_west_n", "rst_east_n"]

# Stored words: (pattern, payload bytes, parity bit of byte 0, words the RTL holds).
# A queue's head entry is its out_data, and entry i + 1 is the above_data of entry i.
QUEUE_WORDS = r"\.(out_data|g_entry\[\d\]\.above_data)"
STORES = [
    (r"u_lookup\.g_queue\[\d\]\.u_queue" + QUEUE_WORDS, 7, 56, ENGINES * 4),
    (r"g_east\[\d\]\.u_stage_(mid|east)" + QUEUE_WORDS, 7, 56, 2 * 2 * 2),
    (r"u_le\d\.u_intake\.(out_data|second)", 8, 64, ENGINES * 2),
]
ENTRIES = r"(u_lookup\.g_queue\[\d\]\.u_queue|g_east\[\d\]\.u_stage_(mid|east))\.entry\[\d\]"

# Units that may keep registers once the cut design is trimmed
KEPT_UNITS = re.compile(r"^(u_lookup\.|g_east\[\d\]\.|u_le\d\.u_intake\.)")


def fail(message):
    print(f"FAIL enqueue parity proof: {message}")
    sys.exit(1)


def run(command, log, cwd, timeout=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def changed_copy(files, work, target, old, new):
    copy_dir = work / "rtl"
    copy_dir.mkdir(parents=True)
    copies = []
    hits = 0
    for name in files:
        text = (ROOT / name).read_text()
        if name == target:
            hits = text.count(old)
            text = text.replace(old, new)
        path = copy_dir / Path(name).name
        path.write_text(text)
        copies.append(path)
    if hits != 1:
        fail(f"'{old}' found {hits} times in {target}, expected once")
    return copies


def select(names):
    return " ".join("w:" + name.replace("[", "\\[").replace("]", "\\]") for name in names)


def yosys(work, name, lines):
    (work / f"{name}.ys").write_text("\n".join(lines) + "\n")
    if run(["yosys", "-q", "-s", f"{name}.ys"], work / f"{name}.log", work) != 0:
        fail(f"yosys stopped in {name}, see {work / f'{name}.log'}")


def cut(sources, top, work):
    observed = [f"u_le{e}.{name}" for e in range(ENGINES) for name in ("head_valid", "e0_parity_ok")]
    yosys(work, "cut", [
        f"read_slang --single-unit --compat vcs --ignore-timing --ignore-assertions --top {top} "
        + " ".join(str(path) for path in sources),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "chformal -remove",
        "delete -output w:*",
        f"expose -input {select(CUTS)}",
        f"expose {select(observed)}",
        "opt_clean",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "write_rtlil cut.il",
        "write_json cut.json",
    ])
    return observed


# Every stored word of the path, found by name among the registers left after the cut
def stored_words(work, top):
    module = json.loads((work / "cut.json").read_text())["modules"][top]
    flops = [cell for cell in module["cells"].values() if "Q" in cell["connections"]]
    kinds = {cell["type"] for cell in flops}
    if kinds - {"$dff"}:
        fail(f"registers of kinds {sorted(kinds - {'$dff'})} left after the cut, only $dff is read")
    driven = {bit for cell in flops for bit in cell["connections"]["Q"] if isinstance(bit, int)}
    registers = {name: net["bits"] for name, net in module["netnames"].items()
                 if net["bits"] and all(bit in driven for bit in net["bits"])}
    words = []
    for pattern, count, parity, expected in STORES:
        found = sorted(name for name in registers if re.fullmatch(pattern, name))
        if len(found) != expected:
            fail(f"{len(found)} stored words match {pattern}, the RTL holds {expected}")
        for name in found:
            if len(registers[name]) != parity + count:
                fail(f"stored word {name} is {len(registers[name])} bits wide, expected {parity + count}")
            words.append((name, count, parity))
    checked = {bit for name, _, _ in words for bit in registers[name]}
    for name, bits in registers.items():
        if re.fullmatch(ENTRIES, name) and not set(bits) <= checked:
            fail(f"register {name} holds queue entries that no checked word covers")
    # Every register left must belong to the path under one of its names
    units = {}
    for cell in flops:
        bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
        names = sorted(name for name, net in module["netnames"].items()
                       if KEPT_UNITS.match(name) and set(bits) & set(net["bits"]))
        if not names:
            fail(f"a register of {cell['attributes'].get('src', 'no source')} outside the enqueue path "
                 "is left after the cut")
        # Mapped queue entries carry no source line
        source = cell["attributes"].get("src")
        if source:
            unit = Path(source.split(":")[0]).name
        elif any(name.endswith(".entry[0]") for name in names):
            unit = "top_fifo.sv"
        else:
            fail(f"register of {names[0]} has no source line")
        units[unit] = units.get(unit, 0) + len(bits)
    return words, units


def expose_words(work, words):
    yosys(work, "prepare", [
        "read_rtlil cut.il",
        f"expose {select(name for name, _, _ in words)}",
        "opt_clean",
        "write_rtlil prepared.il",
        "write_json prepared.json",
    ])


def port_name(name):
    return re.sub(r"\W", "_", name)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def write_checker(work, top, observed, words):
    ports = json.loads((work / "prepared.json").read_text())["modules"][top]["ports"]
    for name in CUTS + observed + [name for name, _, _ in words]:
        if name not in ports:
            fail(f"port {name} missing from the cut design")
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    width = {name: len(port["bits"]) for name, port in ports.items()}
    if len({port_name(name) for name in ports}) != len(ports):
        fail("two ports of the cut design map to one name in the checker")

    lines = ["module enqueue_check ("]
    lines.append(",\n".join(f"  input wire [{width[name] - 1}:0] {port_name(name)}" for name in inputs))
    lines.append(");")
    for name in outputs:
        lines.append(f"  wire [{width[name] - 1}:0] {port_name(name)};")
    lines.append(f"  {top} cut (")
    lines.append(",\n".join(f"    .{escaped(name)}({port_name(name)})" for name in inputs + outputs))
    lines.append("  );")

    # The reset tree's three outputs are all low in some cycle of every core reset
    # of the minimum length, taken here as the first. They are free afterwards.
    lines.append("  reg started = 1'b0;")
    lines.append("  always @(posedge clk) started <= 1'b1;")
    lines.append("  always @* begin")
    lines.append("    if (!started) assume (" + " && ".join(f"!{port_name(name)}" for name in RESETS) + ");")
    lines.append("    if (started) begin")
    for engine in range(ENGINES):
        valid, parity_ok = (port_name(f"u_le{engine}.{name}") for name in ("head_valid", "e0_parity_ok"))
        lines.append(f"      assert (!{valid} || {parity_ok});  // check of engine {engine}")
    for name, count, parity in words:
        for byte in range(count):
            lines.append(f"      assert ((^{port_name(name)}[{8 * byte + 7}:{8 * byte}]) == "
                         f"{port_name(name)}[{parity + byte}]);  // word {name}")
    lines.append("    end")
    lines.append("  end")
    lines.append("endmodule")
    (work / "enqueue_check.sv").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--file", help="RTL file of a scratch change")
    parser.add_argument("--old", help="text as written")
    parser.add_argument("--new", help="the same text changed")
    parser.add_argument("--depth", type=int, default=12)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    top = design["top"]
    files = design["files"]
    models = [ROOT / "tb" / "macros" / f"{name}.v" for name in design["macros"]
              if (ROOT / "tb" / "macros" / f"{name}.v").exists()] + [ROOT / "scripts" / "formal_icg.v"]
    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    if args.file:
        sources = changed_copy(files, work, args.file, args.old, args.new)
    else:
        sources = [ROOT / name for name in files]
    observed = cut(sources + models, top, work)
    words, units = stored_words(work, top)
    expose_words(work, words)
    write_checker(work, top, observed, words)

    (work / "proof.sby").write_text("\n".join([
        "[options]",
        "mode prove",
        f"depth {args.depth}",
        f"timeout {args.timeout}",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        "read_rtlil prepared.il",
        "read_verilog -formal enqueue_check.sv",
        "prep -top enqueue_check",
        "",
        "[files]",
        str(work / "prepared.il"),
        str(work / "enqueue_check.sv"),
        "",
    ]))
    status = run(["sby", "-f", "proof.sby"], work / "proof.log", work, timeout=args.timeout + 60)
    log = (work / "proof.log").read_text()
    verdict = re.findall(r"DONE \((\w+), rc=\d+\)", log)
    kept = ", ".join(f"{unit} {bits}" for unit, bits in sorted(units.items()))
    print(f"{top}: cut at {len(CUTS)} nets, register bits kept: {kept}")
    print(f"{len(words)} stored words and {ENGINES} engine checks, k-induction of depth {args.depth} with yices")
    if status == 0 and verdict == ["PASS"]:
        print(f"PASS enqueue parity proof: the check of every engine passes whenever its intake head is valid "
              f"(sby log {work / 'proof.log'})")
        return
    check = (work / "enqueue_check.sv").read_text().splitlines()
    for number in sorted(set(re.findall(r"enqueue_check\.sv:(\d+)", log)), key=int):
        line = check[int(number) - 1]
        if "//" in line:
            print(f"failed: {line.split('//')[-1].strip()}")
    fail(f"sby ended with {verdict[-1] if verdict else 'no verdict'} (log {work / 'proof.log'})")


if __name__ == "__main__":
    main()
