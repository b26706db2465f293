#!/usr/bin/env python3
import argparse
import re
import sys

ROUTING_KEYWORDS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
WIRING_TYPE = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def read_net_list(path):
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.strip()
            if name:
                names.append(name)
    if not names:
        raise DefError(f"{path} lists no nets")
    if len(set(names)) != len(names):
        raise DefError(f"{path} lists a net twice")
    return names


def net_statements(lines, path):
    """Yield (name, first, last) for each statement of the NETS section, line indices inclusive."""
    start = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    if start is None:
        raise DefError(f"{path} has no NETS section")
    index = start + 1
    while True:
        if index >= len(lines):
            raise DefError(f"{path} ends inside its NETS section")
        line = lines[index]
        if line.startswith("END NETS"):
            return
        if not line.startswith("    - "):
            raise DefError(f"{path}:{index + 1}: expected a net statement")
        name = line.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= len(lines) or lines[index].startswith("END NETS"):
                raise DefError(f"{path}: net {name} has no end")
        yield name, first, index
        index += 1


def split_statement(lines, first, last, name, path):
    """Split a net statement into the lines before its wiring and the wiring lines."""
    body = lines[first:last + 1]
    wiring_start = None
    for offset, line in enumerate(body):
        text = line.strip()
        if text.startswith(ROUTING_KEYWORDS):
            wiring_start = offset
            break
        if WIRING_TYPE.search(text):
            raise DefError(f"{path}:{first + offset + 1}: wiring of {name} does not start a line")
    if wiring_start is None:
        head = [line.rstrip() for line in body]
        head[-1] = head[-1][:-1].rstrip()
        return head, []
    for offset, line in enumerate(body[wiring_start + 1:], wiring_start + 1):
        if not line.strip().startswith("NEW "):
            raise DefError(f"{path}:{first + offset + 1}: unexpected text in the wiring of {name}")
    return [line.rstrip() for line in body[:wiring_start]], body[wiring_start:]


def held_view(lines, listed, path):
    """Every line of the file, with the listed nets' wiring taken out; also returns the nets."""
    view = []
    nets = {}
    position = 0
    for name, first, last in net_statements(lines, path):
        if name in nets:
            raise DefError(f"{path}: net {name} is defined twice")
        view.extend(lines[position:first])
        head, wiring = split_statement(lines, first, last, name, path)
        if name in listed:
            view.extend(head[:-1] + [head[-1] + " ;"])
        else:
            view.extend(lines[first:last + 1])
        nets[name] = (head, wiring)
        position = last + 1
    view.extend(lines[position:])
    return view, nets


# WIRING FIGURES
VIA_LAYERS = re.compile(r"LAYERS (\S+) \S+ (\S+)")
RECT_LAYER = re.compile(r"RECT (\S+) \(")


def via_layers(lines):
    """Metal layers of the vias defined in the DEF, and of the kit's VIAnm vias."""
    layers = {}
    inside = False
    for line in lines:
        if re.match(r"VIAS \d+ ;", line):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside and line.strip().startswith("- "):
            name = line.split()[1]
            match = VIA_LAYERS.search(line)
            if match:
                layers[name] = [match.group(1), match.group(2)]
            else:
                layers[name] = sorted({m for m in RECT_LAYER.findall(line) if m.startswith("M")})
    return layers


def via_metals(name, defined):
    if name in defined:
        return defined[name]
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if not match:
        raise DefError(f"via {name} is neither in the DEF nor one of the kit's")
    return [f"M{match.group(1)}", f"M{match.group(2)}"]


def wiring_figures(wiring, defined_vias, name):
    """Layers, length in DEF units and via count of one net's wiring."""
    layers = set()
    length = 0
    vias = 0
    text = " ".join(line.strip() for line in wiring)
    for path in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |NEW ", text):
        tokens = path.replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        layers.add(layer)
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                point = tokens[index + 1:close]
                if len(point) < 2:
                    raise DefError(f"net {name}: short point in its wiring")
                x = previous[0] if point[0] == "*" else int(point[0])
                y = previous[1] if point[1] == "*" else int(point[1])
                if previous is not None:
                    length += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                index = close + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            else:
                vias += 1
                layers.update(via_metals(token, defined_vias))
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    index += 1
    return layers, length, vias


def layer_level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise DefError(f"layer {layer} is not a metal layer")
    return int(match.group(1))


# CHECK
def compare(patched_path, output_path, listed, top_layer, report_path, router_summary):
    patched_lines = read_lines(patched_path)
    output_lines = read_lines(output_path)
    wanted = set(listed)
    patched_view, patched_nets = held_view(patched_lines, wanted, patched_path)
    output_view, output_nets = held_view(output_lines, wanted, output_path)
    missing = [name for name in listed if name not in patched_nets or name not in output_nets]
    if missing:
        raise DefError(f"ECO nets missing from a DEF: {' '.join(missing)}")

    faults = []
    changed_nets = [name for name in patched_nets if name not in wanted and name in output_nets
                    and patched_nets[name] != output_nets[name]]
    changed_nets += [name for name in patched_nets if name not in output_nets]
    changed_nets += [name for name in output_nets if name not in patched_nets]
    if changed_nets:
        shown = " ".join(changed_nets[:10])
        faults.append(f"{len(changed_nets)} held nets differ from the patched DEF: {shown}")
    if patched_view != output_view:
        line = next((i for i, (a, b) in enumerate(zip(patched_view, output_view)) if a != b),
                    min(len(patched_view), len(output_view)))
        faults.append(f"the DEFs differ outside the ECO nets' wiring, first at held line {line + 1}")

    defined_vias = via_layers(output_lines)
    rows = []
    highest = 0
    for name in listed:
        wiring = output_nets[name][1]
        if not wiring:
            faults.append(f"ECO net {name} has no wiring")
            continue
        layers, length, vias = wiring_figures(wiring, defined_vias, name)
        metals = sorted(layers, key=layer_level)
        highest = max(highest, layer_level(metals[-1]))
        rows.append((name, "-".join([metals[0], metals[-1]]) if len(metals) > 1 else metals[0],
                     length / 1000.0, vias))
    if highest > layer_level(top_layer):
        faults.append(f"ECO wiring reaches M{highest}, above {top_layer}")

    held = sum(1 for name in patched_nets if name not in wanted)
    with open(report_path, "w") as report:
        if router_summary:
            with open(router_summary) as summary:
                report.write(summary.read())
        report.write(f"eco_nets {len(listed)}\n")
        report.write(f"highest_layer M{highest}\n")
        report.write(f"held_nets {held}\n")
        report.write(f"held_nets_changed {len(changed_nets)}\n")
        report.write("\n")
        report.write(f"{'net':40} {'layers':8} {'length_um':>10} {'vias':>5}\n")
        total_length = 0.0
        total_vias = 0
        for name, layers, length, vias in rows:
            report.write(f"{name:40} {layers:8} {length:10.3f} {vias:5d}\n")
            total_length += length
            total_vias += vias
        report.write(f"{'total':40} {'':8} {total_length:10.3f} {total_vias:5d}\n")
        for fault in faults:
            report.write(f"FAULT {fault}\n")
    return faults


# SPLICE
def splice(patched_path, scratch_path, listed, output_path):
    patched_lines = read_lines(patched_path)
    scratch_lines = read_lines(scratch_path)
    wiring = {}
    for name, first, last in net_statements(scratch_lines, scratch_path):
        if name in listed:
            wiring[name] = split_statement(scratch_lines, first, last, name, scratch_path)[1]
    missing = [name for name in listed if not wiring.get(name)]
    if missing:
        raise DefError(f"the routed DEF has no wiring for {' '.join(missing)}")

    output = []
    position = 0
    for name, first, last in net_statements(patched_lines, patched_path):
        if name not in listed:
            continue
        output.extend(patched_lines[position:first])
        head = split_statement(patched_lines, first, last, name, patched_path)[0]
        output.extend(head)
        output.extend(wiring[name])
        position = last + 1
    output.extend(patched_lines[position:])
    with open(output_path, "w") as handle:
        handle.write("\n".join(output))


def main():
    parser = argparse.ArgumentParser(
        description="Splice the routed ECO nets into the patched DEF and hold every other line.")
    parser.add_argument("action", choices=["splice", "check"])
    parser.add_argument("--patched", required=True, help="DEF with the ECO's connections, unrouted")
    parser.add_argument("--nets", required=True, help="file of the ECO nets, one a line")
    parser.add_argument("--routed", help="DEF written by the routing session (splice)")
    parser.add_argument("--output", required=True, help="spliced DEF (written by splice)")
    parser.add_argument("--top-layer", required=True, help="highest layer allowed to the ECO")
    parser.add_argument("--report", required=True)
    parser.add_argument("--router-summary", help="figures of the routing session")
    args = parser.parse_args()

    try:
        listed = read_net_list(args.nets)
        wanted = set(listed)
        if args.action == "splice":
            if not args.routed:
                raise DefError("splice needs --routed")
            splice(args.patched, args.routed, wanted, args.output)
        faults = compare(args.patched, args.output, listed, args.top_layer, args.report,
                         args.router_summary)
    except (DefError, OSError, ValueError) as error:
        print(f"def_splice: {error}", file=sys.stderr)
        return 1
    with open(args.report) as report:
        sys.stdout.write(report.read())
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
