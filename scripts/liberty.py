"""Liberty groups as plain Python data, for the project's own power figures."""

import gzip
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or (g.args and g.args[0] == name))]

    def one(self, kind, name=None):
        found = self.find(kind, name)
        if len(found) != 1:
            raise ValueError(f"{self.kind}({', '.join(self.args)}): {len(found)} groups {kind}({name or ''})")
        return found[0]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse(text, path="liberty"):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0

    def take_args(start):
        args, index = [], start + 1
        while tokens[index] != ")":
            if tokens[index] != ",":
                args.append(tokens[index].strip('"'))
            index += 1
        return args, index + 1

    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value_tokens = []
            index = position + 2
            while tokens[index] not in (";", "}") and tokens[index + 1] != ":":
                value_tokens.append(tokens[index].strip('"'))
                index += 1
            stack[-1].attrs[token] = " ".join(value_tokens)
            position = index
            continue
        if following == "(":
            args, index = take_args(position + 1)
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = index + 1
            else:
                stack[-1].attrs.setdefault(token, []).append(args)
                position = index
            continue
        raise ValueError(f"{path}: unparsed token '{token}' near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces at the end")
    return root


def read(path):
    return parse(read_text(path), path)


def library(root):
    return root.one("library")


def floats(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table(group):
    """(index_1, index_2, rows) of a table group; a scalar gives one value and no index."""
    index_1 = floats(group.attrs["index_1"][0][0]) if "index_1" in group.attrs else []
    index_2 = floats(group.attrs["index_2"][0][0]) if "index_2" in group.attrs else []
    rows = [floats(row) for row in group.attrs["values"][0]]
    return index_1, index_2, rows


def interpolate(points, values, x):
    if len(points) <= 1:
        return values[0]
    for i in range(len(points) - 1):
        if x <= points[i + 1] or i == len(points) - 2:
            low, high = points[i], points[i + 1]
            return values[i] + (values[i + 1] - values[i]) * (x - low) / (high - low)
    return values[-1]


def lookup(group, x, y=None):
    """A table's value at index_1 = x and index_2 = y, linear inside and extrapolated outside."""
    index_1, index_2, rows = table(group)
    if not index_1:
        return rows[0][0]
    if len(rows) == 1 and len(index_1) == len(rows[0]):
        return interpolate(index_1, rows[0], x)
    column = [interpolate(index_2, row, y) for row in rows] if index_2 else [row[0] for row in rows]
    return interpolate(index_1, column, x)


def energy_unit_j(lib):
    """Joules per unit of internal energy: the capacitive load unit times the voltage unit squared."""
    scale, unit = lib.attrs["capacitive_load_unit"][0]
    farad = {"ff": 1e-15, "pf": 1e-12}[unit.lower()] * float(scale)
    volt = {"1V": 1.0, "1mV": 1e-3}[lib.attrs["voltage_unit"]]
    return farad * volt * volt
