"""Copy of a routed DEF with the first wire point of one held net moved by one M2 track."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--net", required=True)
args = parser.parse_args()

with open(args.source) as handle:
    lines = handle.readlines()
inside = False
moved = False
for index, line in enumerate(lines):
    if line.startswith(f"    - {args.net} "):
        inside = True
    if inside and not moved:
        match = re.search(r"\( (\d+) (\d+) \)", line) if "ROUTED" in line or "NEW" in line else None
        if match:
            x = int(match.group(1)) + 36
            lines[index] = line[:match.start()] + f"( {x} {match.group(2)} )" + line[match.end():]
            moved = True
    if inside and line.rstrip().endswith(";"):
        inside = False
if not moved:
    raise SystemExit(f"net {args.net} has no wire to move")
with open(args.target, "w") as handle:
    handle.writelines(lines)
