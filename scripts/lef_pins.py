#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "PROPERTY",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
PORT_STATEMENTS = {"LAYER", "RECT", "POLYGON", "CLASS", "WIDTH"}
TOLERANCE = 0.0005
BLOCK_WORDS = {"END", "PORT", "OBS", "PIN", "MACRO", "UNITS", "PROPERTYDEFINITIONS", "SITE", "LAYER"}


class LefError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(
        description="Check the pins of the cluster's LEF abstract against the port table of the "
        "interface document and the floorplan's pin rules. The check passes only when every "
        "rule holds: (a) the signal pins stand in the order of the port table, (b) each signal "
        "pin touches the die edge that the floorplan gives it and no other, and (c) each signal "
        "pin is drawn only on its layers and each supply pin only on the supply layers.",
        epilog="Port order. The table's rows are taken from top to bottom. The rows whose port "
        "names carry the index {p} form one block, which is repeated for each partition in turn: "
        "every port of partition 0, then every port of partition 1, and so on. A cell naming "
        "several ports lists them in its order. A port wider than one bit is expanded bit by bit "
        "in rising bit index, name[0] first (see --bit-order). Supply pins are not in the table; "
        "they are left out of the order and checked for their layers only. "
        "Edges. Fill and write-back pins of the partitions in --north stand on the north edge, "
        "those of every other partition on the south edge; every other signal pin stands on the "
        "west edge. A pin stands on an edge when one of its shapes touches that edge of the "
        "macro's SIZE box.")
    parser.add_argument("--lef", required=True, help="LEF abstract of the cluster")
    parser.add_argument("--ports", required=True,
                        help="interface document (reStructuredText) that holds the port table")
    parser.add_argument("--section", default="Cluster ports",
                        help="title of the section whose first list-table is the port table "
                        "(default: %(default)s)")
    parser.add_argument("--macro", help="macro to check (default: the only MACRO in the LEF)")
    parser.add_argument("--bit-order", choices=("ascending", "descending"), default="ascending",
                        help="order of a bus's bits in the LEF: ascending puts name[0] first "
                        "(default: %(default)s)")
    parser.add_argument("--north", default="0-3",
                        help="partitions whose fill and write-back pins stand on the north edge, "
                        "as a list of indices and ranges (default: %(default)s)")
    parser.add_argument("--bus-layers", default="M5",
                        help="layers of the fill and write-back pins (default: %(default)s)")
    parser.add_argument("--west-layers", default="M4,M6",
                        help="layers of the west-edge signal pins (default: %(default)s)")
    parser.add_argument("--supply-layers", default="M8,M9",
                        help="layers of the supply pins (default: %(default)s)")
    parser.add_argument("--show", type=int, default=5,
                        help="offenders listed for each failing rule (default: %(default)s)")
    return parser.parse_args()


def index_list(text):
    indices = set()
    for part in text.split(","):
        first, _, last = part.strip().partition("-")
        indices.update(range(int(first), int(last or first) + 1))
    return indices


# PORT TABLE
def table_rows(lines):
    rows = []
    row_indent = None
    for line in lines:
        row_start = re.match(r"^(\s*)\* - ?(.*)$", line)
        cell_start = re.match(r"^(\s*)- ?(.*)$", line)
        if row_start:
            row_indent = len(row_start.group(1))
            rows.append([row_start.group(2).strip()])
        elif cell_start and rows and len(cell_start.group(1)) == row_indent + 2:
            rows[-1].append(cell_start.group(2).strip())
        elif line.strip() and rows:
            rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
    return rows


def read_port_table(path, title):
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = None
    for number in range(len(lines) - 1):
        if lines[number].strip() == title and re.fullmatch(r"[-=~^]{3,}", lines[number + 1].strip()):
            start = number + 2
            level = lines[number + 1].strip()[0]
            break
    if start is None:
        raise LefError(f"no section '{title}' in {path}")
    end = len(lines)
    for number in range(start, len(lines) - 1):
        underline = lines[number + 1].strip()
        if lines[number].strip() and underline and set(underline) == {level} and len(underline) >= 3:
            end = number
            break
    body = lines[start:end]

    index_range = None
    for line in body:
        match = re.search(r"index p runs from (\d+) to (\d+)", line)
        if match:
            index_range = range(int(match.group(1)), int(match.group(2)) + 1)
    table_start = next((n for n, line in enumerate(body) if line.strip().startswith(".. list-table::")), None)
    if table_start is None:
        raise LefError(f"no list-table in section '{title}'")
    table_lines = []
    for line in body[table_start + 1:]:
        if line.strip() and not line.startswith(" "):
            break
        table_lines.append(line)
    options = [line for line in table_lines if re.match(r"^\s+:[\w-]+:", line)]
    headers = 1
    for option in options:
        match = re.match(r"^\s+:header-rows:\s*(\d+)", option)
        if match:
            headers = int(match.group(1))
    rows = table_rows([line for line in table_lines if line not in options])
    if len(rows) <= headers:
        raise LefError(f"the port table of section '{title}' has no rows")
    heading = [cell.lower() for cell in rows[0]]
    for column in ("port", "width"):
        if column not in heading:
            raise LefError(f"the port table has no column '{column}'")
    port_column = heading.index("port")
    width_column = heading.index("width")

    entries = []
    for row in rows[headers:]:
        if len(row) != len(heading):
            raise LefError(f"port table row with {len(row)} cells, not {len(heading)}: {row[0]}")
        names = re.findall(r"``([^`]+)``", row[port_column])
        if not names:
            raise LefError(f"port table row without a port name: {row[port_column]}")
        width_text = row[width_column]
        each = re.fullmatch(r"(\d+) each", width_text)
        if each:
            widths = [int(each.group(1))] * len(names)
        else:
            widths = [int(value) for value in re.findall(r"\d+", width_text)]
        if len(widths) != len(names) or not re.fullmatch(r"[\d, ]+( each)?", width_text):
            raise LefError(f"cannot read the width '{width_text}' of {', '.join(names)}")
        entries += list(zip(names, widths))
    return entries, index_range


def expected_order(entries, index_range, bit_order):
    def bits(name, width):
        if width == 1:
            return [name]
        order = range(width) if bit_order == "ascending" else range(width - 1, -1, -1)
        return [f"{name}[{bit}]" for bit in order]

    pins = []
    position = 0
    while position < len(entries):
        name, width = entries[position]
        if "{p}" not in name:
            pins += bits(name, width)
            position += 1
            continue
        if index_range is None:
            raise LefError("the port table uses {p}, but its section gives no range of p")
        block_end = position
        while block_end < len(entries) and "{p}" in entries[block_end][0]:
            block_end += 1
        for index in index_range:
            for block_name, block_width in entries[position:block_end]:
                pins += bits(block_name.replace("{p}", str(index)), block_width)
        position = block_end
    return pins


# LEF
def lef_statements(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    pending = []
    for line in lines:
        words = re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0])
        if not words:
            continue
        if not pending and ";" not in words and words[0] in BLOCK_WORDS:
            yield words
            continue
        for word in words:
            if word == ";":
                yield pending
                pending = []
            else:
                pending.append(word)
    if pending:
        raise LefError(f"unterminated statement at the end of {path}: {' '.join(pending[:6])}")


def shape_numbers(words, pin_name):
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    try:
        numbers = [float(value) for value in values]
    except ValueError:
        raise LefError(f"cannot read '{' '.join(words)}' in pin {pin_name}") from None
    if len(numbers) % 2:
        raise LefError(f"odd count of coordinates in '{' '.join(words)}' in pin {pin_name}")
    return numbers


def read_lef(path, macro_name):
    macros = {}
    macro = None
    pin = None
    in_port = False
    in_obs = False
    stream = lef_statements(path)
    for words in stream:
        key = words[0]
        if macro is None:
            if key == "MACRO":
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": []}
            continue
        if in_obs:
            if words == ["END"]:
                in_obs = False
            continue
        if pin is None:
            if key == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "OBS":
                in_obs = True
            elif key == "END" and words[1:] == [macro["name"]]:
                macros[macro["name"]] = macro
                macro = None
            continue
        if in_port:
            if words == ["END"]:
                in_port = False
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                numbers = shape_numbers(words, pin["name"])
                xs, ys = numbers[0::2], numbers[1::2]
                if layer is None or (key == "RECT" and len(numbers) != 4) or len(numbers) < 4:
                    raise LefError(f"cannot read '{' '.join(words)}' in pin {pin['name']}")
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif key not in PORT_STATEMENTS:
                raise LefError(f"unknown statement '{' '.join(words)}' in pin {pin['name']}")
            continue
        if key == "PORT":
            in_port = True
            layer = None
        elif key == "END" and words[1:] == [pin["name"]]:
            macro["pins"].append(pin)
            pin = None
        elif key == "USE":
            pin["use"] = words[1]
        elif key == "DIRECTION":
            pin["direction"] = words[1]
        elif key not in PIN_STATEMENTS and not key.startswith("ANTENNA"):
            raise LefError(f"unknown statement '{' '.join(words)}' in pin {pin['name']}")
    if macro is not None or pin is not None:
        raise LefError(f"{path} ends inside a MACRO or PIN")
    if not macros:
        raise LefError(f"no MACRO in {path}")
    if macro_name is None:
        if len(macros) != 1:
            raise LefError(f"{path} holds {len(macros)} macros; name one with --macro")
        macro_name = next(iter(macros))
    if macro_name not in macros:
        raise LefError(f"no MACRO {macro_name} in {path}")
    found = macros[macro_name]
    if found["size"] is None:
        raise LefError(f"MACRO {macro_name} has no SIZE")
    return found


def edges_of(pin, macro):
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    edges = set()
    for _, x0, y0, x1, y1 in pin["shapes"]:
        x0, x1, y0, y1 = x0 + origin_x, x1 + origin_x, y0 + origin_y, y1 + origin_y
        if x0 <= TOLERANCE:
            edges.add("west")
        if x1 >= width - TOLERANCE:
            edges.add("east")
        if y0 <= TOLERANCE:
            edges.add("south")
        if y1 >= height - TOLERANCE:
            edges.add("north")
    return edges


# RULES
def check(args):
    entries, index_range = read_port_table(args.ports, args.section)
    expected = expected_order(entries, index_range, args.bit_order)
    macro = read_lef(args.lef, args.macro)
    north = index_list(args.north)
    bus_layers = set(args.bus_layers.split(","))
    west_layers = set(args.west_layers.split(","))
    supply_layers = set(args.supply_layers.split(","))

    signal = [pin for pin in macro["pins"] if pin["use"] not in SUPPLY_USES]
    supply = [pin for pin in macro["pins"] if pin["use"] in SUPPLY_USES]
    failures = {"order": [], "edge": [], "layer": []}

    # ORDER
    names = [pin["name"] for pin in signal]
    seen = set()
    duplicates = []
    for name in names:
        if name in seen:
            duplicates.append(name)
        seen.add(name)
    for name in duplicates:
        failures["order"].append(f"{name}: more than one PIN")
    known = set(expected)
    extra = [name for name in names if name not in known]
    missing = [name for name in expected if name not in set(names)]
    for name in extra:
        failures["order"].append(f"{name}: pin not in the port table")
    for name in missing:
        failures["order"].append(f"{name}: port without a pin")
    listed = [name for name in names if name in known]
    wanted = [name for name in expected if name in set(listed)]
    for position, (found, want) in enumerate(zip(listed, wanted)):
        if found != want:
            failures["order"].append(f"pin {position + 1} is {found}, the table has {want} there")

    # EDGES AND LAYERS
    by_edge = {}
    by_layer = {}
    for pin in signal:
        name = pin["name"]
        bus = re.match(r"^(fill|wb)(\d+)_", name)
        if bus:
            edge = "north" if int(bus.group(2)) in north else "south"
            layers = bus_layers
        else:
            edge = "west"
            layers = west_layers
        touched = edges_of(pin, macro)
        key = "/".join(sorted(touched)) or "inside"
        by_edge[key] = by_edge.get(key, 0) + 1
        if not pin["shapes"]:
            failures["edge"].append(f"{name}: no shape")
        elif touched != {edge}:
            failures["edge"].append(f"{name}: on {key}, the floorplan gives {edge}")
        drawn = {shape[0] for shape in pin["shapes"]}
        for layer in drawn:
            by_layer[layer] = by_layer.get(layer, 0) + 1
        if drawn and not drawn <= layers:
            failures["layer"].append(f"{name}: on {','.join(sorted(drawn))}, the floorplan gives "
                                     f"{','.join(sorted(layers))}")
    supply_by_layer = {}
    for pin in supply:
        drawn = {shape[0] for shape in pin["shapes"]}
        for layer in drawn:
            supply_by_layer[layer] = supply_by_layer.get(layer, 0) + 1
        if not drawn:
            failures["layer"].append(f"{pin['name']}: supply pin without a shape")
        elif not drawn <= supply_layers:
            stray = [shape for shape in pin["shapes"] if shape[0] not in supply_layers]
            shapes = ", ".join(f"{layer} {sum(1 for shape in stray if shape[0] == layer)}"
                               for layer in sorted(drawn - supply_layers))
            first = stray[0]
            failures["layer"].append(f"{pin['name']}: supply shapes on {shapes}, the first at "
                                     f"({first[1]:g} {first[2]:g}) to ({first[3]:g} {first[4]:g}); "
                                     f"supply only on {','.join(sorted(supply_layers))}")

    # SUMMARY
    def counts(table):
        return ", ".join(f"{key} {table[key]}" for key in sorted(table)) or "none"

    print(f"LEF {args.lef}, macro {macro['name']}, {macro['size'][0]:g} x {macro['size'][1]:g} um")
    print(f"port table: {len(entries)} entries, {len(expected)} pins, bits {args.bit_order}")
    print(f"pins checked: {len(signal)} signal, {len(supply)} supply")
    print(f"signal pins by edge: {counts(by_edge)}")
    print(f"signal pins by layer: {counts(by_layer)}")
    print(f"supply pins by layer: {counts(supply_by_layer)}")
    for rule in ("order", "edge", "layer"):
        offenders = failures[rule]
        if not offenders:
            print(f"{rule}: PASS")
            continue
        print(f"{rule}: FAIL, {len(offenders)} offenders")
        for line in offenders[:args.show]:
            print(f"  {line}")
    if not signal:
        print("no signal pin in the LEF")
        return False
    return not any(failures.values())


def main():
    args = parse_args()
    try:
        passed = check(args)
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"error: {error}")
        passed = False
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
