#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(
    description="Count the distinct DRC windows that sign-off runs drew, over several seeds. A window "
    "is known by the cells placed in it, so the same window drawn by two seeds counts once.")
parser.add_argument("runs", nargs="+", help="output folders of sign-off runs that include drc")
parser.add_argument("--total", type=int, required=True, help="windows of the die, as sign-off's drc note gives")
args = parser.parse_args()

# WINDOWS OF EACH RUN
seen = set()
for run in args.runs:
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not files:
        sys.exit(f"FAIL drc windows: {run} holds no drc windows")
    signatures = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        placed = sorted((layout.cell(inst.cell_index).name, str(inst.dcplx_trans)) for inst in top.each_inst())
        if not placed:
            # A flat window is known by its shapes.
            for index in layout.layer_indexes():
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    placed.append((layout.get_info(index).to_s(), str(shapes.shape().dbbox().transformed(shapes.dtrans()))))
                    shapes.next()
            placed.sort()
        if not placed:
            sys.exit(f"FAIL drc windows: {path} holds no shape")
        signatures.add(hashlib.sha1(repr(placed).encode()).hexdigest())
    new = len(signatures - seen)
    seen |= signatures
    print(f"{run}: {len(files)} windows, {new} not drawn before, {len(seen)} of {args.total} so far")

print(f"distinct windows: {len(seen)} of {args.total} ({100.0 * len(seen) / args.total:.0f}%)")
