#!/usr/bin/env python3
import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS = [
    f"{PLATFORM}/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{PLATFORM}/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{PLATFORM}/fakeram_256x64.lef",
]
PARTITION = "opu_partition"
PARTITIONS = 8
UTILIZATION = (53.0, 4.0)  # target and accepted distance, percent
MAX_SLVT = 32.0
MAX_CHANNEL = 12.0
TOP_LAYER = {"partition": 6, "top": 7}
SUPPLY_NETS = {"VDD", "VSS"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")


def read_sizes(lefs):
    sizes = {}
    site = None
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SITE"] and site is None and len(words) == 2:
                    macro = "site " + words[1]
                elif words[:1] == ["SIZE"] and macro:
                    size = (float(words[1]), float(words[3]))
                    if macro.startswith("site "):
                        site = size
                    else:
                        sizes[macro] = size
                    macro = None
    return sizes, site


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def read_def(path, sizes, site):
    with open(path) as file:
        text = file.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"name": path, "instances": [], "rows": []}

    # Rows, whose bounding box is the core
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, columns, rows, step_x, step_y = match.groups()
        x0, y0 = int(x) / dbu, int(y) / dbu
        width = int(columns) * int(step_x) / dbu if int(columns) > 1 else site[0]
        height = int(rows) * int(step_y) / dbu if int(rows) > 1 else site[1]
        design["rows"].append((x0, y0, x0 + width, y0 + height))

    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        box = None
        if place and master in sizes:
            x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
            width, height = sizes[master]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + width, y + height)
        design["instances"].append((name, master, box))

    # Layers of signal wires, of signal pins, and of special wires on each net
    design["signal_layers"] = set()
    for item in statements(section(text, "NETS")):
        design["signal_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", item))
    design["pin_layers"] = set()
    for item in statements(section(text, "PINS")):
        if "USE POWER" not in item and "USE GROUND" not in item:
            design["pin_layers"].update(re.findall(r"\+ LAYER (\w+)", item))
    design["special_layers"] = {}
    for item in statements(section(text, "SPECIALNETS")):
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\w+) \d+", item))
        layers.update(re.findall(r"\+ (?:RECT|POLYGON) (\w+)", item))
        design["special_layers"][item.split()[1]] = layers
    return design


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def utilization(design):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    used = sum(area(box) for name, master, box in design["instances"] if box and not FILL.match(master))
    return 100.0 * used / area(core), core


def vt_counts(design):
    slvt = total = 0
    for name, master, box in design["instances"]:
        if PHYSICAL.match(master) or master == PARTITION:
            continue
        total += 1
        slvt += master.endswith("_SL")
    return slvt, total


def channels(design):
    boxes = sorted((box, name) for name, master, box in design["instances"] if master == PARTITION and box)
    rows = []
    for box, name in boxes:
        for row in rows:
            if box[1] < row[0][0][3] and box[3] > row[0][0][1]:
                row.append((box, name))
                break
        else:
            rows.append([(box, name)])
    gaps = []
    for row in rows:
        row.sort()
        for (left, left_name), (right, right_name) in zip(row, row[1:]):
            gaps.append((right[0] - left[2], left_name, right_name))
    return len(boxes), gaps


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 99


def layer_faults(design, level):
    limit = TOP_LAYER[level]
    faults = []
    for kind in ("signal_layers", "pin_layers"):
        high = sorted(layer for layer in design[kind] if layer_number(layer) > limit)
        if high:
            faults.append(f"{kind.split('_')[0]} on {' '.join(high)}")
    for net, layers in design["special_layers"].items():
        supply_limit = 9 if level == "top" and net in SUPPLY_NETS else limit
        high = sorted(layer for layer in layers if layer_number(layer) > supply_limit)
        if high:
            faults.append(f"special net {net} on {' '.join(high)}")
    return faults


def layer_summary(design):
    special = set().union(*design["special_layers"].values()) if design["special_layers"] else set()
    order = lambda layers: " ".join(sorted(layers, key=layer_number)) or "none"
    return f"signal wires {order(design['signal_layers'])}, signal pins {order(design['pin_layers'])}, special wires {order(special)}"


def main():
    parser = argparse.ArgumentParser(description="Floorplan and layer targets of both levels, read from their DEFs.")
    parser.add_argument("--partition", default="build/opu_partition/final/opu_partition.def", help="partition DEF (%(default)s)")
    parser.add_argument("--top", default="build/opu_cluster/final/opu_cluster.def", help="top DEF (%(default)s)")
    parser.add_argument("--lef", action="append", help="LEF with the masters' sizes, repeatable (default: the kit's and"
                        " --partition-lef)")
    parser.add_argument("--partition-lef", help="the partition's abstract (default: views/opu_partition.lef in the"
                        " partition build that holds --partition)")
    parser.add_argument("--out", default="build/levels/targets", help="folder of figures.txt (%(default)s)")
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    results = []
    lines = []

    def judge(name, passed, figure):
        results.append(passed)
        lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
        print(lines[-1])

    # The partition's size comes from the partition given, never from another build's views.
    partition_lef = args.partition_lef or os.path.join(
        os.path.dirname(os.path.dirname(args.partition)), "views", "opu_partition.lef")
    lefs = args.lef or LEFS + [partition_lef]
    for path in [args.partition, args.top] + lefs:
        if not os.path.isfile(path):
            print(f"FAIL targets: {path} is missing")
            return 1
    sizes, site = read_sizes(lefs)
    partition = read_def(args.partition, sizes, site)
    top = read_def(args.top, sizes, site)
    print(f"partition {args.partition}, top {args.top}")

    # PARTITION UTILIZATION
    percent, core = utilization(partition)
    target, accepted = UTILIZATION
    judge("partition_utilization", abs(percent - target) <= accepted,
          f"{percent:.1f}% of the {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core by cells, taps and SRAMs"
          f" (target {target:.0f}%, {target - accepted:.0f} to {target + accepted:.0f} accepted)")

    # SLVT SHARE
    part_slvt, part_total = vt_counts(partition)
    top_slvt, top_total = vt_counts(top)
    copies = sum(1 for name, master, box in top["instances"] if master == PARTITION)
    cluster_slvt = top_slvt + copies * part_slvt
    cluster_total = top_total + copies * part_total
    for name, slvt, total in (("slvt_partition", part_slvt, part_total), ("slvt_top", top_slvt, top_total),
                              ("slvt_cluster", cluster_slvt, cluster_total)):
        share = 100.0 * slvt / total if total else 100.0
        judge(name, share <= MAX_SLVT, f"{share:.1f}% SLVT, {slvt} of {total} instances (at most {MAX_SLVT:.0f}%)")

    # CHANNELS
    count, gaps = channels(top)
    if count != PARTITIONS or not gaps:
        judge("channels", False, f"{count} partitions placed, {PARTITIONS} expected")
    else:
        widest = max(gaps)
        judge("channels", widest[0] <= MAX_CHANNEL and min(gaps)[0] >= 0.0,
              f"{len(gaps)} channels of {min(gaps)[0]:.3f} to {widest[0]:.3f} um, widest between {widest[1]} and"
              f" {widest[2]} (at most {MAX_CHANNEL:.0f} um)")

    # ROUTING LAYERS
    for level, design in (("partition", partition), ("top", top)):
        faults = layer_faults(design, level)
        if not design["signal_layers"]:
            faults.append("no signal wires, not routed yet")
        judge(f"layers_{level}", not faults,
              f"{layer_summary(design)}; M1 to M{TOP_LAYER[level]}"
              + (", M8 and M9 for supply only" if level == "top" else "")
              + (f"; {'; '.join(faults)}" if faults else ""))

    verdict = "PASS" if all(results) else "FAIL"
    lines.append(f"{verdict} targets: {sum(results)} of {len(results)} pass")
    print(lines[-1])
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "figures.txt"), "w") as figures:
        figures.write("\n".join(lines) + "\n")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
