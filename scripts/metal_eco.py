"""Metal-only ECO of release 2.1 on the final 2.0 top: finds the changed registers, maps the new
logic onto existing gates and the nearest spare gates, proves each changed register's input
against the 2.1 synthesis, and writes the patched DEF with the touched nets left unrouted."""

import argparse
import copy
import json
import math
import re
import sys

import eco_netlist as netlists

CONSTANTS = {"scan_en": 0, "test_mode": 0}


# STRUCTURAL SIGNATURES
# Equal signatures mean equal cones; only points whose signature differs between the 2.0 and
# 2.1 synthesis are proved.
def signatures(netlist):
    cache = {}

    def of(net, depth=0):
        while net in netlist.assigns:
            net = netlist.assigns[net]
        if net in cache:
            return cache[net]
        driver = netlist.drivers.get(net)
        if driver is None:
            value = "undriven"
        elif driver[0] == "PORT":
            value = "port:" + net
        elif netlist.is_register(driver[0]):
            value = f"reg:{netlists.register_name(driver[0])}/{driver[1]}"
        else:
            instance, pin = driver
            master = netlist.cells[instance]
            inputs = sorted(f"{input_pin}={of(input_net, depth + 1)}"
                            for input_pin, input_net in netlist.pins[instance].items()
                            if netlist.directions.get(master, {}).get(input_pin) == "INPUT")
            value = str(hash((master, pin, tuple(inputs))))
        cache[net] = value
        return value

    sys.setrecursionlimit(100000)
    return {point: of(net) for point, net in netlists.register_inputs(netlist).items()}


def register_point(netlist, name, pin="D"):
    for instance in netlist.cells:
        if netlists.register_name(instance) == name:
            return instance, netlist.pins[instance][pin]
    raise SystemExit(f"no register {name}")


def support(netlist, net):
    _, leaves = netlist.cone(net)
    names = set()
    for leaf, _ in leaves:
        names.add(netlists.register_name(leaf.rsplit("/", 1)[0]) if leaf != "PORT" else leaf)
    return names


# PRECEDENCE OF THE STEP CODE
# The code's parameter bit is formed by a gate that takes "no framing error" and "a parameter
# error" from the two error registers. 2.1 drops the first term, so that input takes the
# parameter net as well.
def precedence_edit(base, point_net):
    fill = {f"u_cmd_sequencer.fill_error_q[{bit}]" for bit in range(8)}
    param = {f"u_cmd_sequencer.param_error_q[{bit}]" for bit in range(8)}
    gates, _ = base.cone(point_net)
    found = []
    for gate in gates:
        inputs = {pin: net for pin, net in base.pins[gate].items()
                  if base.directions.get(base.cells[gate], {}).get(pin) == "INPUT"}
        fill_pins = [pin for pin, net in inputs.items() if support(base, net) == fill]
        param_pins = [pin for pin, net in inputs.items() if support(base, net) == param]
        if len(fill_pins) == 1 and len(param_pins) == 1:
            found.append((gate, fill_pins[0], inputs[param_pins[0]]))
    if len(found) != 1:
        raise SystemExit(f"precedence gate: {len(found)} candidates {found}")
    gate, pin, net = found[0]
    return [("rewire", gate, pin, net)]


# REVISION FIELD
# The bit's new value is its old value or the CONFIG select of the head's read data. The select
# is a NOR of two nets of a CONFIG bit that reads 1, found by proof against the 2.1 synthesis.
# The bit's output inverter inverts the select, and a NAND of the old gate's output and the
# inverted select drives the register.
def revision_edits(base, reference, functions, target, config_bit, spares):
    instance, d_net = register_point(base, target)
    inverter, _ = base.drivers[d_net]
    if not base.cells[inverter].startswith("INV"):
        raise SystemExit(f"{target}: D is driven by {base.cells[inverter]}, not an inverter")
    old_output = base.pins[inverter]["A"]
    _, config_net = register_point(base, config_bit)
    gates, _ = base.cone(config_net)
    candidates = sorted({base.pins[gate][pin] for gate in gates for pin in base.pins[gate]
                         if base.directions.get(base.cells[gate], {}).get(pin) == "OUTPUT"})
    _, reference_net = register_point(reference, target)
    nor, nand = spares
    for index, first in enumerate(candidates):
        for second in candidates[index + 1:]:
            trial = copy.deepcopy(base)
            edits = [("rewire", nor, "A", first), ("rewire", nor, "B", second),
                     ("rewire", nor, "Y", "eco_revision_select"),
                     ("rewire", inverter, "A", "eco_revision_select"),
                     ("rewire", inverter, "Y", "eco_revision_select_n"),
                     ("rewire", nand, "A", old_output), ("rewire", nand, "B", "eco_revision_select_n"),
                     ("rewire", nand, "Y", d_net)]
            apply(trial, edits)
            if netlists.smt_equal(trial, d_net, reference, reference_net, functions, CONSTANTS) == "equal":
                return edits
    raise SystemExit("revision field: no select found")


def apply(netlist, edits):
    for kind, instance, pin, net in edits:
        if instance not in netlist.cells:
            raise SystemExit(f"no instance {instance}")
        netlist.reconnect(instance, pin, net) if hasattr(netlist, "reconnect") else \
            netlists.reconnect(netlist, instance, pin, net)


# DEF
def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def plain_name(name):
    return name.replace("\\", "")


def read_components(path):
    places = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line)
            if match:
                places[plain_name(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


def nearest_spare(places, kind, near, used):
    best = None
    for name, (master, x, y) in places.items():
        if not re.match(rf"spare_g\d+_{kind}\d$", name) or name in used:
            continue
        distance = sum(abs(x - places[other][1]) + abs(y - places[other][2]) for other in near) / len(near)
        if best is None or distance < best[0]:
            best = (distance, name)
    return best[1], best[0]


def patch_def(source, target, edits, tie_nets):
    """Moves pins between nets and drops the wiring of every touched net."""
    moves = {}
    for _, instance, pin, net in edits:
        moves[(instance, pin)] = net
    touched = set(moves.values()) | set(tie_nets)
    additions = {}
    for (instance, pin), net in moves.items():
        additions.setdefault(net, []).append((instance, pin))
    with open(source) as handle:
        lines = handle.readlines()
    out = []
    index = 0
    in_nets = False
    existing = set()
    removed_from = set()
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            in_nets = True
            nets_header = len(out)
            out.append(line)
            index += 1
            continue
        if in_nets and line.startswith("END NETS"):
            for net in sorted(set(additions) - existing):
                pins = " ".join(f"( {def_name(i)} {p} )" for i, p in additions[net])
                out.append(f"    - {net} {pins} + USE SIGNAL ;\n")
            count = int(out[nets_header].split()[1]) + len(set(additions) - existing)
            out[nets_header] = f"NETS {count} ;\n"
            out.append(line)
            in_nets = False
            index += 1
            continue
        if in_nets and line.startswith("    - "):
            statement = [line]
            while not statement[-1].rstrip().endswith(";"):
                index += 1
                statement.append(lines[index])
            index += 1
            text = "".join(statement)
            name = plain_name(text.split()[1])
            pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            kept = []
            changed = name in touched
            for instance, pin in pins:
                key = (plain_name(instance), pin)
                if key in moves and moves[key] != name:
                    changed = True
                    removed_from.add(name)
                    continue
                kept.append((instance, pin))
            if name in additions:
                existing.add(name)
                changed = True
                for instance, pin in additions[name]:
                    if (def_name(instance), pin) not in kept and (instance, pin) not in kept:
                        kept.append((def_name(instance), pin))
            if not changed:
                out.extend(statement)
                continue
            touched.add(name)
            attributes = re.findall(r"\+ USE \w+", text)
            rows = [kept[i:i + 6] for i in range(0, len(kept), 6)] or [[]]
            body = "\n      ".join(" ".join(f"( {i} {p} )" for i, p in row) for row in rows)
            out.append(f"    - {text.split()[1]} {body} {' '.join(attributes)} ;\n")
            continue
        out.append(line)
        index += 1
    with open(target, "w") as handle:
        handle.writelines(out)
    return sorted(touched)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the start layout")
    parser.add_argument("--start-synth", required=True, help="2.0 synthesis")
    parser.add_argument("--reference", required=True, help="2.1 synthesis")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-nets", required=True)
    parser.add_argument("--out-changes", required=True)
    parser.add_argument("--drop-edit", choices=["precedence", "revision"],
                        help="leave one edit out, for the bad case that the proof must refuse")
    args = parser.parse_args()

    functions = netlists.liberty_text_functions()
    base = netlists.load(args.netlist)
    start = netlists.load(args.start_synth)
    reference = netlists.load(args.reference)

    # CHANGED REGISTERS
    start_signatures = signatures(start)
    reference_signatures = signatures(reference)
    base_points = netlists.register_inputs(base)
    reference_points = netlists.register_inputs(reference)
    changed = []
    for point in sorted(set(start_signatures) & set(reference_signatures)):
        if start_signatures[point] == reference_signatures[point] or point.startswith("port:scan_out"):
            continue
        verdict = netlists.smt_equal(base, base_points[point], reference, reference_points[point],
                                     functions, CONSTANTS)
        print(f"CONE {point}: {verdict}")
        if verdict != "equal":
            changed.append(point)
    print(f"ECO changed registers: {len(changed)}: {' '.join(changed)}")

    # NEW LOGIC
    places = read_components(args.def_file)
    record_points = [point for point in changed if "[24]" in point]
    revision_points = [point for point in changed if point.startswith("u_ring_head.ring_out_data")]
    if not record_points or len(revision_points) != 1 or len(record_points) + len(revision_points) != len(changed):
        raise SystemExit("the changed registers are not the step code bit and one head read-data bit")
    edits = precedence_edit(base, base_points[record_points[0]])
    target = revision_points[0].rsplit("/", 1)[0]
    _, d_net = register_point(base, target)
    inverter = base.drivers[d_net][0]
    near = [inverter, target_instance(base, target)]
    used = set()
    nor, nor_distance = nearest_spare(places, "nor", near + [base.drivers[base.pins[inverter]["A"]][0]], used)
    used.add(nor)
    nand, nand_distance = nearest_spare(places, "nand", near, used)
    revision = revision_edits(base, reference, functions, target, "u_ring_head.ring_out_data[3]", (nor, nand))
    if args.drop_edit == "precedence":
        edits = revision
    elif args.drop_edit == "revision":
        pass
    else:
        edits += revision

    # PROOF OF EVERY CHANGED REGISTER AND OF EVERY POINT THE EDITS REACH
    patched = copy.deepcopy(base)
    old_nets = {}
    for _, instance, pin, net in edits:
        old_nets[(instance, pin)] = netlists.reconnect(patched, instance, pin, net)
    failures = 0
    for point in changed:
        verdict = netlists.smt_equal(patched, netlists.register_inputs(patched)[point], reference,
                                     reference_points[point], functions, CONSTANTS)
        print(f"PROOF {point}: {verdict}")
        failures += verdict != "equal"
    patched_points = netlists.register_inputs(patched)
    touched_gates = {instance for _, instance, _, _ in edits}
    for point, net in sorted(patched_points.items()):
        if point in changed or point.startswith("port:scan_out"):
            continue
        gates, _ = patched.cone(net)
        if touched_gates & set(gates):
            verdict = netlists.smt_equal(patched, net, reference, reference_points[point], functions, CONSTANTS)
            print(f"PROOF {point} (reached by the edits): {verdict}")
            failures += verdict != "equal"
    if failures:
        raise SystemExit(f"ECO FAIL: {failures} points differ from the 2.1 synthesis")

    # SPARE TIE NETS AND THE PATCHED DEF
    tie_nets = sorted({old_nets[(instance, pin)] for _, instance, pin, _ in edits
                       if instance.startswith("spare_") and old_nets.get((instance, pin))})
    nets = patch_def(args.def_file, args.out_def, edits, tie_nets)
    with open(args.out_nets, "w") as handle:
        handle.write("\n".join(nets) + "\n")
    changes = {
        "changed_registers": changed,
        "edits": [{"instance": instance, "master": places.get(instance, ("?",))[0], "pin": pin,
                   "old_net": old_nets[(instance, pin)], "new_net": net} for _, instance, pin, net in edits],
        "spares": {nor: round(nor_distance / 1000, 2), nand: round(nand_distance / 1000, 2)},
        "nets": nets,
    }
    with open(args.out_changes, "w") as handle:
        json.dump(changes, handle, indent=2)
    for edit in changes["edits"]:
        print(f"ECO edit {edit['instance']} ({edit['master']}) {edit['pin']}: {edit['old_net']} -> {edit['new_net']}")
    for spare, distance in changes["spares"].items():
        print(f"ECO spare {spare}: {distance} um from the logic it joins (mean Manhattan distance)")
    print(f"ECO nets to route: {len(nets)}: {' '.join(nets)}")


def target_instance(netlist, name):
    return register_point(netlist, name)[0]


if __name__ == "__main__":
    sys.exit(main())
