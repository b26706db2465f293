#!/usr/bin/env python3
"""Copies a flat netlist with the gate before one SRAM pin turned from AND to OR, or back."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
pin = sys.argv[3] if len(sys.argv) > 3 else "we_in"
text = open(source).read()

# INSTANCES
# A cell, its name and its pins, up to the semicolon.
instances = {}
drivers = {}
for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    cell, name, body = match.groups()
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
    instances[name] = (cell, pins, match.start(1))
    if "Y" in pins:
        drivers[pins["Y"]] = name

SWAPS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND"}

# GATE BEFORE THE PIN
# Back from the first SRAM's pin through buffers and inverters to the first gate of logic.
srams = sorted(name for name, (cell, _, _) in instances.items() if cell.startswith("fakeram"))
net = instances[srams[0]][1][pin]
name = drivers[net]
while re.match(r"(BUF|HB|INV)", instances[name][0]):
    name = drivers[instances[name][1]["A"]]

cell, _, start = instances[name]
kind = re.match(r"(NAND|NOR|AND|OR)(?=\d)", cell)
if not kind:
    sys.exit(f"{name} before {srams[0]}/{pin} is a {cell}, which has no swap")
swapped = SWAPS[kind.group(1)] + cell[kind.end():]
text = text[:start] + swapped + text[start + len(cell):]

open(target, "w").write(text)
print(f"{name} before {srams[0]}/{pin} turned from {cell} to {swapped} in {target}")
