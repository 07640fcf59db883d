"""Placed and synthesized netlists as plain Python data, for the project's own checks."""

import os
import re
from pathlib import Path
import subprocess
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP|ENDCAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Design:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # port bit -> direction
        self.port_net = {}   # port bit -> net
        self.insts = {}      # instance -> master
        self.pins = {}       # instance -> {pin: net}
        self.nets = {}       # net -> [(instance or None for a port, pin)]

    def connect(self, inst, pin, net):
        self.nets.setdefault(net, []).append((inst, pin))
        if inst is None:
            self.port_net[pin] = net
        else:
            self.pins.setdefault(inst, {})[pin] = net


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def need_file(path, what):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{what}: {path or '(none)'} missing or empty")
    return path


def unescape(name):
    return name.replace("\\", "")


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


# DEF
def read_def(path):
    need_file(path, "DEF")
    with open(path) as handle:
        text = handle.read()
    design_match = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design_match:
        fail(f"DEF {path}: no DESIGN line")
    design = Design(design_match.group(1))

    for statement in def_statements(text, "COMPONENTS"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            fail(f"DEF {path}: unparsed component '{statement[:80]}'")
        design.insts[unescape(tokens[1])] = tokens[2]

    for statement in def_statements(text, "PINS"):
        tokens = statement.split()
        if tokens[0] != "-":
            fail(f"DEF {path}: unparsed pin '{statement[:80]}'")
        if "SPECIAL" in tokens or "POWER" in tokens or "GROUND" in tokens:
            continue
        name = unescape(tokens[1])
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INPUT"
        design.ports[name] = direction.lower()
        if "NET" in tokens:
            design.connect(None, name, unescape(tokens[tokens.index("NET") + 1]))

    for statement in def_statements(text, "NETS"):
        head = statement.split(" + ")[0]
        tokens = head.split()
        if tokens[0] != "-":
            fail(f"DEF {path}: unparsed net '{statement[:80]}'")
        net = unescape(tokens[1])
        design.nets.setdefault(net, [])
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst == "PIN":
                if unescape(pin) not in design.port_net:
                    design.connect(None, unescape(pin), net)
            else:
                design.connect(unescape(inst), unescape(pin), net)
    return design


# VERILOG
def verilog_masters(path):
    """Instance masters of every module of a structural netlist: {module: {instance: master}}."""
    need_file(path, "netlist")
    modules = {}
    current = None
    keywords = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg", "supply0", "supply1"}
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] == "module":
            current = re.match(r"module\s+(\S+?)\s*\(", statement + "(").group(1)
            modules[current] = {}
            continue
        if words[0] == "endmodule":
            rest = statement[len("endmodule"):].strip()
            current = None
            if not rest:
                continue
            statement = rest
            words = statement.split()
            if words[0] == "module":
                current = re.match(r"module\s+(\S+?)\s*\(", statement + "(").group(1)
                modules[current] = {}
                continue
        if words[0] in keywords:
            continue
        match = re.match(r"(\S+)\s+(#\s*\(.*?\)\s*)?(\\\S+|\S+?)\s*\(", statement, re.S)
        if not match or current is None:
            fail(f"netlist {path}: unparsed statement '{statement[:80]}'")
        modules[current][unescape(match.group(3))] = match.group(1)
    if not modules:
        fail(f"netlist {path}: no module")
    return modules


def flavour(master):
    match = FLAVOUR.search(master)
    return match.group(1) if match else None


# CELL MODELS
# Written from Liberty functions by the open synthesis tool, for the cells a netlist uses
def cell_models(masters, liberty_files, work):
    script = "".join(f"read_liberty -overwrite -ignore_miss_func {path}\n" for path in liberty_files)
    script += f"write_verilog -noattr {work}/liberty_models.v\n"
    with open(f"{work}/models.ys", "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-s", f"{work}/models.ys"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cell models: Liberty reader failed: {result.stderr.strip()[-300:]}")
    with open(f"{work}/liberty_models.v") as handle:
        text = handle.read()
    blocks = {m.group(1): m.group(0) for m in re.finditer(r"^module (\S+?)\(.*?^endmodule\n", text, re.S | re.M)}

    # Liberty gives the clock gates no function, so every size and flavour takes the project's own model
    gate_model = (Path(__file__).resolve().parent.parent / "rtl" / "sim" / "ICGx1_ASAP7_75t_R.v").read_text()
    for master in masters:
        if re.match(r"ICGx\d+_ASAP7_75t_(R|L|SL)$", master):
            blocks[master] = gate_model.replace("module ICGx1_ASAP7_75t_R", f"module {master}", 1)
    missing = sorted(m for m in masters if m not in blocks)
    if missing:
        fail(f"cell models: no Liberty function for {', '.join(missing[:8])}")
    with open(f"{work}/cells.v", "w") as handle:
        for master in sorted(masters):
            handle.write(blocks[master])
