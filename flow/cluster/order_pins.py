import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True, help="netlist whose module header gives the port order")
parser.add_argument("--module", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# PORT ORDER
# The module header lists the ports as the cluster's port table does. Bits of a bus follow in
# rising index.
with open(args.netlist) as handle:
    netlist = handle.read()
header = re.search(r"\bmodule\s+" + re.escape(args.module) + r"\s*\((.*?)\);(.*?)\bendmodule", netlist, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
widths = {}
for low, high, names in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", header.group(2), re.M):
    for name in names.split(","):
        widths[name.strip()] = (int(low), int(high)) if low else None
rank = {}
for port in ports:
    if widths.get(port) is None:
        rank[port] = len(rank)
        continue
    first, last = sorted(widths[port])
    for bit in range(first, last + 1):
        rank[f"{port}[{bit}]"] = len(rank)

# PIN BLOCKS
with open(args.lef) as handle:
    text = handle.read()
blocks = list(re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S))
head = text[: blocks[0].start()]
tail = text[blocks[-1].end():]
named = [(block.group(1), block.group(0)) for block in blocks]
unknown = [name for name, _ in named if name not in rank and name not in ("VDD", "VSS")]
if unknown:
    raise SystemExit(f"pins not in the module header: {', '.join(unknown[:10])}")
missing = set(rank) - {name for name, _ in named}
if missing:
    raise SystemExit(f"ports without a pin: {', '.join(sorted(missing)[:10])}")
# SUPPLY PINS
# The abstract writer adds the rail and strap ends that meet the die edge as supply pin shapes on
# M1 to M8. The cluster is joined from above on M9 alone, as its DEF pins are, and the blockage
# already covers every layer, so only the M9 shapes stay.
def top_metal_only(body):
    kept = []
    layer = None
    for line in body.splitlines(keepends=True):
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            if layer == "M9":
                kept.append(line)
            continue
        if re.match(r"\s*(RECT|POLYGON)\b", line) and layer != "M9":
            continue
        kept.append(line)
    return "".join(kept)


named = [(name, top_metal_only(body) if name in ("VDD", "VSS") else body) for name, body in named]
ordered = sorted(named, key=lambda item: rank.get(item[0], len(rank)))
with open(args.out, "w") as handle:
    handle.write(head + "".join(body for _, body in ordered) + tail)
print(f"{args.out}: {len(ordered)} pins in port order")
