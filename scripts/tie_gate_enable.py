#!/usr/bin/env python3
"""Copies a netlist with the enable of one named clock gate tied high, for a negative case."""
import re
import sys

source, gate, target = sys.argv[1:4]
text = open(source).read()
pattern = re.compile(r"(\\" + re.escape(gate) + r"\s+\(\.ENA\()[^)]*(\))")
text, count = pattern.subn(r"\g<1>1'b1\g<2>", text)
if count != 1:
    print(f"FAIL tie gate enable: {gate} found {count} times in {source}")
    sys.exit(1)
open(target, "w").write(text)
print(f"tie gate enable: {gate} tied high in {target}")
