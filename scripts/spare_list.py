#!/usr/bin/env python3
import argparse
import re
import sys

KINDS = {"inv": "inverter", "nand": "NAND2", "nor": "NOR2", "aoi": "AOI22", "oai": "OAI22",
         "buf": "buffer", "flop": "scan flop", "tie": "tie low"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout, by place and kind, from its DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of one level")
    parser.add_argument("--expect", type=int, required=True, help="number of spare cells that must be found")
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("--used", help="change list of a metal ECO (JSON), whose spares are marked used")
    parser.add_argument("--release", default="", help="release that uses them")
    args = parser.parse_args()
    used = set()
    if args.used:
        import json
        with open(args.used) as handle:
            used = {edit["instance"] for edit in json.load(handle)["edits"] if edit["instance"].startswith("spare_")}
        if not used:
            sys.exit(f"FAIL spare list: {args.used} names no spare cell")

    units = None
    rows = []
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and "spare_" in line:
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"FAIL spare list: unread component line: {line.strip()}")
                name, master, _, x, y, orient = match.groups()
                kind = re.sub(r"\d+$", "", name.rsplit("_", 1)[-1])
                if kind not in KINDS:
                    sys.exit(f"FAIL spare list: {name} is of no known kind")
                rows.append((name.replace("\\", ""), KINDS[kind], master, int(x) / units, int(y) / units, orient))
    if units is None:
        sys.exit(f"FAIL spare list: {args.def_file} gives no distance units")
    if len(rows) != args.expect:
        sys.exit(f"FAIL spare list: {len(rows)} spare cells in {args.def_file}, {args.expect} expected")
    missing = used - {row[0] for row in rows}
    if missing:
        sys.exit(f"FAIL spare list: used spares not in {args.def_file}: {' '.join(sorted(missing))}")
    with open(args.out, "w") as out:
        if args.used:
            out.write("name,kind,master,x_um,y_um,orientation,used_in\n")
        else:
            out.write("name,kind,master,x_um,y_um,orientation\n")
        for row in sorted(rows):
            line = "%s,%s,%s,%.3f,%.3f,%s" % row
            if args.used:
                line += "," + (args.release if row[0] in used else "")
            out.write(line + "\n")
    print(f"{len(rows)} spare cells from {args.def_file} in {args.out}")


if __name__ == "__main__":
    main()
