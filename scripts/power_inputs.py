"""Files of a sign-off power run as plain Python data: pin activity, instance power and the
final netlist's connections."""

import re

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    pass


def read_activity(path):
    """{pin: (toggles per second, duty)}, pins named instance.pin with the netlist's hierarchy."""
    activity = {}
    applier = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if applier:
                continue
            match = ACTIVITY.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("foreach {objects setter}"):
                applier = True
            else:
                raise InputError(f"{path} line {number}: unparsed '{line[:80]}'")
    if not activity:
        raise InputError(f"{path}: no pin activity")
    if not applier:
        raise InputError(f"{path}: no annotation block after the pin activity, the file may be cut short")
    return activity


def read_instances(path):
    """[(instance, cell, internal W, switching W, leakage W, total W)] of power/instances.tsv."""
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise InputError(f"{path} line {number}: unparsed '{line.strip()[:80]}'")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path} line {number}: unparsed '{line.strip()[:80]}'") from None
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise InputError(f"{path} line {number}: parts do not add up to the total")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


def read_netlist(path):
    """Flat structural Verilog: ({instance: cell}, {instance: {pin: net}}, [input ports])."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, one flat module expected")
    cells, pins, inputs = {}, {}, []
    keywords = {"module", "endmodule", "wire", "assign", "output", "inout", "supply0", "supply1", "reg"}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word == "endmodule":
            continue
        if word == "input":
            inputs += [name.replace("\\", "").strip() for name in
                       re.sub(r"^input\s+(\[[^]]*\]\s*)?", "", statement).split(",")]
            continue
        if word in keywords:
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise InputError(f"{path}: unparsed statement '{statement[:80]}'")
        instance = match.group(2).replace("\\", "")
        cells[instance] = match.group(1)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            if net:
                connections[pin] = net.replace("\\", "").strip()
        pins[instance] = connections
    if not cells:
        raise InputError(f"{path}: no instance")
    return cells, pins, inputs
