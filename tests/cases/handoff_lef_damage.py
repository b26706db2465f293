#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a LEF abstract with one pin fault, for the LEF pin check.")
parser.add_argument("source", help="good LEF")
parser.add_argument("target", help="damaged copy")
faults = parser.add_mutually_exclusive_group(required=True)
faults.add_argument("--swap", nargs=2, metavar="PIN", help="exchange the PIN blocks of two pins")
faults.add_argument("--move", metavar="PIN",
                    help="mirror the shapes of a pin onto the opposite edge, north to south or west to east")
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()


def block(name):
    match = re.search(r"^  PIN " + re.escape(name) + r"\n.*?^  END " + re.escape(name) + r"\n", text, re.M | re.S)
    if not match:
        sys.exit(f"no pin {name} in {args.source}")
    return match


# SWAP
if args.swap:
    first, second = sorted((block(name) for name in args.swap), key=lambda match: match.start())
    text = (text[:first.start()] + second.group(0) + text[first.end():second.start()] + first.group(0)
            + text[second.end():])
    print(f"pins {args.swap[0]} and {args.swap[1]} exchanged in {args.target}")

# MOVE
if args.move:
    width, height = map(float, re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups())
    pin = block(args.move)

    def mirror(match):
        x0, y0, x1, y1 = map(float, match.group(2).split())
        if y0 <= 0.0005 or y1 >= height - 0.0005:
            y0, y1 = height - y1, height - y0
        else:
            x0, x1 = width - x1, width - x0
        return f"{match.group(1)}{x0:g} {y0:g} {x1:g} {y1:g} ;"

    moved, count = re.subn(r"(RECT\s+)(\S+ \S+ \S+ \S+) ;", mirror, pin.group(0))
    if not count:
        sys.exit(f"pin {args.move} has no RECT")
    text = text[:pin.start()] + moved + text[pin.end():]
    print(f"pin {args.move} mirrored onto the opposite edge in {args.target}")

with open(args.target, "w") as handle:
    handle.write(text)
