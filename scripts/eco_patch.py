import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"FAIL eco patch: {message}")
    sys.exit(1)


# LIBERTY
# Only what the patch needs: pin directions, the output functions of combinational cells, the
# data and clock pins of flip-flops, the pins of integrated clock gates and the bus widths of
# macros and hardened blocks. The kit's files are regular enough to read line by line.
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "macro"
        self.directions = {}
        self.functions = {}
        self.widths = {}
        self.state = None
        self.next_state = None
        self.clock = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        types = {}
        stack = []
        cell = None
        pin = None
        for line in text.split("\n"):
            line = line.strip()
            if "{" in line:
                opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
                group, argument = (opened.group(1), opened.group(2).split(",")[0].strip().strip('"')) if opened else ("", "")
                stack.append((group, argument))
                if group == "cell" and len(stack) == 2:
                    cell = Cell(argument)
                    cells[argument] = cell
                elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = argument
                elif group == "ff" and cell is not None:
                    cell.kind = "flop"
                    cell.state = [name.strip() for name in re.search(r"\((.*?)\)", line).group(1).split(",")]
                elif group == "latch" and cell is not None:
                    cell.kind = "latch"
                elif group == "type":
                    types[argument] = {}
            else:
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if attribute and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    group = stack[-1][0]
                    if group == "type" and key in ("bit_from", "bit_to"):
                        types[stack[-1][1]][key] = int(value)
                    elif cell is not None and group in ("pin", "bus") and len(stack) == 3:
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                        elif key == "bus_type" and value in types:
                            bounds = types[value]
                            cell.widths[pin] = (bounds["bit_from"], bounds["bit_to"])
                    elif cell is not None and group == "ff":
                        if key == "next_state":
                            cell.next_state = value
                        elif key == "clocked_on":
                            cell.clock = value
                    elif cell is not None and group == "cell" and key == "clock_gating_integrated_cell":
                        cell.kind = "gate"
            for _ in range(line.count("}")):
                if not stack:
                    break
                group, _ = stack.pop()
                if group in ("pin", "bus") and len(stack) == 2:
                    pin = None
                if group == "cell" and len(stack) == 1:
                    cell = None
    for cell in cells.values():
        if cell.kind == "macro" and cell.functions:
            cell.kind = "logic"
    return cells


# Boolean functions of Liberty as Python expressions over WIDTH-bit words
def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            if token not in pins:
                raise ValueError(f"function '{text}' names {token}")
            result = f"v[{pins.index(token)}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def term():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def xor():
        result = term()
        while peek() == "^":
            take()
            result = f"({result} ^ {term()})"
        return result

    def expression():
        result = xor()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {xor()})"
        return result

    body = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function '{text}'")
    return eval(f"lambda v: ({body}) & MASK", {"MASK": MASK})


# NETLIST
class Netlist:
    def __init__(self, path, top, cells):
        self.path = path
        self.cells = cells
        self.ports = {}        # port bit -> direction
        self.insts = {}        # instance -> master
        self.pins = {}         # instance -> {pin bit: net}
        self.driver = {}       # net -> (instance, pin), ("port", bit) or ("constant", 0|1)
        self.loads = defaultdict(list)
        self.read(path, top)

    def read(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        header = re.search(rf"\bmodule\s+{re.escape(top)}\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S)
        if not header:
            fail(f"{path}: no module {top}")
        body = header.group(2)
        ranges = {}
        for statement in self.statements(body):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                match = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
                names = [name.strip() for name in match.group(5).split(",") if name.strip()]
                for name in names:
                    name = self.clean(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        ranges[name] = (high, low)
                        bits = [f"{name}[{i}]" for i in self.span(high, low)]
                    else:
                        bits = [name]
                    if words[0] != "wire":
                        for bit in bits:
                            self.ports[bit] = words[0]
                continue
            if words[0] == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
                left = self.expand(match.group(1), ranges)
                right = self.expand(match.group(2), ranges)
                if len(left) != len(right):
                    fail(f"{path}: assignment of unequal widths '{statement[:80]}'")
                for target, source in zip(left, right):
                    self.alias(target, source)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: unparsed statement '{statement[:80]}'")
            master, inst, connections = match.group(1), self.clean(match.group(2)), match.group(3)
            self.insts[inst] = master
            self.pins[inst] = {}
            cell = self.cells.get(master)
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", connections, re.S):
                nets = self.expand(expression, ranges) if expression else []
                if cell is not None and pin in cell.widths:
                    high, low = cell.widths[pin]
                    bits = [f"{pin}[{i}]" for i in self.span(high, low)]
                elif len(nets) > 1:
                    bits = [f"{pin}[{i}]" for i in range(len(nets) - 1, -1, -1)]
                else:
                    bits = [pin]
                if nets and len(bits) != len(nets):
                    fail(f"{path}: {inst}/{pin} has {len(nets)} nets for {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    self.pins[inst][bit] = net
        self.index()

    @staticmethod
    def statements(body):
        return [s.strip() for s in body.split(";")]

    @staticmethod
    def span(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    @staticmethod
    def clean(name):
        name = name.strip()
        return name[1:] if name.startswith("\\") else name

    def expand(self, expression, ranges):
        expression = expression.strip()
        if expression.startswith("{"):
            inner = expression[1:-1]
            bits = []
            for part in self.split_top(inner):
                bits.extend(self.expand(part, ranges))
            return bits
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", expression)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
        if expression.startswith("\\"):
            name = expression[1:].split()[0]
            rest = expression[1 + len(name):].strip()
            expression = name + rest
            if not rest:
                return [name]
        sliced = re.fullmatch(r"(.+?)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
        if sliced:
            return [f"{sliced.group(1)}[{i}]" for i in self.span(int(sliced.group(2)), int(sliced.group(3)))]
        bit = re.fullmatch(r"(.+?)\s*\[\s*(\d+)\s*\]", expression)
        if bit:
            return [f"{bit.group(1)}[{bit.group(2)}]"]
        if expression in ranges:
            high, low = ranges[expression]
            return [f"{expression}[{i}]" for i in self.span(high, low)]
        return [expression]

    @staticmethod
    def split_top(text):
        parts, depth, current = [], 0, ""
        for char in text:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += char
        if current.strip():
            parts.append(current)
        return parts

    def alias(self, target, source):
        self.insts[f"assign {target}"] = "assign"
        self.pins[f"assign {target}"] = {"A": source, "Y": target}

    def direction(self, inst, pin):
        master = self.insts[inst]
        if master == "assign":
            return "output" if pin == "Y" else "input"
        cell = self.cells.get(master)
        if cell is None:
            fail(f"{self.path}: no Liberty for {master} ({inst})")
        base = pin.split("[")[0]
        if base not in cell.directions:
            fail(f"{self.path}: {master} has no pin {base} ({inst})")
        return cell.directions[base]

    def index(self):
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                if self.direction(inst, pin) == "output":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def kind(self, inst):
        master = self.insts[inst]
        if master == "assign":
            return "logic"
        return self.cells[master].kind


# REGISTER RECORDS
# Synthesis writes each kept register's source name beside its instance. Registers are matched
# across netlists by source name, and a layout keeps the instance names of its synthesis.
def read_registers(path):
    registers = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[1] == "kept":
                registers[fields[2]] = fields[0]
    return registers


# SIMULATION
# Every leaf (register state, input port, macro output) gets the same random words in every
# netlist, drawn from its name, so that equal functions of the leaves give equal signatures.
def leaf_value(key, seed):
    digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
    value = int.from_bytes(digest, "big")
    words = [value]
    counter = 1
    while len(words) * 256 < WIDTH:
        words.append(int.from_bytes(hashlib.sha256(f"{seed}:{key}:{counter}".encode()).digest(), "big"))
        counter += 1
    result = 0
    for word in words:
        result = (result << 256) | word
    return result & MASK


class Model:
    def __init__(self, netlist, registers, seed):
        self.netlist = netlist
        self.registers = registers      # instance -> source name
        self.seed = seed
        self.values = {}
        self.compiled = {}
        for inst in netlist.insts:
            if netlist.kind(inst) == "flop" and inst not in registers:
                fail(f"{netlist.path}: flip-flop {inst} is not in the register record")

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if net in ("1'b0", "1'b1"):
            return ("constant", int(net[-1]))
        if driver is None:
            fail(f"{self.netlist.path}: net {net} has no driver")
        inst, pin = driver
        if inst == "port":
            return ("port", pin)
        kind = self.netlist.kind(inst)
        if kind == "flop":
            return ("register", self.registers[inst], pin)
        if kind in ("macro",):
            return ("pin", inst, pin)
        if kind == "gate":
            fail(f"{self.netlist.path}: clock gate output {net} is read as data")
        if kind == "latch":
            fail(f"{self.netlist.path}: latch {inst} feeds logic; not supported by the patch")
        return None

    def state(self, source):
        return leaf_value(f"register:{source}", self.seed)

    def flop_output(self, inst, pin):
        cell = self.netlist.cells[self.netlist.insts[inst]]
        state_name, inverse_name = cell.state
        stored = self.state(self.registers[inst])
        # The kit's flops store the complement of D (next_state "!D"); the source value is D
        if cell.next_state.replace(" ", "") in ("!D", "(!D)"):
            variables = {state_name: (~stored) & MASK, inverse_name: stored}
        elif cell.next_state.replace(" ", "") in ("D", "(D)"):
            variables = {state_name: stored, inverse_name: (~stored) & MASK}
        else:
            fail(f"{self.netlist.path}: flip-flop {inst} of kind {cell.name} stores '{cell.next_state}'")
        function = cell.functions[pin]
        names = sorted(variables)
        return compile_function(function, names)([variables[name] for name in names])

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                kind = leaf[0]
                if kind == "constant":
                    result = MASK if leaf[1] else 0
                elif kind == "port":
                    result = leaf_value(f"port:{leaf[1]}", self.seed)
                elif kind == "pin":
                    result = leaf_value(f"pin:{leaf[1]}/{leaf[2]}", self.seed)
                else:
                    inst, pin = self.netlist.driver[current]
                    result = self.flop_output(inst, pin)
                self.values[current] = result
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            inputs = self.inputs(inst, pin)
            missing = [n for n in inputs if n not in self.values]
            if missing:
                if len(stack) > 200000:
                    fail(f"{self.netlist.path}: combinational loop through {inst}")
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(inst, pin, [self.values[n] for n in inputs])
            stack.pop()
        return self.values[net]

    def function(self, inst, pin):
        master = self.netlist.insts[inst]
        key = (master, pin)
        if key not in self.compiled:
            if master == "assign":
                self.compiled[key] = (["A"], lambda v: v[0])
            else:
                cell = self.netlist.cells[master]
                inputs = sorted(p for p, d in cell.directions.items() if d == "input")
                self.compiled[key] = (inputs, compile_function(cell.functions[pin], inputs))
        return self.compiled[key]

    def inputs(self, inst, pin):
        names, _ = self.function(inst, pin)
        pins = self.netlist.pins[inst]
        for name in names:
            if name not in pins:
                fail(f"{self.netlist.path}: {inst} leaves input {name} open")
        return [pins[name] for name in names]

    def evaluate(self, inst, pin, values):
        _, function = self.function(inst, pin)
        return function(values)

    # Clock of a register and the enable of the clock gates in front of it
    def clock(self, inst):
        cell = self.netlist.cells[self.netlist.insts[inst]]
        net = self.netlist.pins[inst].get(cell.clock)
        enable = MASK
        gates = []
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None:
                fail(f"{self.netlist.path}: clock of {inst} has no driver")
            source, pin = driver
            if source == "port":
                return pin, enable, gates
            if self.netlist.kind(source) != "gate":
                fail(f"{self.netlist.path}: clock of {inst} passes {self.netlist.insts[source]} ({source})")
            pins = self.netlist.pins[source]
            gate_enable = self.value(pins["ENA"])
            if "SE" in pins:
                gate_enable |= self.value(pins["SE"])
            enable &= gate_enable
            gates.append(source)
            net = pins["CLK"]

    def data_pin(self, inst):
        cell = self.netlist.cells[self.netlist.insts[inst]]
        names = set(re.findall(r"[A-Za-z_]\w*", cell.next_state))
        if names != {"D"}:
            fail(f"{self.netlist.path}: {inst} ({cell.name}) is not a plain D flip-flop")
        return "D"

    # Every point that the layout must keep: each register's next state, each output port
    # and each input pin of a macro or hardened block
    def roots(self):
        roots = {}
        for inst, source in self.registers.items():
            if inst not in self.netlist.insts:
                fail(f"{self.netlist.path}: register {inst} of the record is missing")
            data = self.netlist.pins[inst].get(self.data_pin(inst))
            clock, enable, gates = self.clock(inst)
            stored = self.state(source)
            following = (enable & self.value(data)) | (~enable & stored & MASK)
            roots[("register", source)] = {"value": following, "clock": clock, "enable": enable,
                                           "gates": gates, "instance": inst}
        for bit, direction in self.netlist.ports.items():
            if direction == "output":
                roots[("port", bit)] = {"value": self.value(bit)}
        for inst, master in self.netlist.insts.items():
            if self.netlist.kind(inst) != "macro":
                continue
            for pin, net in self.netlist.pins[inst].items():
                if self.netlist.direction(inst, pin) != "input" or self.is_clock(net):
                    continue
                roots[("pin", inst, pin)] = {"value": self.value(net)}
        return roots

    def is_clock(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return False
        inst, pin = driver
        if inst == "port":
            return any(self.netlist.kind(load) in ("flop", "gate") and
                       pin_name == self.netlist.cells[self.netlist.insts[load]].clock
                       for load, pin_name in self.netlist.loads[net] if load != "port")
        return self.netlist.kind(inst) == "gate"


# PATCH
# The cone of each changed root in the netlist built from spare kinds alone, down to leaves
# that the layout has: register outputs, input ports, macro outputs and constants. Buffers and
# inverter pairs are taken out, since they would only spend spares on delay.
class Patch:
    def __init__(self, model):
        self.model = model
        self.netlist = model.netlist
        self.gates = {}          # instance -> {pin: patch net}
        self.names = {}          # netlist net -> patch net
        self.leaves = {}         # patch net -> leaf
        self.flops = {}          # source -> instance of the spare netlist
        self.masters = {}        # added instance -> master
        self.count = 0

    def patch_net(self, net):
        net = self.through_buffers(net)
        if net not in self.names:
            self.count += 1
            self.names[net] = f"eco_net_{self.count}"
        return self.names[net]

    # Buffers and pairs of inverters pass their input on, so the patch takes that instead
    def through_buffers(self, net):
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                return net
            inst, pin = driver
            master = self.netlist.insts[inst]
            if master == "assign" or re.match(r"BUFx", master):
                net = self.netlist.pins[inst]["A"]
                continue
            if re.match(r"INVx", master):
                inner = self.netlist.driver.get(self.netlist.pins[inst]["A"])
                if inner is not None and inner[0] != "port" and re.match(r"INVx", self.netlist.insts[inner[0]]):
                    net = self.netlist.pins[inner[0]]["A"]
                    continue
            return net

    def cone(self, net):
        top = self.patch_net(net)
        stack = [self.through_buffers(net)]
        while stack:
            current = stack.pop()
            name = self.names[current]
            if name in self.leaves:
                continue
            leaf = self.model.leaf(current)
            if leaf is not None:
                self.leaves[name] = leaf
                continue
            inst, pin = self.netlist.driver[current]
            if inst in self.gates:
                continue
            master = self.netlist.insts[inst]
            if master.startswith("TIE"):
                self.leaves[name] = ("constant", 1 if master.startswith("TIEHI") else 0)
                continue
            pins = {}
            for cell_pin, cell_net in self.netlist.pins[inst].items():
                if self.netlist.direction(inst, cell_pin) == "output":
                    if cell_pin != pin:
                        fail(f"{self.netlist.path}: {inst} drives more than one patch net")
                    pins[cell_pin] = name
                else:
                    pins[cell_pin] = self.patch_net(cell_net)
                    stack.append(self.through_buffers(cell_net))
            self.gates[inst] = pins
        return top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--base", required=True, help="netlist of the released synthesis")
    parser.add_argument("--base-registers", required=True)
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL")
    parser.add_argument("--changed-registers", required=True)
    parser.add_argument("--spares", required=True, help="netlist of the changed RTL in spare kinds")
    parser.add_argument("--spares-registers", required=True)
    parser.add_argument("--spare-cells", required=True, help="the kinds that spares offer")
    parser.add_argument("--clock", default="clk", help="clock of the spare flops")
    parser.add_argument("--port-buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    spare_kinds = args.spare_cells.split()

    base = Model(Netlist(args.base, args.top, cells), read_registers(args.base_registers), args.seed)
    changed = Model(Netlist(args.changed, args.top, cells), read_registers(args.changed_registers), args.seed)
    spares = Model(Netlist(args.spares, args.top, cells), read_registers(args.spares_registers), args.seed)
    base_roots = base.roots()
    changed_roots = changed.roots()
    spare_roots = spares.roots()

    # CHANGED ROOTS
    base_register = {source: inst for inst, source in base.registers.items()}
    differing = []
    added = []
    for key, root in sorted(changed_roots.items()):
        if key not in base_roots:
            if key[0] == "register":
                added.append(key)
            else:
                fail(f"{'/'.join(key[1:])} is new; the layout has no such port or pin")
            continue
        before = base_roots[key]
        if key[0] == "register" and root["clock"] != before["clock"]:
            fail(f"register {key[1]} moves from clock {before['clock']} to {root['clock']}")
        if root["value"] != before["value"]:
            differing.append(key)
    removed = sorted(key for key in base_roots if key not in changed_roots)
    print(f"eco patch: {len(differing)} changed and {len(added)} new of {len(changed_roots)} points, "
          f"{len(removed)} no longer present")
    for key in differing + added:
        print(f"eco patch: {'new' if key in added else 'changed'} {key[0]} {'/'.join(key[1:])}")
    for key in removed:
        print(f"eco patch: left in place, no longer read: {key[0]} {'/'.join(key[1:])}")
    if not differing and not added:
        fail("the changed RTL gives the same function at every register, output and macro pin")

    # A register that stays behind its clock gate in the layout must not change where the
    # gate holds it
    for key in differing:
        if key[0] != "register":
            continue
        before = base_roots[key]
        held = (~before["enable"]) & MASK
        stored = base.state(key[1])
        if held & (changed_roots[key]["value"] ^ stored):
            gates = ", ".join(before["gates"])
            fail(f"register {key[1]} is behind clock gate {gates} in the layout, whose enable holds "
                 f"it where the changed RTL loads it")

    # PATCH CONE
    patch = Patch(spares)
    spare_register = {source: inst for inst, source in spares.registers.items()}
    roots = []
    for key in differing + added:
        if key not in spare_roots:
            fail(f"{'/'.join(key[1:])} is missing from the netlist in spare kinds")
        if spare_roots[key]["value"] != changed_roots[key]["value"]:
            fail(f"{'/'.join(key[1:])} differs between the two netlists of the changed RTL")
        if key[0] == "register":
            inst = spare_register[key[1]]
            root = spare_roots[key]
            if root["gates"]:
                fail(f"register {key[1]} is behind a clock gate in the netlist in spare kinds")
            if key in added and root["clock"] != args.clock:
                fail(f"new register {key[1]} is clocked by {root['clock']}; spare flops are on {args.clock}")
            net = patch.cone(spares.netlist.pins[inst][spares.data_pin(inst)])
            if key in added:
                patch.flops[key[1]] = inst
            else:
                roots.append({"net": net, "register": base_register[key[1]], "pin": "D"})
        elif key[0] == "port":
            # An output port is driven through a spare buffer of its own, as every port has one
            net = patch.cone(key[1])
            patch.count += 1
            buffered = f"eco_net_{patch.count}"
            patch.gates[f"port_buffer_{key[1]}"] = {"A": net, "Y": buffered}
            patch.masters[f"port_buffer_{key[1]}"] = args.port_buffer
            roots.append({"net": buffered, "port": key[1]})
        else:
            roots.append({"net": patch.cone(spares.netlist.pins[key[1]][key[2]]), "instance": key[1], "pin": key[2]})

    # New registers may feed each other, so their cones are taken before their outputs are leaves
    flops = []
    for source, inst in sorted(patch.flops.items()):
        master = spares.netlist.insts[inst]
        if master not in spare_kinds:
            fail(f"new register {source} is a {master}, which no spare offers")
        pins = {"D": patch.names[patch.through_buffers(spares.netlist.pins[inst]["D"])]}
        for pin, net in spares.netlist.pins[inst].items():
            if spares.netlist.direction(inst, pin) == "output":
                pins[pin] = patch.patch_net(net)
        flops.append({"register": source, "cell": master, "clock": args.clock, "pins": pins})

    # LEAVES
    leaves = []
    for name, leaf in sorted(patch.leaves.items(), key=lambda item: int(item[0].rsplit("_", 1)[1])):
        if leaf[0] == "constant":
            leaves.append({"net": name, "constant": leaf[1]})
        elif leaf[0] == "port":
            leaves.append({"net": name, "port": leaf[1]})
        elif leaf[0] == "pin":
            leaves.append({"net": name, "instance": leaf[1], "pin": leaf[2]})
        else:
            source, pin = leaf[1], leaf[2]
            if source in patch.flops:
                continue
            if source not in base_register:
                fail(f"the patch reads register {source}, which the released layout lacks")
            leaves.append({"net": name, "register": base_register[source], "pin": pin})

    gates = []
    for inst, pins in sorted(patch.gates.items()):
        master = patch.masters.get(inst) or spares.netlist.insts[inst]
        if master not in spare_kinds:
            fail(f"{inst} is a {master}, which no spare offers")
        gates.append({"name": inst, "cell": master, "pins": pins})

    # CHECK
    # The patch alone, from the leaves, must give the changed RTL's value at every root
    values = {}
    for leaf in leaves:
        if "constant" in leaf:
            values[leaf["net"]] = MASK if leaf["constant"] else 0
        elif "port" in leaf:
            values[leaf["net"]] = leaf_value(f"port:{leaf['port']}", args.seed)
        elif "instance" in leaf:
            values[leaf["net"]] = leaf_value(f"pin:{leaf['instance']}/{leaf['pin']}", args.seed)
        else:
            values[leaf["net"]] = base.flop_output(leaf["register"], leaf["pin"])
    for flop in flops:
        inst = spare_register[flop["register"]]
        for pin, net in flop["pins"].items():
            if pin != "D":
                values[net] = spares.flop_output(inst, pin)
    remaining = list(gates)
    while remaining:
        waiting = []
        for gate in remaining:
            cell = cells[gate["cell"]]
            inputs = sorted(p for p, d in cell.directions.items() if d == "input")
            if any(gate["pins"][p] not in values for p in inputs):
                waiting.append(gate)
                continue
            for pin, function in cell.functions.items():
                values[gate["pins"][pin]] = compile_function(function, inputs)([values[gate["pins"][p]] for p in inputs])
        if len(waiting) == len(remaining):
            fail("the patch has a loop or an undriven net")
        remaining = waiting
    for root in roots:
        if "register" in root:
            key = ("register", base.registers[root["register"]])
            enable = base_roots[key]["enable"]
            reached = (enable & values[root["net"]]) | (~enable & base.state(key[1]) & MASK)
        else:
            key = ("port", root["port"]) if "port" in root else ("pin", root["instance"], root["pin"])
            reached = values[root["net"]]
        if reached != changed_roots[key]["value"]:
            fail(f"the patch gives another function at {key[0]} {'/'.join(key[1:])}")
    for flop in flops:
        if values[flop["pins"]["D"]] != changed_roots[("register", flop["register"])]["value"]:
            fail(f"the patch gives another next state at new register {flop['register']}")

    kinds = defaultdict(int)
    for gate in gates:
        kinds[gate["cell"]] += 1
    for flop in flops:
        kinds[flop["cell"]] += 1
    print(f"eco patch: {len(gates)} gates and {len(flops)} flip-flops "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{len(leaves)} leaves, {len(roots)} roots")

    record = {"top": args.top, "clock": args.clock, "gates": gates, "flops": flops, "leaves": leaves,
              "roots": roots,
              "changed": ["/".join(key[1:]) for key in differing],
              "new": ["/".join(key[1:]) for key in added],
              "unread": ["/".join(key[1:]) for key in removed]}
    with open(args.json, "w") as handle:
        json.dump(record, handle, indent=1)
        handle.write("\n")

    # The layout session reads the same patch as Tcl lists
    def tcl(value):
        text = str(value)
        return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) or not text else text

    with open(args.tcl, "w") as handle:
        handle.write(f"set eco_clock {tcl(args.clock)}\n")
        handle.write("set eco_gates {\n")
        for gate in gates:
            pins = " ".join(f"{tcl(p)} {tcl(n)}" for p, n in sorted(gate["pins"].items()))
            handle.write(f"  {{{tcl(gate['name'])} {gate['cell']} {{{pins}}}}}\n")
        handle.write("}\nset eco_flops {\n")
        for flop in flops:
            pins = " ".join(f"{tcl(p)} {tcl(n)}" for p, n in sorted(flop["pins"].items()))
            handle.write(f"  {{{tcl(flop['register'])} {flop['cell']} {{{pins}}}}}\n")
        handle.write("}\nset eco_leaves {\n")
        for leaf in leaves:
            if "constant" in leaf:
                handle.write(f"  {{{leaf['net']} constant {leaf['constant']} {{}}}}\n")
            elif "port" in leaf:
                handle.write(f"  {{{leaf['net']} port {tcl(leaf['port'])} {{}}}}\n")
            elif "instance" in leaf:
                handle.write(f"  {{{leaf['net']} pin {tcl(leaf['instance'])} {tcl(leaf['pin'])}}}\n")
            else:
                handle.write(f"  {{{leaf['net']} register {tcl(leaf['register'])} {tcl(leaf['pin'])}}}\n")
        handle.write("}\nset eco_roots {\n")
        for root in roots:
            if "port" in root:
                handle.write(f"  {{{root['net']} port {tcl(root['port'])} {{}}}}\n")
            elif "instance" in root:
                handle.write(f"  {{{root['net']} pin {tcl(root['instance'])} {tcl(root['pin'])}}}\n")
            else:
                handle.write(f"  {{{root['net']} register {tcl(root['register'])} {root['pin']}}}\n")
        handle.write("}\n")


if __name__ == "__main__":
    main()
