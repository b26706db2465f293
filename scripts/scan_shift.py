#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(\[[^\]]+\]\s*)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "logic"}
CHAIN_LINE = re.compile(r"^Scan chain (\d+) on (\w+) +(\d+) flops$")


def chain_ranges(text):
    chains = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        chains += range(int(first), int(last or first) + 1)
    return chains


def range_text(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ",".join(f"{first}-{last}" if last > first else f"{first}" for first, last in spans)


def read_chain_log(path):
    """Chain number to its clock and length, from the lines that the stitch and the reorder print."""
    found = {}
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip()
            if not line.startswith("Scan chain"):
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                raise SystemExit(f"FAIL scan shift: {path} line {number} is not understood: {line!r}")
            chain, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
            if chain in found and found[chain] != (clock, length):
                raise SystemExit(f"FAIL scan shift: {path} gives chain {chain} twice, as {found[chain]} and {(clock, length)}")
            found[chain] = (clock, length)
    return found


def lengths_from_logs(spec, chains):
    """Expected lengths for a range of chains, from the newest of the given logs that lists them all.
    The log's chains are taken in the order of their numbers."""
    target, _, paths = spec.rpartition("=")
    wanted = chain_ranges(target) if target else list(range(chains))
    complete = []
    notes = []
    for path in paths.split(","):
        if not os.path.isfile(path):
            notes.append(f"{path} is missing")
            continue
        found = read_chain_log(path)
        numbers = sorted(found)
        if not numbers:
            notes.append(f"{path} has no chain lines")
        elif len(numbers) != len(wanted) or numbers[-1] - numbers[0] != len(wanted) - 1:
            notes.append(f"{path} lists chains {range_text(numbers)}, {len(numbers)} of {len(wanted)}")
        else:
            complete.append((os.path.getmtime(path), path, [found[number] for number in numbers]))
    if not complete:
        raise SystemExit(f"FAIL scan shift: no log lists all {len(wanted)} chains {range_text(wanted)}: "
                         + "; ".join(notes))
    _, path, listed = max(complete)
    return path, dict(zip(wanted, listed)), notes


def modules(text):
    """Module name to its ordered ports and their directions."""
    found = {}
    matches = list(MODULE.finditer(text))
    for index, match in enumerate(matches):
        end = matches[index + 1].start() if index + 1 < len(matches) else len(text)
        body = text[match.end():end]
        body = body[:body.find("endmodule")] if "endmodule" in body else body
        ports = [p.strip() for p in (match.group(2) or "").split(",") if p.strip()]
        directions = {}
        for declaration in DECLARATION.finditer(body):
            for name in declaration.group(3).split(","):
                directions[name.strip()] = declaration.group(1)
        found[match.group(1)] = (ports, directions)
    return found


# Sequential cells get small behavioral models, because the kit's models of them are built on
# UDP tables that Verilator does not run as the standard says.
SEQUENTIAL = [
    (r"^SDFH", "QN", "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"^SDFL", "QN", "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"^DFFHQN", "QN", "always @(posedge CLK) QN <= ~D;"),
    (r"^DFFLQN", "QN", "always @(negedge CLK) QN <= ~D;"),
    (r"^DFFHQx", "Q", "always @(posedge CLK) Q <= D;"),
    (r"^DFFLQx", "Q", "always @(negedge CLK) Q <= D;"),
    (r"^DFFASRHQN", "QN", "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                          "    if (!RESETN) QN <= 1'b1; else if (!SETN) QN <= 1'b0; else QN <= ~D;"),
    (r"^ICG", "", "reg enable;\n  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                  "  assign GCLK = CLK & enable;"),
]
UNMODELLED = re.compile(r"^(DHL|DLL)")


def cell_models(needed, reference):
    """Models for LVT and SLVT names: the RVT model of the same cell, or a behavioral one."""
    lines = []
    missing = []
    for name in sorted(needed):
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", name)
        if base == name or base not in reference or UNMODELLED.match(name):
            missing.append(name)
            continue
        ports, directions = reference[base]
        behavior = next((rule for rule in SEQUENTIAL if re.match(rule[0], name)), None)
        lines.append(f"module {name} ({', '.join(ports)});")
        for port in ports:
            kind = "reg " if behavior and port == behavior[1] else ""
            lines.append(f"  {directions[port]} {kind}{port};")
        if behavior:
            lines.append(f"  {behavior[2]}")
        elif ports:
            connections = ", ".join(f".{port}({port})" for port in ports)
            lines.append(f"  {base} u_cell ({connections});")
        lines.append("endmodule")
    return "\n".join(lines) + "\n", missing


def dut_wrapper(top, ports, directions, chains, clocks):
    """Ties the netlist's ports for shift: one clock, scan_en and test_mode high, others low."""
    lines = [
        "module scan_shift_dut (",
        "  input  logic clock,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        f"  {top} u_top (",
    ]
    connections = []
    for port in ports:
        if port in clocks:
            value = "clock"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif directions.get(port) == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Scan shift simulation of a stitched netlist in Verilator: every chain is flushed "
                    "with scan_en and test_mode high, and its length must match the stitch.")
    parser.add_argument("--netlist", action="append", required=True,
                        help="Verilog netlist, or a DEF that OpenROAD turns into one (repeatable)")
    parser.add_argument("--top", required=True, help="top module of the netlists")
    parser.add_argument("--chains", type=int, required=True, help="number of chains")
    parser.add_argument("--clock", action="append", required=True, metavar="PORT=CHAINS",
                        help="clock port and the chains that shift on it, e.g. core_clk=0-6")
    parser.add_argument("--models", nargs="*", default=["sim/fakeram_256x64.v", "sim/icg_cell.v"],
                        help="models of macros and of cells that the kit's models lack")
    parser.add_argument("--expect", default="", help="length of every chain, comma-separated")
    parser.add_argument("--expect-log", action="append", default=[], metavar="[CHAINS=]LOG,LOG",
                        help="expected lengths of the chains (all by default, e.g. 64-71) from the newest "
                             "of these logs that lists each of them as 'Scan chain N on CLOCK  LEN flops'; "
                             "a missing log, chain line or unparsed line fails (repeatable)")
    parser.add_argument("--max-length", type=int, default=4096, help="longest chain that the bench flushes")
    parser.add_argument("--out", default="build/checks/scan_shift", help="folder of the build and logs")
    args = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)

    # EXPECTED LENGTHS
    # Checked before anything is built, so that a run without lengths stops at once.
    clock_of = {}
    for item in args.clock:
        port, _, chains = item.partition("=")
        for chain in chain_ranges(chains):
            clock_of[chain] = port
    expected = {}
    if args.expect:
        values = args.expect.split(",")
        if len(values) != args.chains or not all(value.isdigit() for value in values):
            sys.exit(f"FAIL scan shift: --expect {args.expect} does not give {args.chains} lengths")
        expected = {chain: int(value) for chain, value in enumerate(values)}
    for spec in args.expect_log:
        path, lengths, notes = lengths_from_logs(spec, args.chains)
        for chain, (clock, length) in lengths.items():
            if chain in expected:
                sys.exit(f"FAIL scan shift: chain {chain} is expected twice, again from {path}")
            if clock_of.get(chain) != clock:
                sys.exit(f"FAIL scan shift: {path} puts chain {chain} on {clock}, not {clock_of.get(chain)}")
            expected[chain] = length
        print(f"chains {range_text(lengths)}: lengths from {path}" + (f" ({'; '.join(notes)})" if notes else ""))
    unknown = [chain for chain in range(args.chains) if chain not in expected]
    if unknown:
        sys.exit(f"FAIL scan shift: no expected length for chains {range_text(unknown)}")

    # NETLISTS
    netlists = []
    for path in args.netlist:
        if path.endswith(".def"):
            verilog = os.path.join(args.out, os.path.basename(path)[:-4] + ".v")
            env = dict(os.environ, DEF_FILE=path, NETLIST_FILE=verilog)
            with open(os.path.join(args.out, "def_netlist.log"), "w") as log:
                subprocess.run(["openroad", "-no_splash", "-exit", "scripts/def_netlist.tcl"],
                               env=env, stdout=log, stderr=subprocess.STDOUT, check=True)
            path = verilog
        netlists.append(path)
    text = "".join(open(path).read() for path in netlists)
    defined = modules(text)
    for path in args.models:
        defined.update(modules(open(path).read()))
    if args.top not in defined:
        sys.exit(f"FAIL scan shift: no module {args.top} in the netlists")

    # CELL MODELS
    reference = {}
    model_files = sorted(os.path.join(CELL_MODELS, name) for name in os.listdir(CELL_MODELS)
                         if name.startswith("asap7sc7p5t_") or name == "empty.v")
    for path in model_files:
        reference.update(modules(open(path).read()))
    used = {name for name in INSTANCE.findall(text) if name not in KEYWORDS}
    models, missing = cell_models(used - set(defined), reference)
    if missing:
        sys.exit(f"FAIL scan shift: no model for {' '.join(missing)}")
    cell_file = os.path.join(args.out, "cell_models.v")
    with open(cell_file, "w") as handle:
        handle.write(models)

    # HARNESS
    ports, directions = defined[args.top]
    dut_file = os.path.join(args.out, "scan_shift_dut.sv")
    with open(dut_file, "w") as handle:
        handle.write(dut_wrapper(args.top, ports, directions, args.chains, set(clock_of.values())))

    # BUILD AND RUN
    build = os.path.join(args.out, "obj")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ps/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "scan_shift_tb", f"-GCHAINS={args.chains}", f"-GMAX_LENGTH={args.max_length}",
               "-Mdir", build, "-o", "scan_shift_tb"]
    command += [path for path in model_files if "_SEQ_" not in path] + [cell_file] + args.models + netlists + [dut_file, "scripts/scan_shift_tb.sv"]
    with open(os.path.join(args.out, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"FAIL scan shift: build failed, see {args.out}/build.log")
    run = subprocess.run([os.path.join(build, "scan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+1"],
                         capture_output=True, text=True)
    with open(os.path.join(args.out, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)

    # REPORT
    results = {}
    for line in run.stdout.splitlines():
        match = re.match(r"chain (\d+) length (\S+)(.*) (PASS|FAIL)$", line)
        if match:
            results[int(match.group(1))] = (match.group(2), match.group(3), match.group(4))
    failed = 0
    flops = 0
    print(f"{args.top}: {args.chains} chains, both clocks at 100 MHz, scan_en and test_mode high")
    for chain in range(args.chains):
        length, detail, verdict = results.get(chain, ("none", " no result", "FAIL"))
        if length != str(expected[chain]):
            detail += f" (expected {expected[chain]})"
            verdict = "FAIL"
        failed += verdict == "FAIL"
        flops += int(length) if length.isdigit() else 0
        print(f"chain {chain:3d} on {clock_of.get(chain, '?'):10s} length {length:>5s}{detail} {verdict}")
    if failed:
        print(f"FAIL scan shift: {failed} of {args.chains} chains failed, {flops} flops shifted")
        return 1
    print(f"PASS scan shift: {args.chains} of {args.chains} chains, {flops} flops shifted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
