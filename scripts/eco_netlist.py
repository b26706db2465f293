"""Flat gate-level netlists for the metal-only ECO: parsing, cones and their comparison."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

LEF_DIR = "/opt/orfs/flow/platforms/asap7/lef"


def read_pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}        # instance -> master
        self.pins = {}         # instance -> {pin: net}
        self.drivers = {}      # net -> (instance, pin) or ("PORT", name)
        self.loads = defaultdict(list)
        self.directions = directions
        self.inputs = set()
        self.outputs = set()
        self.assigns = {}
        self._read(path)

    def _read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:]
        for statement in self._statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "wire", "inout"):
                names = self._declared(words[1])
                if keyword == "input":
                    self.inputs.update(names)
                elif keyword == "output":
                    self.outputs.update(names)
                continue
            if keyword == "assign":
                left, right = words[1].split("=", 1)
                self.assigns[unescape(left)] = unescape(right)
                continue
            if keyword in ("endmodule", "module"):
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit("unparsed statement: " + statement[:120])
            master, instance, connections = match.groups()
            instance = unescape(instance)
            self.cells[instance] = master
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
                net = net.strip()
                if net.startswith("{"):
                    parts = [unescape(part) for part in net.strip("{} ").split(",")]
                    for index, part in enumerate(parts):
                        if part:
                            pins[f"{pin}[{len(parts) - 1 - index}]"] = part
                    continue
                net = unescape(net)
                if net:
                    pins[pin] = net
            self.pins[instance] = pins
        for instance, pins in self.pins.items():
            master = self.cells[instance]
            for pin, net in pins.items():
                direction = self.directions.get(master, {}).get(pin)
                if direction is None:
                    continue
                if direction == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port in self.inputs:
            self.drivers[port] = ("PORT", port)

    @staticmethod
    def _statements(body):
        statement = []
        for token in re.split(r"(;)", body):
            if token == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(token)

    @staticmethod
    def _declared(text):
        names = []
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, re.S)
        bits = None
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            bits = range(min(high, low), max(high, low) + 1)
            text = match.group(3)
        for name in text.split(","):
            name = unescape(name)
            if not name:
                continue
            if bits is None:
                names.append(name)
            else:
                names += [f"{name}[{bit}]" for bit in bits]
        return names

    def is_register(self, instance):
        master = self.cells.get(instance, "")
        return bool(re.match(r"^(S?DFF|SDF|DFF|DHLx|DLLx|ICG|fakeram)", master)) or master == "opu_partition"

    def cone(self, net, limit=2000):
        """Gates in the fan-in of net, up to registers, macros and ports."""
        gates = []
        seen = set()
        frontier = [net]
        leaves = set()
        while frontier and len(gates) < limit:
            current = frontier.pop()
            while current in self.assigns:
                current = self.assigns[current]
            driver = self.drivers.get(current)
            if driver is None:
                leaves.add(("UNDRIVEN", current))
                continue
            instance, pin = driver
            if instance == "PORT" or self.is_register(instance):
                leaves.add((instance if instance == "PORT" else instance + "/" + pin, current))
                continue
            if instance in seen:
                continue
            seen.add(instance)
            gates.append(instance)
            for input_pin, input_net in self.pins[instance].items():
                if self.directions.get(self.cells[instance], {}).get(input_pin) == "INPUT":
                    frontier.append(input_net)
        return gates, leaves


def load(path):
    lefs = [f"{LEF_DIR}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs.append(f"{LEF_DIR}/fakeram_256x64.lef")
    directions = read_pin_directions(lefs)
    import os
    partition_lef = os.environ.get("ECO_PARTITION_LEF", "build/opu_partition_1ghz/views/opu_partition.lef")
    directions.update(read_pin_directions([partition_lef]))
    return Netlist(path, directions)


def print_cone(netlist, pin_name):
    instance, pin = pin_name.rsplit("/", 1)
    net = netlist.pins[instance][pin]
    gates, leaves = netlist.cone(net)
    print(f"# cone of {pin_name} (net {net}): {len(gates)} gates")
    for gate in gates:
        pins = " ".join(f"{p}={n}" for p, n in sorted(netlist.pins[gate].items()))
        print(f"  {gate} {netlist.cells[gate]} {pins}")
    for leaf in sorted(leaves):
        print(f"  leaf {leaf[0]} {leaf[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cone", action="append", default=[], help="INSTANCE/PIN")
    parser.add_argument("--find", help="regular expression on instance names")
    args = parser.parse_args()
    netlist = load(args.netlist)
    if args.find:
        for instance in sorted(netlist.cells):
            if re.search(args.find, instance):
                print(instance, netlist.cells[instance], netlist.pins[instance])
    for pin_name in args.cone:
        print_cone(netlist, pin_name)


if __name__ == "__main__":
    sys.exit(main())


# FUNCTIONS FROM LIBERTY
LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return text.strip()


def library_functions():
    import glob
    paths = []
    for family in ("AO", "OA", "INVBUF", "SIMPLE"):
        for vt in ("LVT", "SLVT", "RVT"):
            paths += glob.glob(f"{LIB_DIR}/asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*")
    functions = read_functions(paths)
    compiled = {}
    for cell, pins in functions.items():
        for pin, function in pins.items():
            compiled.setdefault(cell, {})[pin] = compile(python_expression(function), cell, "eval")
    compiled["TIELOx1_ASAP7_75t_L"] = {"L": compile("0", "tie", "eval")}
    compiled["TIEHIx1_ASAP7_75t_L"] = {"H": compile("MASK", "tie", "eval")}
    return compiled


def register_name(instance):
    """The RTL name of a register, without the cell kind that synthesis appends."""
    return re.sub(r"\$_\w+_$", "", instance)


# BIT-PARALLEL SIMULATION
# Registers and macro outputs are free variables keyed by instance name, so that two netlists
# with the same registers see the same values. A flop's variable is its QN net.
def simulate(netlist, functions, width, seed, constants=None):
    import random
    generator = random.Random(seed)
    mask = (1 << width) - 1
    values = {}

    def free(key):
        state = random.Random(f"{seed}:{key}")
        return state.getrandbits(width)

    for port in netlist.inputs:
        values[port] = free("port:" + port)
    for name, value in (constants or {}).items():
        values[name] = mask if value else 0
    order = []
    for instance, master in netlist.cells.items():
        pins = netlist.pins[instance]
        if netlist.is_register(instance) or master not in functions:
            for pin, net in pins.items():
                if netlist.directions.get(master, {}).get(pin) == "OUTPUT":
                    values[net] = free(f"reg:{register_name(instance)}:{pin}")
        else:
            order.append(instance)
    pending = {instance: [net for pin, net in netlist.pins[instance].items()
                          if netlist.directions.get(netlist.cells[instance], {}).get(pin) == "INPUT"]
               for instance in order}

    def value_of(net):
        while net in netlist.assigns and net not in values:
            net = netlist.assigns[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return mask
        return values.get(net)

    remaining = list(order)
    while remaining:
        progress = []
        for instance in remaining:
            master = netlist.cells[instance]
            inputs = {}
            ready = True
            for pin, net in netlist.pins[instance].items():
                if netlist.directions.get(master, {}).get(pin) == "INPUT":
                    value = value_of(net)
                    if value is None:
                        ready = False
                        break
                    inputs[pin] = value
            if not ready:
                progress.append(instance)
                continue
            for pin, code in functions[master].items():
                net = netlist.pins[instance].get(pin)
                if net is not None:
                    values[net] = eval(code, {"v": inputs, "MASK": mask}) & mask
        if len(progress) == len(remaining):
            raise SystemExit(f"combinational loop or undriven input at {progress[:5]}")
        remaining = progress
    return values, value_of


def register_inputs(netlist):
    """Data inputs of every register, keyed by instance and pin."""
    points = {}
    for instance, master in netlist.cells.items():
        if not netlist.is_register(instance) or instance.startswith("spare_"):
            continue
        for pin, net in netlist.pins[instance].items():
            if pin in ("D", "ENA") or master == "opu_partition" and \
                    netlist.directions.get(master, {}).get(pin) == "INPUT":
                points[f"{register_name(instance)}/{pin}"] = net
    for port in netlist.outputs:
        points["port:" + port] = port
    return points


def compare(first, second, functions, width=2048, seed=1, constants=None):
    """Compare every register input and output port of two netlists by random simulation."""
    _, value_first = simulate(first, functions, width, seed, constants)
    _, value_second = simulate(second, functions, width, seed, constants)
    points_first = register_inputs(first)
    points_second = register_inputs(second)
    differ = []
    missing = sorted(set(points_first) ^ set(points_second))
    for point in sorted(set(points_first) & set(points_second)):
        a = value_first(points_first[point])
        b = value_second(points_second[point])
        if a is None or b is None:
            missing.append(point)
        elif a != b:
            differ.append((point, bin(a ^ b).count("1")))
    return differ, missing


# FORMAL COMPARISON OF ONE POINT
# Both cones go to an SMT solver over shared free variables (registers by RTL name, ports,
# macro outputs), which must find no input where they differ.
def smt_expression(function, inputs):
    text = function.replace("!", " ! ").replace("*", " & ").replace("+", " | ")
    tokens = re.findall(r"[A-Za-z_]\w*|[()!&|^]", text)
    position = 0

    def parse_or():
        nonlocal position
        terms = [parse_xor()]
        while position < len(tokens) and tokens[position] == "|":
            position += 1
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def parse_xor():
        nonlocal position
        terms = [parse_and()]
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            terms.append(parse_and())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def parse_and():
        nonlocal position
        terms = [parse_not()]
        while position < len(tokens) and tokens[position] == "&":
            position += 1
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def parse_not():
        nonlocal position
        if tokens[position] == "!":
            position += 1
            return f"(not {parse_not()})"
        if tokens[position] == "(":
            position += 1
            inner = parse_or()
            position += 1
            return inner
        name = tokens[position]
        position += 1
        return inputs[name]

    return parse_or()


def liberty_text_functions():
    import glob
    paths = []
    for family in ("AO", "OA", "INVBUF", "SIMPLE"):
        for vt in ("LVT", "SLVT", "RVT"):
            paths += glob.glob(f"{LIB_DIR}/asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*")
    functions = read_functions(paths)
    functions["TIELOx1_ASAP7_75t_L"] = {"L": "0"}
    functions["TIEHIx1_ASAP7_75t_L"] = {"H": "1"}
    return functions


def smt_cone(netlist, net, prefix, functions, lines, declared, defined):
    """Define the net's function in terms of free variables; returns its SMT name."""
    while net in netlist.assigns:
        net = netlist.assigns[net]
    if net in ("1'b0", "1'h0"):
        return "false"
    if net in ("1'b1", "1'h1"):
        return "true"
    key = (prefix, net)
    if key in defined:
        return defined[key]
    driver = netlist.drivers.get(net)
    if driver is None:
        raise SystemExit(f"{prefix}: undriven net {net}")
    instance, pin = driver
    if instance == "PORT":
        name = "port_" + re.sub(r"\W", "_", net)
    elif netlist.is_register(instance) or netlist.cells[instance] not in functions:
        name = "reg_" + re.sub(r"\W", "_", register_name(instance) + "_" + pin)
    else:
        master = netlist.cells[instance]
        inputs = {}
        for input_pin, input_net in netlist.pins[instance].items():
            if netlist.directions.get(master, {}).get(input_pin) == "INPUT":
                inputs[input_pin] = smt_cone(netlist, input_net, prefix, functions, lines, declared, defined)
        function = functions[master][pin]
        if function == "0":
            expression = "false"
        elif function == "1":
            expression = "true"
        else:
            expression = smt_expression(function, inputs)
        name = f"{prefix}_{len(defined)}"
        lines.append(f"(define-fun {name} () Bool {expression})")
        defined[key] = name
        return name
    if name not in declared:
        declared.add(name)
        lines.insert(0, f"(declare-const {name} Bool)")
    defined[key] = name
    return name


def smt_equal(first, first_net, second, second_net, functions, constants=None, timeout=120):
    import subprocess
    lines = []
    declared = set()
    defined = {}
    a = smt_cone(first, first_net, "a", functions, lines, declared, defined)
    b = smt_cone(second, second_net, "b", functions, lines, declared, defined)
    for port, value in (constants or {}).items():
        name = "port_" + re.sub(r"\W", "_", port)
        if name in declared:
            lines.append(f"(assert (= {name} {'true' if value else 'false'}))")
    lines.append(f"(assert (not (= {a} {b})))")
    lines.append("(check-sat)")
    result = subprocess.run(["z3", "-in", f"-T:{timeout}"], input="\n".join(lines) + "\n",
                            capture_output=True, text=True)
    answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "error"
    return {"unsat": "equal", "sat": "differ"}.get(answer, "undecided: " + answer)


def reconnect(netlist, instance, pin, net):
    """Move one pin onto another net, keeping the driver and load maps."""
    old = netlist.pins[instance].get(pin)
    direction = netlist.directions.get(netlist.cells[instance], {}).get(pin)
    if old is not None:
        if direction == "OUTPUT":
            if netlist.drivers.get(old) == (instance, pin):
                del netlist.drivers[old]
        else:
            netlist.loads[old] = [load for load in netlist.loads[old] if load != (instance, pin)]
    netlist.pins[instance][pin] = net
    if direction == "OUTPUT":
        netlist.drivers[net] = (instance, pin)
    else:
        netlist.loads[net].append((instance, pin))
    return old
