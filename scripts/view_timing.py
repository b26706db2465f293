#!/usr/bin/env python3
import argparse
import bisect
import gzip
import os
import re
import sys
import textwrap

GROUPS = [
    ("fill in", r"^fill\d+_(valid|data|row|operand|beat)(\[\d+\])?$", "input"),
    ("fill ready out", r"^fill\d+_ready$", "output"),
    ("write-back out", r"^wb\d+_(valid|data|row|operand|beat)(\[\d+\])?$", "output"),
    ("write-back ready in", r"^wb\d+_ready$", "input"),
    ("command in", r"^cmd_(valid|data)(\[\d+\])?$", "input"),
    ("command ready out", r"^cmd_ready$", "output"),
    ("status out", r"^sts_(valid|data)(\[\d+\])?$", "output"),
    ("status ready in", r"^sts_ready$", "input"),
    ("ring in", r"^ring_in_(valid|data)(\[\d+\])?$", "input"),
    ("ring out", r"^ring_out_(valid|data)(\[\d+\])?$", "output"),
]
SETUP = {"setup_rising": "rise", "setup_falling": "fall"}
HOLD = {"hold_rising": "rise", "hold_falling": "fall"}
EDGE = {"rising_edge": "rise", "falling_edge": "fall"}
TIME_SCALE = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
CAP_SCALE = {"ff": 1.0, "pf": 1000.0}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\r?\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_args():
    parser = argparse.ArgumentParser(
        description="Worst setup, hold and clock-to-output figures of each port group of the "
        "cluster, read from its Liberty views, printed and written as a reStructuredText table.",
        epilog="Every arc is evaluated at the operating point of the constraints that the views "
        "leave out: each input is driven by the SDC's driving cell with an ideal input edge, "
        "which gives the data and clock transitions at the pin's own capacitance, and each output "
        "carries the SDC's load. Setup and hold are the largest requirements over the group's "
        "pins, rise and fall; a negative setup lets data arrive after the clock edge at the port. "
        "Clock to output is the largest late delay and the smallest early delay; early delays "
        "stand in the timing groups with an sdf_cond. Arcs of other kinds (from the resets, clock "
        "checks) are counted but not tabled.")
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE",
                        help="cluster Liberty at a corner, once a corner, in the table's order")
    parser.add_argument("--driver-lib", action="append", required=True, metavar="CORNER=FILE",
                        help="cell Liberty that holds the driving cell at that corner (.gz read)")
    parser.add_argument("--sdc", required=True,
                        help="constraints that name the driving cell (set_driving_cell -lib_cell) "
                        "and the output load (set_load)")
    parser.add_argument("--out", required=True, help="reStructuredText table fragment to write")
    return parser.parse_args()


def corner_files(pairs, option):
    files = {}
    for pair in pairs:
        corner, sep, path = pair.partition("=")
        if not sep or not corner or not path:
            raise LibertyError(f"{option} takes CORNER=FILE, not '{pair}'")
        files[corner] = path
    return files


# LIBERTY
def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text)
              if not token.startswith(("/*", "//", "\\"))]
    root = Group("file", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise LibertyError(f"unbalanced '}}' in {path}")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else None
        if following == ":":
            stack[-1].attrs[token] = unquote(tokens[position + 2])
            position += 3
        elif following == "(":
            end = tokens.index(")", position + 2)
            args = [unquote(item) for item in tokens[position + 2:end] if item != ","]
            if end + 1 < count and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attrs.setdefault(token, []).append(args)
                position = end + 1
        else:
            raise LibertyError(f"cannot read '{' '.join(tokens[position:position + 4])}' in {path}")
    if len(stack) != 1:
        raise LibertyError(f"{path} ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def unquote(token):
    return token[1:-1] if token.startswith('"') and token.endswith('"') else token


def units(library, path):
    time_unit = library.attrs.get("time_unit", "1ns")
    cap_unit = library.attrs.get("capacitive_load_unit", [["1", "pf"]])[-1]
    if time_unit not in TIME_SCALE or cap_unit[1].lower() not in CAP_SCALE:
        raise LibertyError(f"units {time_unit} and {cap_unit} of {path} are not known here")
    return TIME_SCALE[time_unit], float(cap_unit[0]) * CAP_SCALE[cap_unit[1].lower()]


def templates(library):
    found = {"scalar": ([], {})}
    for group in library.children("lu_table_template"):
        variables = [group.attrs[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in group.attrs]
        indices = {key: value for key, value in group.attrs.items() if key.startswith("index_")}
        found[group.args[0]] = (variables, indices)
    return found


def numbers(args):
    return [float(value) for item in args for value in item.replace("\\", "").split(",") if value.strip()]


def lookup(table, templates_of, point, scale):
    """Value of a table at a point, in ps, linear between and beyond its indices."""
    name = table.args[0] if table.args else "scalar"
    if name not in templates_of:
        raise LibertyError(f"table template {name} is not defined")
    variables, template_indices = templates_of[name]
    if "values" not in table.attrs:
        raise LibertyError(f"table {table.kind}({name}) has no values")
    values = numbers(table.attrs["values"][-1])
    if not variables:
        return values[0] * scale
    axes = []
    for number, variable in enumerate(variables, 1):
        index = table.attrs.get(f"index_{number}", template_indices.get(f"index_{number}"))
        if index is None:
            raise LibertyError(f"table {table.kind}({name}) has no index_{number}")
        if variable not in point:
            raise LibertyError(f"no operating point for the table variable {variable}")
        axes.append((numbers(index[-1]), point[variable]))
    if len(axes) == 1:
        return interpolate(axes[0][0], values, axes[0][1]) * scale
    if len(axes) == 2:
        rows, columns = axes[0][0], axes[1][0]
        if len(values) != len(rows) * len(columns):
            raise LibertyError(f"table {table.kind} has {len(values)} values for {len(rows)} x {len(columns)}")
        along = [interpolate(columns, values[row * len(columns):(row + 1) * len(columns)], axes[1][1])
                 for row in range(len(rows))]
        return interpolate(rows, along, axes[0][1]) * scale
    raise LibertyError(f"table {table.kind} with {len(axes)} variables is not read here")


def interpolate(index, values, x):
    if len(index) != len(values):
        raise LibertyError(f"{len(values)} values for an index of {len(index)}")
    if len(index) == 1:
        return values[0]
    segment = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# DRIVER
def read_sdc(path):
    with open(path) as handle:
        text = handle.read()
    driver = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)", text)
    load = re.search(r"set_load\s+([\d.]+)\s+\[all_outputs\]", text)
    if not driver or not load:
        raise LibertyError(f"{path} names no driving cell with its pin, or no load on all outputs")
    return driver.group(1), driver.group(2), float(load.group(1))


class Driver:
    def __init__(self, path, cell_name, pin_name):
        library = read_liberty(path)
        self.time, self.cap = units(library, path)
        self.templates = templates(library)
        cells = [cell for cell in library.children("cell") if cell.args[0] == cell_name]
        if not cells:
            raise LibertyError(f"no cell {cell_name} in {path}")
        pins = [pin for pin in cells[0].children("pin") if pin.args[0] == pin_name]
        arcs = [arc for pin in pins for arc in pin.children("timing")]
        if len(arcs) != 1:
            raise LibertyError(f"{cell_name}/{pin_name} in {path} has {len(arcs)} arcs, not one")
        self.arc = arcs[0]
        self.name = f"{cell_name}/{pin_name}"

    def slew(self, edge, load):
        tables = self.arc.children(f"{edge}_transition")
        if not tables:
            raise LibertyError(f"{self.name} has no {edge}_transition")
        point = {"input_net_transition": 0.0, "total_output_net_capacitance": load / self.cap}
        return lookup(tables[0], self.templates, point, self.time)


# CLUSTER VIEW
def view_pins(library, path):
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path} holds {len(cells)} cells, not one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            if group.children("timing"):
                raise LibertyError(f"bus {group.args[0]} in {path} has timing of its own")
            pins += group.children("pin")
    return pins


def capacitance(pin, edge, cap_scale):
    value = pin.attrs.get(f"{edge}_capacitance", pin.attrs.get("capacitance"))
    if value is None:
        raise LibertyError(f"pin {pin.args[0]} has no capacitance")
    return float(value) * cap_scale


def corner_figures(path, driver, load):
    library = read_liberty(path)
    time_scale, cap_scale = units(library, path)
    templates_of = templates(library)
    pins = {pin.args[0]: pin for pin in view_pins(library, path)}
    clocks = {name for name, pin in pins.items() if pin.attrs.get("clock") == "true"}
    clock_slew = {}
    for name in clocks:
        clock_slew[name] = {edge: driver.slew(edge, capacitance(pins[name], edge, cap_scale))
                            for edge in ("rise", "fall")}

    figures = {}
    others = {}
    for name, pin in pins.items():
        direction = pin.attrs.get("direction")
        data_slew = {edge: driver.slew(edge, capacitance(pin, edge, cap_scale)) for edge in ("rise", "fall")}
        found = {"setup": [], "hold": [], "late": [], "early": [], "clocks": set()}
        for arc in pin.children("timing"):
            kind = arc.attrs.get("timing_type", "combinational")
            related = arc.attrs.get("related_pin")
            if related in clock_slew and (kind in SETUP or kind in HOLD):
                clock_edge = SETUP.get(kind) or HOLD.get(kind)
                figure = "setup" if kind in SETUP else "hold"
                for edge in ("rise", "fall"):
                    for table in arc.children(f"{edge}_constraint"):
                        point = {"related_pin_transition": clock_slew[related][clock_edge] / time_scale,
                                 "constrained_pin_transition": data_slew[edge] / time_scale}
                        found[figure].append(lookup(table, templates_of, point, time_scale))
                found["clocks"].add(related)
            elif related in clock_slew and kind in EDGE and direction == "output":
                clock_edge = EDGE[kind]
                figure = "early" if "sdf_cond" in arc.attrs else "late"
                for edge in ("rise", "fall"):
                    for table in arc.children(f"cell_{edge}"):
                        point = {"input_net_transition": clock_slew[related][clock_edge] / time_scale,
                                 "total_output_net_capacitance": load / cap_scale}
                        found[figure].append(lookup(table, templates_of, point, time_scale))
                found["clocks"].add(related)
            else:
                key = f"{kind} from {related}" if related else kind
                others[key] = others.get(key, 0) + 1
        if not found["early"]:
            found["early"] = list(found["late"])
        figures[name] = (direction, found)
    return figures, others, clock_slew


# PORT GROUPS
def bit_ranges(names):
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    parts = []
    for base, bits in buses.items():
        if bits == [None]:
            parts.append(base)
            continue
        bits = sorted(bit for bit in bits if bit is not None)
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if bit is not None:
                start = previous = bit
    return ", ".join(parts)


def summarize(figures, corner):
    rows = []
    problems = []
    for title, pattern, direction in GROUPS:
        members = sorted(name for name in figures if re.match(pattern, name))
        if not members:
            problems.append(f"{corner}: no pin of the group {title}")
            rows.append(None)
            continue
        wrong = [name for name in members if figures[name][0] != direction]
        if wrong:
            problems.append(f"{corner}: {title} holds pins of another direction: {bit_ranges(wrong)}")
        row = {"pins": len(members), "timed": 0, "clocks": set(), "unarced": []}
        for figure in ("setup", "hold", "late", "early"):
            row[figure] = None
        for name in members:
            found = figures[name][1]
            needed = ("setup", "hold") if direction == "input" else ("late",)
            if all(found[figure] for figure in needed):
                row["timed"] += 1
            else:
                row["unarced"].append(name)
            row["clocks"] |= found["clocks"]
            for figure, choose in (("setup", max), ("hold", max), ("late", max), ("early", min)):
                if found[figure]:
                    value = choose(found[figure])
                    if row[figure] is None or choose(value, row[figure][0]) == value:
                        row[figure] = (value, name)
        if not row["timed"]:
            problems.append(f"{corner}: {title} has no {('setup and hold' if direction == 'input' else 'clock-to-output')} arc")
        rows.append(row)
    return rows, problems


def cell(row, figure):
    return "" if row is None or row[figure] is None else f"{row[figure][0]:.1f}"


def main():
    args = parse_args()
    try:
        libs = corner_files(args.lib, "--lib")
        driver_libs = corner_files(args.driver_lib, "--driver-lib")
        driver_cell, driver_pin, load = read_sdc(args.sdc)
        missing = [corner for corner in libs if corner not in driver_libs]
        if missing:
            raise LibertyError(f"no --driver-lib for {', '.join(missing)}")
        results = {}
        problems = []
        for corner, path in libs.items():
            driver = Driver(driver_libs[corner], driver_cell, driver_pin)
            figures, others, clock_slew = corner_figures(path, driver, load)
            rows, corner_problems = summarize(figures, corner)
            problems += corner_problems
            results[corner] = rows
            slews = ", ".join(f"{name} {edges['rise']:.1f}/{edges['fall']:.1f}" for name, edges in sorted(clock_slew.items()))
            print(f"{corner}: {path}, {len(figures)} pins, driver {driver.name} at an ideal edge, "
                  f"clock transition rise/fall {slews} ps, load {load:g} fF")
            for title_row, row in zip(GROUPS, rows):
                if row is None:
                    continue
                title = title_row[0]
                parts = [f"{figure} {row[figure][0]:.1f} ps ({row[figure][1]})"
                         for figure in ("setup", "hold", "late", "early") if row[figure]]
                print(f"  {title}: {row['timed']} of {row['pins']} pins timed on "
                      f"{','.join(sorted(row['clocks'])) or 'no clock'}; " + "; ".join(parts))
                if row["unarced"]:
                    print(f"    without arcs: {bit_ranges(row['unarced'])}")
            grouped = {name for name in figures for _, pattern, _ in GROUPS if re.match(pattern, name)}
            print(f"  pins in no group: {bit_ranges(sorted(set(figures) - grouped)) or 'none'}")
            print("  arcs not tabled: " + ", ".join(f"{key} {value}" for key, value in sorted(others.items())))
    except (LibertyError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"error: {error}")
        print("FAIL")
        return 1

    corners = list(libs)
    first = results[corners[0]]
    for corner in corners[1:]:
        for (title, _, _), row, other in zip(GROUPS, first, results[corner]):
            if row and other and (row["timed"], row["pins"]) != (other["timed"], other["pins"]):
                problems.append(f"{title}: {row['timed']} of {row['pins']} pins timed at {corners[0]}, "
                                f"{other['timed']} of {other['pins']} at {corner}")
    note = (f"Figures are in ps at each corner's operating point, with every input driven by "
            f"{driver_cell} from an ideal edge and a {load:g} fF load on every output. Setup and hold "
            "are the largest requirements at the port against the clock edge at the clock port. Clock "
            "to output is the largest late and the smallest early delay.")
    lines = textwrap.wrap(note, 96) + [
        "",
        ".. list-table:: Liberty figures of the cluster's port groups",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - Pins timed",
        "     - Clock",
    ]
    for corner in corners:
        lines += [f"     - {corner} setup", f"     - {corner} hold",
                  f"     - {corner} clock to output, max", f"     - {corner} clock to output, min"]
    for number, (title, _, _) in enumerate(GROUPS):
        row = first[number]
        lines += [f"   * - {title}",
                  f"     - {row['timed'] if row else 0} of {row['pins'] if row else 0}",
                  f"     - {', '.join(sorted(row['clocks'])) if row else ''}".rstrip()]
        for corner in corners:
            corner_row = results[corner][number]
            for figure in ("setup", "hold", "late", "early"):
                lines.append(f"     - {cell(corner_row, figure)}".rstrip())
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"table written to {args.out}")
    for problem in problems:
        print(f"  {problem}")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
