#!/usr/bin/env python3
"""The DRC windows of a metal-only ECO's edits, and which of them sign-off runs drew. Windows
are the die split into a grid, as the sign-off DRC note gives it (columns by rows); a drawn
window is placed by the via-1 shapes of its GDS."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def edit_boxes(def_path, nets, cells):
    """Boxes (um) of the ECO nets' wire points and of the edited cells' origins."""
    boxes = []
    units = None
    current = None
    section = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.startswith("    - "):
                name = line.split()[1].replace("\\", "")
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                if name in cells and match:
                    x, y = int(match.group(1)) / units, int(match.group(2)) / units
                    boxes.append((name, x, y, x + 1.0, y + 0.27))
            elif section == "nets":
                if line.startswith("    - "):
                    name = line.split()[1].replace("\\", "")
                    current = name if name in nets else None
                if current and ("ROUTED" in line or "NEW" in line):
                    line = re.sub(r"RECT \( [^)]*\)", "", line)
                    last = None
                    points = [(int(a) if a != "*" else None, int(b) if b != "*" else None)
                              for a, b in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", line)]
                    for x, y in points:
                        if last is not None:
                            x = last[0] if x is None else x
                            y = last[1] if y is None else y
                        if x is None or y is None:
                            sys.exit(f"FAIL edit windows: unread wire point in {line.strip()}")
                        last = (x, y)
                        boxes.append((current, x / units, y / units, x / units, y / units))
    if units is None:
        sys.exit(f"FAIL edit windows: {def_path} gives no units")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF after the ECO")
    parser.add_argument("--nets", required=True, help="the ECO's nets, one a line")
    parser.add_argument("--changes", required=True, help="changes.json of the ECO stage, for the edited cells")
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("runs", nargs="+", help="sign-off output folders that ran drc")
    args = parser.parse_args()

    import json
    with open(args.nets) as handle:
        nets = {line.strip() for line in handle if line.strip()}
    with open(args.changes) as handle:
        cells = {edit["instance"] for edit in json.load(handle)["edits"]}
    die = None
    with open(args.def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
                break
    if die is None:
        sys.exit(f"FAIL edit windows: {args.def_path} has no DIEAREA")
    step_x = die[0] / args.grid[0]
    step_y = die[1] / args.grid[1]
    windows = {}
    for name, x0, y0, x1, y1 in edit_boxes(args.def_path, nets, cells):
        for column in range(int(x0 // step_x), int(x1 // step_x) + 1):
            for row in range(int(y0 // step_y), int(y1 // step_y) + 1):
                windows.setdefault((column, row), set()).add(name)
    if not windows:
        sys.exit("FAIL edit windows: no edit found")

    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            sys.exit(f"FAIL edit windows: {run} holds no drc windows")
        drawn = set()
        for path in files:
            layout = db.Layout()
            layout.read(path)
            box = layout.top_cell().dbbox_per_layer(layout.find_layer(21, 0))
            if box.empty():
                sys.exit(f"FAIL edit windows: {path} has no via-1 shape to place it by")
            drawn.add((int(box.center().x // step_x), int(box.center().y // step_y)))
        covered = sorted(set(windows) & drawn)
        print(f"{run}: {len(files)} windows drawn, {len(covered)} of {len(windows)} edit windows among them")

    for (column, row), names in sorted(windows.items()):
        print(f"window column {column} row {row} ({column * step_x:.1f}..{(column + 1) * step_x:.1f}, "
              f"{row * step_y:.1f}..{(row + 1) * step_y:.1f} um): {' '.join(sorted(names))}")


if __name__ == "__main__":
    main()
