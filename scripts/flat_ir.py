#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import struct
import zlib

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS = [
    f"{PLATFORM}/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{PLATFORM}/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{PLATFORM}/fakeram_256x64.lef",
]
PARTITION = "opu_partition"
SUPPLY = 0.63  # volts at SS, the sign-off corner of timing
LIMIT_PCT = 3.0
SCALE = 1.25
PLANNED_PARTITION_W = 0.030
PLANNED_CLUSTER_W = 0.260
BUMP_PITCH = 50.0
PAD_WIDTH = 16.0
RAILS = ("VDD", "VSS")
SRAM = "fakeram_256x64"
SRAM_ACCESS_W = 2.0e-3  # per macro at one access per cycle, an estimate for uncharacterized macros
UNPOWERED = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Orientation of a cell placed inside a partition that stands in the given orientation
FLIP_Y = {"N": "FS", "FS": "N", "FN": "S", "S": "FN"}


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    return match


def statements(body):
    return [item.strip() + " ;" for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def read_partition(path):
    with open(path) as file:
        text = file.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    vias = statements(section(text, "VIAS").group(1)) if section(text, "VIAS") else []
    components = []
    for item in statements(section(text, "COMPONENTS").group(1)):
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if place:
            components.append((item.split()[1], item.split()[2], int(place.group(2)), int(place.group(3)), place.group(4)))
    wiring = {}
    for item in statements(section(text, "SPECIALNETS").group(1)):
        net = item.split()[1]
        elements = re.split(r"\+ ROUTED |\bNEW ", item.rstrip(" ;"))[1:]
        wiring[net] = [element.strip() for element in elements]
    return {"dbu": dbu, "die": die, "vias": vias, "components": components, "wiring": wiring}


# Points move with the partition. Vias keep their shape, which holds for mirrored copies because
# the grid's vias are symmetric about their centre.
def transform(x, y, origin, height, orient):
    if orient == "N":
        return origin[0] + x, origin[1] + y
    if orient == "FS":
        return origin[0] + x, origin[1] + height - y
    raise SystemExit(f"partition orientation {orient} is not handled")


def copy_wiring(elements, origin, height, orient, rename):
    copied = []
    for element in elements:
        words = element.split()
        last = [0, 0]
        out = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                last = [int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]]
                extension = words[index + 3] if words[index + 3] != ")" else None
                new_x, new_y = transform(last[0], last[1], origin, height, orient)
                out += ["(", str(new_x), str(new_y)] + ([extension] if extension else []) + [")"]
                index += 5 if extension else 4
                continue
            out.append(rename.get(word, word))
            index += 1
        copied.append(" ".join(out))
    return copied


def partition_placements(top_text):
    placements = []
    for match in re.finditer(rf"^\s*- (\S+) {PARTITION} \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", top_text, re.M):
        placements.append((match.group(1), (int(match.group(2)), int(match.group(3))), match.group(4)))
    return placements


def merge(top_path, partition, sizes, flat_path):
    with open(top_path) as file:
        text = file.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if dbu != partition["dbu"]:
        raise SystemExit("the two DEFs have different database units")
    if partition["die"][:2] != [0, 0]:
        raise SystemExit("the partition's die must start at its origin")
    height = partition["die"][3]
    placements = partition_placements(text)

    # Vias of the partition get a prefix, in case the top uses a name for another via
    rename = {}
    vias = []
    for via in partition["vias"]:
        name = via.split()[1]
        rename[name] = "partition_" + name
        vias.append(via.replace(f"- {name} ", f"- partition_{name} ", 1))

    components = []
    for item in statements(section(text, "COMPONENTS").group(1)):
        if item.split()[2] != PARTITION:
            components.append(item)
    cells = {}
    for instance, origin, orient in placements:
        for name, master, x, y, cell_orient in partition["components"]:
            cell_height = round(sizes[master][1] * dbu) if master in sizes else 0
            if orient == "FS":
                new_x, new_y = origin[0] + x, origin[1] + height - y - cell_height
                cell_orient = FLIP_Y[cell_orient]
            else:
                new_x, new_y = origin[0] + x, origin[1] + y
            flat_name = f"{instance}/{name}"
            components.append(f"- {flat_name} {master} + FIXED ( {new_x} {new_y} ) {cell_orient} ;")
            cells[flat_name] = (instance, name, master)

    specials = []
    for item in statements(section(text, "SPECIALNETS").group(1)):
        net = item.split()[1]
        body = re.sub(r"\( PIN \S+ \) ", "", item.rstrip(" ;"), count=1)
        for instance, origin, orient in placements:
            for element in copy_wiring(partition["wiring"].get(net, []), origin, height, orient, rename):
                body += f"\n      NEW {element}"
        specials.append(body + " ;")

    # Signal nets and pins play no part in the analysis and are left out
    vias_match = section(text, "VIAS")
    head = text[:section(text, "COMPONENTS").start()]
    if vias_match:
        top_vias = statements(vias_match.group(1))
        head = text[:vias_match.start()]
    else:
        top_vias = []
    with open(flat_path, "w") as flat:
        flat.write(head)
        all_vias = top_vias + vias
        flat.write(f"VIAS {len(all_vias)} ;\n" + "".join(f"    {via}\n" for via in all_vias) + "END VIAS\n")
        flat.write(f"COMPONENTS {len(components)} ;\n" + "".join(f"    {item}\n" for item in components) + "END COMPONENTS\n")
        flat.write(f"SPECIALNETS {len(specials)} ;\n" + "".join(f"    {item}\n" for item in specials) + "END SPECIALNETS\n")
        flat.write("END DESIGN\n")
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    top_cells = [item.split()[1] for item in components if item.split()[1] not in cells]
    masters = {item.split()[1]: item.split()[2] for item in components}
    return cells, top_cells, masters, die, [placement[0] for placement in placements]


# Sign-off run folders of each level, as the command line names them.
RUNS = {"opu_partition": "opu_partition", "opu_cluster": "opu_cluster"}


def read_power_table(path):
    power = {}
    with open(path) as table:
        for line in table.read().splitlines()[1:]:
            row = line.split("\t")
            power[row[0]] = float(row[5])
    return power


def assign_power(cells, top_cells, masters, sizes, copies, signoff):
    """Watts per flat instance at 1.0 times the workload, and where the figures came from."""
    plain = lambda name: name.replace("\\", "")
    partition_table = f"{signoff}/{RUNS['opu_partition']}/power/instances.tsv"
    top_table = f"{signoff}/{RUNS['opu_cluster']}/power/instances.tsv"
    power = {}
    if os.path.isfile(partition_table) and os.path.isfile(top_table):
        partition_power = read_power_table(partition_table)
        top_power = read_power_table(top_table)
        for flat_name, (instance, name, master) in cells.items():
            power[flat_name] = partition_power.get(plain(name), 0.0)
        for name in top_cells:
            power[name] = top_power.get(plain(name), 0.0)
        return power, f"the workload's sign-off power ({partition_table}, {top_table})", False

    # Planned power, spread over each level's cells by area
    area = lambda master: sizes[master][0] * sizes[master][1] if master in sizes and not UNPOWERED.match(master) else 0.0
    groups = {instance: [] for instance in copies}
    for flat_name, (instance, name, master) in cells.items():
        groups[instance].append(flat_name)
    for instance, names in groups.items():
        total = sum(area(masters[name]) for name in names)
        for name in names:
            power[name] = PLANNED_PARTITION_W * area(masters[name]) / total
    top_share = PLANNED_CLUSTER_W - len(copies) * PLANNED_PARTITION_W
    total = sum(area(masters[name]) for name in top_cells)
    for name in top_cells:
        power[name] = top_share * area(masters[name]) / total if total else 0.0
    return power, (f"ESTIMATE, the planned {PLANNED_PARTITION_W * 1e3:.0f} mW a partition and"
                   f" {PLANNED_CLUSTER_W * 1e3:.0f} mW for the cluster, spread by cell area"), True


def read_activity(path):
    """Toggles per second and share of time high, by pin name."""
    activity = {}
    with open(path) as table:
        for line in table:
            match = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def sram_floor(power, cells, masters, signoff, estimated):
    """Raises each SRAM to the access power that the workload asks of it, and returns its rows.

    An access needs a rising clock edge with ce_in high, so accesses per cycle are at most the
    share of time that ce_in is high and at most the clock's rising edges per core cycle; the
    smaller of the two is taken. Without a workload every SRAM is taken at one access per cycle."""
    plain = lambda name: name.replace("\\", "")
    activities = {}
    rows = {}
    for flat_name in sorted(name for name in power if masters.get(name) == SRAM):
        level, name = ("opu_partition", cells[flat_name][1]) if flat_name in cells else ("opu_cluster", flat_name)
        if estimated:
            rate = 1.0
        else:
            if level not in activities:
                path = f"{signoff}/{RUNS[level]}/activity/activity.tcl"
                if not os.path.isfile(path):
                    raise SystemExit(f"FAIL flat IR: {path} is missing, so the SRAMs' access rates are unknown")
                activities[level] = (path, read_activity(path))
            path, activity = activities[level]
            pins = {pin: activity.get(f"{plain(name)}.{pin}") for pin in ("ce_in", "clk")}
            if None in pins.values() or "core_clk" not in activity:
                raise SystemExit(f"FAIL flat IR: {path} has no activity for core_clk, {plain(name)}.ce_in or .clk")
            cycles = activity["core_clk"][0] / 2
            rate = min(pins["ce_in"][1], pins["clk"][0] / 2 / cycles)
        floor = SRAM_ACCESS_W * rate
        table = power[flat_name]
        power[flat_name] = max(table, floor)
        key = (level, plain(name))
        rows.setdefault(key, [rate, floor, table, power[flat_name], 0])[4] += 1
        if rows[key][:4] != [rate, floor, table, power[flat_name]]:
            raise SystemExit(f"FAIL flat IR: the copies of {plain(name)} were given different power")
    return rows


def bumps(path, die):
    if path and os.path.isfile(path):
        with open(path) as file:
            return [(line.split()[0], float(line.split()[1]), float(line.split()[2])) for line in file if line.strip()], path
    width, height = die[2] - die[0], die[3] - die[1]
    columns = int((width - PAD_WIDTH) // BUMP_PITCH) + 1
    rows = int((height - PAD_WIDTH) // BUMP_PITCH) + 1
    x_first = die[0] + (width - (columns - 1) * BUMP_PITCH) / 2
    y_first = die[1] + (height - (rows - 1) * BUMP_PITCH) / 2
    placed = []
    for column in range(columns):
        for row in range(rows):
            net = "VSS" if (column + row) % 2 else "VDD"
            placed.append((net, x_first + column * BUMP_PITCH, y_first + row * BUMP_PITCH))
    return placed, f"{columns} x {rows} at {BUMP_PITCH:.0f} um, centred on the die"


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 0)), (0.66, (240, 220, 0)), (1.0, (220, 0, 0))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return [round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


# GLYPHS
# Five by seven pixels, a row at a time, for the labels of the maps.
GLYPHS = {
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    " ": "..... ..... ..... ..... ..... ..... .....",
    ">": ".#... ..#.. ...#. ....# ...#. ..#.. .#...",
    "V": "#...# #...# #...# #...# .#.#. .#.#. ..#..",
    "D": "###.. #..#. #...# #...# #...# #..#. ###..",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# ####. #.... #....",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .#### #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
}


class Canvas:
    def __init__(self, width, height, background):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(background) * (width * height))

    def box(self, x, y, width, height, rgb):
        for row in range(max(y, 0), min(y + height, self.height)):
            first, last = max(x, 0), min(x + width, self.width)
            if last > first:
                self.pixels[(row * self.width + first) * 3:(row * self.width + last) * 3] = bytes(rgb) * (last - first)

    def text(self, x, y, text, rgb, size=2):
        for char in text:
            glyph = GLYPHS[char].replace(" ", "")
            for index, bit in enumerate(glyph):
                if bit == "#":
                    self.box(x + index % 5 * size, y + index // 5 * size, size, size, rgb)
            x += 6 * size

    def ring(self, x, y, radius, thickness, rgb):
        for row in range(-radius, radius + 1):
            for column in range(-radius, radius + 1):
                if (radius - thickness) ** 2 <= row * row + column * column <= radius * radius:
                    self.box(x + column, y + row, 1, 1, rgb)


def read_drops(csv_path, rail, die):
    """Drop at each cell's supply pin in mV: the worst per region and per um square, and the worst
    point of all."""
    width, height = int(die[2] - die[0]) + 1, int(die[3] - die[1]) + 1
    grid = [None] * (width * height)
    regions = {}
    worst = (-1.0, 0.0, 0.0, "")
    with open(csv_path) as table:
        next(table)
        for line in table:
            fields = line.rstrip().split(",")
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            drop = (SUPPLY - volts if rail == "VDD" else volts) * 1e3
            region = fields[0].split("/")[0] if "/" in fields[0] else "top"
            regions[region] = max(regions.get(region, 0.0), drop)
            if drop > worst[0]:
                worst = (drop, x, y, fields[0])
            index = (height - 1 - int(y - die[1])) * width + int(x - die[0])
            if 0 <= index < len(grid) and (grid[index] is None or drop > grid[index]):
                grid[index] = drop
    return {"grid": grid, "width": width, "height": height, "regions": regions, "worst": worst}


def ir_map(png_path, rail, die, drops, limit_mv):
    """Worst drop per um square, two pixels a side, from blue at 0 to red at the limit, white over
    it and grey where no supply pin lies. The scale on the right is in mV and in percent of the
    supply, and a magenta ring marks the worst point."""
    width, height, grid = drops["width"], drops["height"], drops["grid"]
    panel = 240
    canvas = Canvas(2 * width + panel, max(2 * height, 560), (255, 255, 255))
    for row in range(height):
        for column in range(width):
            drop = grid[row * width + column]
            rgb = (40, 40, 40) if drop is None else (255, 255, 255) if drop > limit_mv else colour(drop / limit_mv)
            canvas.box(2 * column, 2 * row, 2, 2, rgb)

    # SCALE
    left = 2 * width + 12
    canvas.text(left, 8, f"{rail} drop", (0, 0, 0))
    canvas.text(left, 30, f"% of {SUPPLY} V", (0, 0, 0))
    top, bottom = 64, canvas.height - 190
    for row in range(top, bottom + 1):
        canvas.box(left, row, 24, 1, colour((bottom - row) / (bottom - top)))
    steps = round(LIMIT_PCT / 0.5)
    for step in range(steps + 1):
        percent = LIMIT_PCT * step / steps
        row = round(bottom - (bottom - top) * step / steps)
        canvas.box(left + 24, row, 8, 2, (0, 0, 0))
        canvas.text(left + 36, row - 7, f"{percent / 100 * SUPPLY * 1e3:4.1f} mV {percent:.1f}%", (0, 0, 0))

    # KEY AND WORST POINT
    canvas.box(left, bottom + 20, 24, 16, (0, 0, 0))
    canvas.box(left + 2, bottom + 22, 20, 12, (255, 255, 255))
    canvas.text(left + 36, bottom + 21, f"> {LIMIT_PCT:.0f}%", (0, 0, 0))
    canvas.box(left, bottom + 46, 24, 16, (40, 40, 40))
    canvas.text(left + 36, bottom + 47, "no sample", (0, 0, 0))
    drop, x, y, _ = drops["worst"]
    marker = (255, 0, 255)
    canvas.ring(left + 12, bottom + 82, 10, 3, marker)
    canvas.text(left + 36, bottom + 75, "worst", (0, 0, 0))
    canvas.text(left, bottom + 104, f"{drop:.2f} mV", (0, 0, 0))
    canvas.text(left, bottom + 126, f"{100 * drop / 1e3 / SUPPLY:.2f}%", (0, 0, 0))
    centre_x, centre_y = 2 * int(x - die[0]) + 1, 2 * (height - 1 - int(y - die[1])) + 1
    canvas.ring(centre_x, centre_y, 14, 4, marker)
    canvas.box(centre_x - 1, centre_y - 1, 3, 3, marker)
    write_png(png_path, canvas.pixels, canvas.width, canvas.height)


def main():
    parser = argparse.ArgumentParser(
        description="Static IR drop of the flat cluster, from the bumps through the top grid and every "
                    "partition's grid. The partition's cells and supply wires are copied into the top's "
                    "DEF at each copy's place, and the flat database is analysed per rail in OpenROAD.")
    parser.add_argument("--top", default="build/opu_cluster/final/opu_cluster.def", help="top DEF")
    parser.add_argument("--partition", default="build/opu_partition/final/opu_partition.def", help="partition DEF")
    parser.add_argument("--bumps", default="build/opu_cluster/bumps.txt",
                        help="NET X Y a line, in um; without the file, a grid at the bump pitch")
    parser.add_argument("--signoff", default="build/signoff",
                        help="folder of the sign-off runs, for their power and activity")
    parser.add_argument("--partition-run", default="opu_partition",
                        help="the partition's run folder under --signoff")
    parser.add_argument("--top-run", default="opu_cluster", help="the top's run folder under --signoff")
    parser.add_argument("--out", default="build/levels/flat_ir", help="folder of the figures and maps")
    parser.add_argument("--estimate", action="store_true",
                        help="where the runs' power tables are missing, use the planned power (a floorplan's"
                             " check before sign-off); without it their absence fails the check")
    parser.add_argument("--sram-floor-mw", type=float, default=None,
                        help="SRAM power at one access per core cycle, in mW (2.0 if not given; 2.35 at 1.0 GHz)")
    parser.add_argument("--router", default=os.environ.get("ROUTER", "openroad -threads 4 -no_splash -exit"),
                        help="command that runs the analysis script")
    args = parser.parse_args()
    global SRAM_ACCESS_W
    if args.sram_floor_mw is not None:
        SRAM_ACCESS_W = args.sram_floor_mw * 1e-3
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    os.makedirs(args.out, exist_ok=True)
    for path in (args.top, args.partition):
        if not os.path.isfile(path):
            print(f"FAIL flat IR: {path} is missing")
            return 1

    # POWER SOURCE
    RUNS.update(opu_partition=args.partition_run, opu_cluster=args.top_run)
    missing = [path for path in (f"{args.signoff}/{RUNS[level]}/power/instances.tsv" for level in RUNS)
               if not os.path.isfile(path)]
    if missing and not args.estimate:
        print(f"FAIL flat IR: no sign-off power table at {', '.join(missing)}; run sign-off first,"
              f" or give --estimate for the planned power")
        return 1

    # FLAT DATABASE
    sizes = read_sizes(LEFS)
    partition = read_partition(args.partition)
    flat_def = os.path.join(args.out, "flat.def")
    cells, top_cells, masters, die, copies = merge(args.top, partition, sizes, flat_def)
    print(f"flat DEF {flat_def}: top {args.top} with {len(copies)} copies of {args.partition}, {len(masters)} instances")

    # POWER
    power, source, estimated = assign_power(cells, top_cells, masters, sizes, copies, args.signoff)
    srams = sram_floor(power, cells, masters, args.signoff, estimated)
    total = sum(power.values())
    print(f"power: {total * 1e3:.1f} mW from {source}, analysed at {SCALE} times, {total * SCALE * 1e3:.1f} mW")
    with open(os.path.join(args.out, "power.tcl"), "w") as script:
        for name, watts in power.items():
            if watts > 0:
                script.write(f"set_pdnsim_inst_power -inst {{{name}}} -power {watts * SCALE:.6e}\n")

    # SRAM POWER
    basis = "one access per cycle, without a workload" if estimated else "the workload's activity"
    print(f"SRAM power: at least {SRAM_ACCESS_W * 1e3:.1f} mW per access per cycle, accesses from {basis};"
          f" mW before the {SCALE} scale")
    print(f"{'macro':48s} {'level':13s} {'copies':>6s} {'access rate':>11s} {'floor':>7s} {'Liberty':>7s} {'used':>7s}")
    for (level, name), (rate, floor, table, used, count) in sorted(srams.items()):
        print(f"{name:48s} {level:13s} {count:6d} {rate:11.3f} {floor * 1e3:7.3f} {table * 1e3:7.3f} {used * 1e3:7.3f}")
    sram_total = sum(watts for name, watts in power.items() if masters.get(name) == SRAM)
    sram_count = sum(row[4] for row in srams.values())
    raised = sum(row[4] for row in srams.values() if row[3] > row[2])
    print(f"SRAMs: {sram_count} macros, {raised} raised to the floor, {sram_total * 1e3:.1f} mW of {total * 1e3:.1f} mW,"
          f" {100 * sram_total / total:.1f}% of the analysed power")

    # BUMPS
    placed, origin = bumps(args.bumps, die)
    for rail in RAILS:
        with open(os.path.join(args.out, f"{rail}.vsrc"), "w") as vsrc:
            for net, x, y in placed:
                if net == rail:
                    vsrc.write(f"{x:.3f}, {y:.3f}, {PAD_WIDTH}, {SUPPLY if rail == 'VDD' else 0.0}\n")
    print(f"bumps: {sum(1 for b in placed if b[0] == 'VDD')} VDD and {sum(1 for b in placed if b[0] == 'VSS')} VSS, {origin}")

    # ANALYSIS
    # Both rails at once, each in a session of its own. The total that the analysis reports must
    # be the power set above, so that no instance's figure was dropped.
    runs = {}
    for rail in RAILS:
        with open(os.path.join(args.out, f"{rail}.log"), "w") as log:
            environment = dict(os.environ, IR_DEF=flat_def, IR_OUT=args.out, IR_SUPPLY=str(SUPPLY), IR_RAIL=rail)
            runs[rail] = subprocess.Popen(args.router.split() + ["scripts/flat_ir.tcl"], stdout=log,
                                          stderr=subprocess.STDOUT, env=environment)
    drops = {}
    for rail, run in runs.items():
        log = os.path.join(args.out, f"{rail}.log")
        text = open(log).read() if run.wait() == 0 else ""
        found = re.search(r"^Worstcase IR drop: ([-0-9.e+]+) V", text, re.M)
        analysed = re.search(r"^Total power *: ([-0-9.e+]+) W", text, re.M)
        if not found or not analysed:
            print(open(log).read()[-2000:])
            print(f"FAIL flat IR: the analysis of {rail} did not finish, see {log}")
            return 1
        if abs(float(analysed.group(1)) - total * SCALE) > 0.01 * total * SCALE:
            print(f"FAIL flat IR: the analysis of {rail} took {float(analysed.group(1)) * 1e3:.1f} mW,"
                  f" not the {total * SCALE * 1e3:.1f} mW set")
            return 1
        drops[rail] = float(found.group(1)) * 1e3

    # FIGURES AND MAPS
    limit_mv = LIMIT_PCT / 100 * SUPPLY * 1e3
    results = []
    worst_points = {}
    for rail in RAILS:
        drop_mv = drops[rail]
        percent = 100 * drop_mv / 1e3 / SUPPLY
        found = read_drops(os.path.join(args.out, f"{rail}.voltage.csv"), rail, die)
        regions = found["regions"]
        png = os.path.join(args.out, f"ir_{rail}.png")
        ir_map(png, rail, die, found, limit_mv)
        worst_region = max(regions, key=regions.get)
        point_mv, x, y, instance = found["worst"]
        worst_points[rail] = {"mv": point_mv, "x": x, "y": y, "instance": instance}
        print(f"{rail}: worst drop {drop_mv:.2f} mV = {percent:.2f}% of {SUPPLY} V, worst at a cell in {worst_region};"
              f" top {regions.get('top', 0.0):.2f} mV, partitions "
              + " ".join(f"{name[-1]}:{regions[name]:.2f}" for name in sorted(regions) if name != "top") + " mV")
        print(f"{rail} map {png}: blue 0 to red {limit_mv:.1f} mV ({LIMIT_PCT:.0f}%, the limit), white above,"
              f" grey where no supply pin lies; worst point {point_mv:.2f} mV at ({x:.1f}, {y:.1f}) um, {instance}")
        results.append((rail, percent))
    passed = all(percent <= LIMIT_PCT for rail, percent in results)
    verdict = "PASS" if passed else "FAIL"
    summary = ", ".join(f"{rail} {percent:.2f}%" for rail, percent in results)
    print(f"{verdict} flat IR: {summary} (at most {LIMIT_PCT:.0f}% of {SUPPLY} V, at {SCALE} times the power,"
          f" SRAMs {100 * sram_total / total:.1f}% of it)")
    with open(os.path.join(args.out, "figures.json"), "w") as figures:
        json.dump({"source": source, "power_mw": total * 1e3, "scale": SCALE, "drops_pct": dict(results),
                   "worst_points": worst_points,
                   "sram": {"macros": sram_count, "power_mw": sram_total * 1e3, "share_pct": 100 * sram_total / total,
                            "floor_mw_per_access": SRAM_ACCESS_W * 1e3, "access_basis": basis,
                            "table": [{"macro": name, "level": level, "copies": count, "access_rate": rate,
                                       "floor_mw": floor * 1e3, "liberty_mw": table * 1e3, "used_mw": used * 1e3}
                                      for (level, name), (rate, floor, table, used, count) in sorted(srams.items())]}},
                  figures, indent=1)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
