#!/usr/bin/env python3
"""Proves that a changed reset value in the arbiter changes no port.

The arbiter is read twice, once as written and once from a copy with one line
changed and every module renamed. Both are flattened, every register is made a
port, and a miter asserts that the two copies agree on every port and every
register but the changed one, from a common start state and under any inputs.
sby proves the miter unbounded with PDR, which finds an inductive invariant.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODEL = "tb/macros/fakeregfile_64x64.v"
GATE_MODEL = "scripts/formal_icg.v"
SUFFIX = "_changed"


def fail(message):
    print(f"FAIL reset value proof: {message}")
    sys.exit(1)


def run(command, log, cwd):
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode
    return status


def changed_copy(files, work, target, old, new):
    copy_dir = work / "changed"
    copy_dir.mkdir(parents=True)
    names = set()
    for name in files:
        names.update(re.findall(r"^\s*module\s+(\w+)", (ROOT / name).read_text(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
    copies = []
    hits = 0
    for name in files:
        text = (ROOT / name).read_text()
        if name == target:
            hits = text.count(old)
            text = text.replace(old, new)
        text = pattern.sub(lambda match: match.group(1) + SUFFIX, text)
        path = copy_dir / Path(name).name
        path.write_text(text)
        copies.append(str(path))
    if hits != 1:
        fail(f"'{old}' found {hits} times in {target}, expected once")
    return copies


def prepare(files, copies, top, work):
    script = work / "prepare.ys"
    script.write_text("\n".join([
        f"read_slang --ignore-assertions --top {top} " + " ".join(str(ROOT / name) for name in files),
        f"read_slang --ignore-assertions --top {top}{SUFFIX} " + " ".join(copies),
        "setattr -mod -unset top",
        "proc",
        "flatten",
        "chformal -remove",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        f"write_json {work / 'plain.json'}",
        "opt_clean -purge",
        "dffunmap",
        "expose -evert-dff t:$dff",
        "opt_clean",
        f"write_rtlil {work / 'prepared.il'}",
        f"write_json {work / 'prepared.json'}",
        "",
    ]))
    if run(["yosys", "-q", "-s", str(script)], work / "prepare.log", work) != 0:
        fail(f"yosys could not prepare the two copies, see {work / 'prepare.log'}")


def ports(work, module, name="prepared.json"):
    design = json.loads((work / name).read_text())
    if module not in design["modules"]:
        fail(f"module {module} missing from {name}")
    return {name: (port["direction"], len(port["bits"])) for name, port in design["modules"][module]["ports"].items()}


def aliases(work, module, register):
    # Every name of the changed register's net, since the purge keeps only one
    nets = json.loads((work / "plain.json").read_text())["modules"][module]["netnames"]
    if register not in nets:
        fail(f"register {register} not found in {module}")
    bits = nets[register]["bits"]
    return {name for name, net in nets.items() if net["bits"] == bits}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# The miter holds one shared copy of every register but the changed one, loaded
# from the design as written, and feeds it to both copies. Each copy keeps its
# own changed register. Both must then agree on every port and on the next value
# of every shared register, in every reachable state.
def write_miter(work, top, keep_names):
    gold = ports(work, top)
    if gold != ports(work, top + SUFFIX):
        fail("the two copies have different ports after everting their registers")
    plain = ports(work, top, "plain.json")
    inputs = [name for name, (direction, _) in plain.items() if direction == "input"]
    outputs = [name for name, (direction, _) in plain.items() if direction == "output"]
    registers = sorted(name[:-2] for name, (direction, _) in gold.items()
                       if name.endswith(".q") and name not in plain and direction == "input")
    for name in registers:
        if gold.get(name + ".d") != ("output", gold[name + ".q"][1]):
            fail(f"register {name} has no next-value port")
    kept = [name for name in registers if name in keep_names]
    if len(kept) != 1:
        fail(f"the changed register matches {len(kept)} everted registers")
    clock = f"in_{inputs.index('clk')}"

    lines = ["module miter ("]
    lines.append(",\n".join(f"  input wire [{plain[name][1] - 1}:0] in_{index}" for index, name in enumerate(inputs)))
    lines.append(");")
    for copy in ("gold", "changed"):
        for index, name in enumerate(outputs):
            lines.append(f"  wire [{plain[name][1] - 1}:0] {copy}_out_{index};")
        for index, name in enumerate(registers):
            lines.append(f"  wire [{gold[name + '.q'][1] - 1}:0] {copy}_next_{index};")
    for index, name in enumerate(registers):
        width = gold[name + ".q"][1]
        if name in kept:
            lines.append(f"  reg [{width - 1}:0] gold_state_{index};  // {name}, as written")
            lines.append(f"  reg [{width - 1}:0] changed_state_{index};  // {name}, changed")
            lines.append(f"  always @(posedge {clock}) gold_state_{index} <= gold_next_{index};")
            lines.append(f"  always @(posedge {clock}) changed_state_{index} <= changed_next_{index};")
        else:
            lines.append(f"  reg [{width - 1}:0] state_{index};  // {name}")
            lines.append(f"  always @(posedge {clock}) state_{index} <= gold_next_{index};")
    for copy, module in (("gold", top), ("changed", top + SUFFIX)):
        connections = [f"    .{escaped(name)}(in_{index})" for index, name in enumerate(inputs)]
        connections += [f"    .{escaped(name)}({copy}_out_{index})" for index, name in enumerate(outputs)]
        for index, name in enumerate(registers):
            state = f"{copy}_state_{index}" if name in kept else f"state_{index}"
            connections.append(f"    .{escaped(name + '.q')}({state})")
            connections.append(f"    .{escaped(name + '.d')}({copy}_next_{index})")
        lines.append(f"  {module} {copy} (")
        lines.append(",\n".join(connections))
        lines.append("  );")

    lines.append("  reg start = 1'b1;")
    lines.append(f"  always @(posedge {clock}) start <= 1'b0;")
    lines.append("  always @* begin")
    for index, name in enumerate(registers):
        if name in kept:
            lines.append(f"    if (start) assume (gold_state_{index} == changed_state_{index});")
        else:
            lines.append(f"    assert (gold_next_{index} == changed_next_{index});  // register {name}")
    for index, name in enumerate(outputs):
        lines.append(f"    assert (gold_out_{index} == changed_out_{index});  // port {name}")
    lines.append("  end")
    lines.append("endmodule")
    (work / "miter.sv").write_text("\n".join(lines) + "\n")
    return len(registers), len(outputs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/vl_arbiter.json")
    parser.add_argument("--file", required=True, help="RTL file of the change")
    parser.add_argument("--old", required=True, help="text of the line as written")
    parser.add_argument("--new", required=True, help="the same text changed")
    parser.add_argument("--keep", required=True, help="the changed register, which alone may differ")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    top = design["top"]
    files = design["files"] + [MACRO_MODEL, GATE_MODEL]
    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    copies = changed_copy(files, work, args.file, args.old, args.new)
    prepare(files, copies, top, work)
    registers, outputs = write_miter(work, top, aliases(work, top, args.keep))

    # A short bounded search first, since PDR is slow to find a difference
    checks = [("search", "bmc", "depth 6", "abc bmc3"), ("proof", "prove", "", "abc pdr")]
    verdict = []
    for name, mode, depth, engine in checks:
        (work / f"{name}.sby").write_text("\n".join([
            "[options]",
            f"mode {mode}",
            depth,
            "",
            "[engines]",
            engine,
            "",
            "[script]",
            "read_rtlil prepared.il",
            "read_verilog -formal miter.sv",
            "prep -top miter",
            "",
            "[files]",
            str(work / "prepared.il"),
            str(work / "miter.sv"),
            "",
        ]))
        status = run(["sby", "-f", f"{name}.sby"], work / f"{name}.log", work)
        log = (work / f"{name}.log").read_text()
        verdict = re.findall(r"DONE \((\w+), rc=\d+\)", log)
        if status != 0 or verdict != ["PASS"]:
            break
    print(f"{top}: {args.file} '{args.old}' -> '{args.new}', {registers} registers and {outputs} ports compared")
    if status == 0 and verdict == ["PASS"]:
        print(f"PASS reset value proof: no port and no other register of {top} differs, proved by PDR "
              f"(sby log {work / 'proof.log'})")
        return
    miter = (work / "miter.sv").read_text().splitlines()
    for number in sorted(set(re.findall(r"miter\.sv:(\d+)", log)), key=int):
        line = miter[int(number) - 1]
        if "//" in line:
            print(f"differs: {line.split('//')[-1].strip()}")
    fail(f"sby {name} ended with {verdict[-1] if verdict else 'no verdict'} (log {work / f'{name}.log'})")


if __name__ == "__main__":
    main()
