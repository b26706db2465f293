#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
TOLERANCE_PS = 0.1
SESSION_SCRIPT = "flow/handoff_sdc.tcl"
HELPER = "/opt/signoff/sdc.tcl"


class Refused(Exception):
    pass


# LEVELS
def levels(args):
    """(design, mode, corner, project SDC, extra LEFs, extra libraries) of every hand-off SDC."""
    handoff = Path(args.handoff)
    top_sdcs = dict(item.split("=", 1) for item in args.top_sdc)
    if set(top_sdcs) != set(MODES):
        raise Refused(f"--top-sdc needs exactly the modes {', '.join(MODES)}")
    cases = []
    for mode in MODES:
        for corner in CORNERS:
            partition_view = handoff / args.partition / f"{args.partition}_{corner}.lib"
            cases.append((args.top, mode, corner, top_sdcs[mode],
                           [handoff / args.partition / f"{args.partition}.lef"], [partition_view]))
            cases.append((args.partition, mode, corner, args.partition_sdc, [], []))
    return cases


def name_of(design, mode, corner):
    return f"{design}_{mode}_{corner}"


# SESSIONS
def run_session(command, environment, log):
    """One timing session, which counts only with exit status 0 and its port table written."""
    merged = {key: value for key, value in os.environ.items() if key != "SIGNOFF_MODE"}
    merged.update({key: str(value) for key, value in environment.items()})
    with open(log, "w") as handle:
        try:
            result = subprocess.run(shlex.split(command) + [SESSION_SCRIPT], env=merged, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            return "time-out after 1,800 s"
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0:
        return f"exit status {result.returncode}"
    if not re.search(r"^PORTS \d+ in ", text, re.M):
        return "no port table written"
    return ""


def read_table(path):
    """{port: (direction, setup, hold)} from a session's table; an unparsed line is an error."""
    table = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise Refused(f"{path}:{number}: unparsed line {line!r}")
        table[fields[0]] = (fields[1], slack_value(fields[2], path, number), slack_value(fields[3], path, number))
    if not table:
        raise Refused(f"{path} has no port")
    return table


def slack_value(text, path, number):
    if text.upper() in ("INF", "INFINITY"):
        return float("inf")
    if text.upper() in ("-INF", "-INFINITY"):
        return float("-inf")
    try:
        return float(text)
    except ValueError:
        raise Refused(f"{path}:{number}: unparsed slack {text!r}") from None


# WRITE
def hand_off_text(project_sdc, mode, corner, registers):
    """The project's constraints with the helper replaced by the registers found at this corner."""
    text = Path(project_sdc).read_text()

    # Mode
    # The partition's file takes its mode from SIGNOFF_MODE, so the copy sets it instead.
    mode_block = re.compile(
        r"(?:^#[^\n]*SIGNOFF_MODE[^\n]*\n)?^set (\w+) func\nif \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\n"
        r"\s+set \1 \$::env\(SIGNOFF_MODE\)\n\}\n", re.M)
    text, count = mode_block.subn(lambda match: f"# This copy times {mode} only.\nset {match.group(1)} {mode}\n", text)
    if count > 1:
        raise Refused(f"{project_sdc}: more than one mode block")
    if count == 0 and "SIGNOFF_MODE" in text:
        raise Refused(f"{project_sdc}: SIGNOFF_MODE is read in a form that is not understood")

    # Helper and reference registers
    source_line = re.compile(r"^source " + re.escape(HELPER) + r"\s*$", re.M)
    text, count = source_line.subn(
        f"# Clocks are propagated on the final layout. The port budgets count from the register\n"
        f"# nearest the mean clock arrival at {corner}, named below.\n"
        "set_propagated_clock [all_clocks]", text)
    if count != 1:
        raise Refused(f"{project_sdc}: expected one line 'source {HELPER}', found {count}")

    def reference(match):
        clock = match.group(1)
        if clock not in registers:
            raise Refused(f"{project_sdc}: no reference register of {clock} at {corner}")
        return f"[list -clock {clock} -reference_pin [get_pins {{{registers[clock]}}}]]"

    text = re.sub(r"\[at_mean_arrival (\w+)\]", reference, text)

    # Nothing outside the hand-off
    outside = re.compile(r"(^|[\s\[;{])(source|open|exec|load)\s|::env|at_mean_arrival|mean_clock_arrival|/opt/")
    for number, line in enumerate(text.splitlines(), 1):
        if outside.search(line.split("#", 1)[0]):
            raise Refused(f"{project_sdc}: line {number} still reaches outside the hand-off: {line.strip()}")

    header = (f"# Generated by scripts/handoff_sdc.py from {project_sdc} for mode {mode} at corner {corner}.\n"
              "# make handoff writes it again; do not edit.\n\n")
    return header + text


def write(args):
    handoff = Path(args.handoff)
    scratch = Path(args.scratch)
    (scratch / "reference").mkdir(parents=True, exist_ok=True)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for design, mode, corner, sdc, lefs, libs in levels(args):
            name = name_of(design, mode, corner)
            if args.only and name not in args.only:
                continue
            for old in [*(scratch / "reference").glob(f"{name}.*"), handoff / design / f"{name}.sdc"]:
                old.unlink(missing_ok=True)
            folder = handoff / design
            environment = {
                "HANDOFF_ROLE": "reference", "HANDOFF_DESIGN": design, "HANDOFF_CORNER": corner,
                "SIGNOFF_MODE": mode, "HANDOFF_SDC": sdc,
                "HANDOFF_NETLIST": folder / f"{design}.v", "HANDOFF_SPEF": folder / f"{design}.spef",
                "HANDOFF_LEFS": " ".join(str(lef) for lef in lefs), "HANDOFF_LIBS": " ".join(str(lib) for lib in libs),
                "HANDOFF_TABLE": scratch / "reference" / f"{name}.tsv", "HANDOFF_SCRATCH": scratch / "reference"}
            log = scratch / "reference" / f"{name}.log"
            jobs[pool.submit(run_session, args.router, environment, log)] = (design, mode, corner, sdc, log)
    failed = False
    found = []
    for future, (design, mode, corner, sdc, log) in sorted(jobs.items(), key=lambda item: item[1][:3]):
        problem = future.result()
        if problem:
            print(f"FAIL {name_of(design, mode, corner)}: {problem}, see {log}")
            failed = True
            continue
        registers = dict(re.findall(r"^REFERENCE (\S+) (\S+)$", Path(log).read_text(), re.M))
        try:
            text = hand_off_text(sdc, mode, corner, registers)
        except Refused as error:
            print(f"FAIL {name_of(design, mode, corner)}: {error}")
            failed = True
            continue
        target = handoff / design / f"{name_of(design, mode, corner)}.sdc"
        target.write_text(text)
        found.append((design, mode, corner, registers))
        print(f"{target}: " + ", ".join(f"{clock} {pin}" for clock, pin in sorted(registers.items())))
    with open(scratch / "registers.txt", "w") as summary:
        summary.write("# Generated by scripts/handoff_sdc.py: the port budgets' reference register of each "
                      "level, mode and corner.\n")
        for design, mode, corner, registers in found:
            for clock, pin in sorted(registers.items()):
                summary.write(f"{design}\t{mode}\t{corner}\t{clock}\t{pin}\n")
    return 1 if failed else 0


# CHECK
def compare(reference, handoff):
    """(largest difference in ps, where, problems) between two port tables."""
    problems = []
    for port in sorted(set(reference) ^ set(handoff)):
        problems.append(f"{port} has a delay only {'in the project' if port in reference else 'in the hand-off'}")
    largest, where = 0.0, "none"
    for port in sorted(set(reference) & set(handoff)):
        if reference[port][0] != handoff[port][0]:
            problems.append(f"{port} is an {reference[port][0]} in the project, an {handoff[port][0]} in the hand-off")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            expected, found = reference[port][index], handoff[port][index]
            if expected == found:
                continue
            difference = abs(expected - found)
            if difference != difference or difference == float("inf"):
                problems.append(f"{port} {check}: {expected} in the project, {found} in the hand-off")
                continue
            if difference > largest:
                largest, where = difference, f"{port} {check}"
            if difference > TOLERANCE_PS:
                problems.append(f"{port} {check}: {expected:.3f} ps in the project, {found:.3f} ps in the hand-off")
    return largest, where, problems


def check(args):
    handoff = Path(args.handoff)
    scratch = Path(args.scratch)
    results = scratch / ("check" if not args.label else f"check_{args.label}")
    results.mkdir(parents=True, exist_ok=True)
    for old in results.glob("*"):
        if old.is_file():
            old.unlink()
    kit = Path(args.kit)
    if not (kit / "NLDM").is_dir():
        print(f"FAIL hand-off SDC check: the kit's libraries {kit}/NLDM are missing")
        return 1

    # Hand-off files
    cases = []
    problems = []
    for design in (args.top, args.partition):
        present = {path.name for path in (handoff / design).glob("*.sdc")}
        expected = {f"{name_of(design, mode, corner)}.sdc" for mode in MODES for corner in CORNERS}
        for name in sorted(present - expected):
            problems.append(f"{design}/{name} is no mode and corner's SDC")
        for name in sorted(expected - present):
            if not args.only:
                problems.append(f"{design}/{name} is missing")
        for mode in MODES:
            for corner in CORNERS:
                name = name_of(design, mode, corner)
                if args.only and name not in args.only:
                    continue
                if f"{name}.sdc" in present:
                    cases.append((design, mode, corner))
    if args.only and len(cases) != len(args.only):
        problems.append(f"only {len(cases)} of {', '.join(args.only)} found in {handoff}")

    # Sessions
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for design, mode, corner in cases:
            name = name_of(design, mode, corner)
            libs = [handoff / args.partition / f"{args.partition}_{corner}.lib"] if design == args.top else []
            environment = {
                "HANDOFF_ROLE": "check", "HANDOFF_DESIGN": design, "HANDOFF_CORNER": corner,
                "HANDOFF_FOLDER": handoff.resolve(), "HANDOFF_KIT": kit,
                "HANDOFF_SDC": (handoff / design / f"{name}.sdc").resolve(),
                "HANDOFF_NETLIST": handoff / design / f"{design}.v", "HANDOFF_SPEF": handoff / design / f"{design}.spef",
                "HANDOFF_LEFS": "", "HANDOFF_LIBS": " ".join(str(lib) for lib in libs),
                "HANDOFF_TABLE": results / f"{name}.tsv", "HANDOFF_SCRATCH": results}
            log = results / f"{name}.log"
            jobs[pool.submit(run_session, args.timer, environment, log)] = (design, mode, corner, log)

    # Port slacks
    rows = []
    for future, (design, mode, corner, log) in sorted(jobs.items(), key=lambda item: item[1][:3]):
        name = name_of(design, mode, corner)
        problem = future.result()
        text = Path(log).read_text(errors="replace")
        for refusal in re.findall(r"^REFUSED (.+)$", text, re.M):
            problems.append(f"{name}.sdc: refused {refusal}")
        if problem:
            failure = re.findall(r"^FAIL (.+)$", text, re.M)
            problems.append(f"{name}.sdc: {problem}{': ' + failure[0] if failure else ''}, see {log}")
            continue
        try:
            reference = read_table(scratch / "reference" / f"{name}.tsv")
            found = read_table(results / f"{name}.tsv")
        except (Refused, OSError) as error:
            problems.append(f"{name}.sdc: {error}")
            continue
        largest, where, differences = compare(reference, found)
        problems.extend(f"{name}.sdc: {difference}" for difference in differences[:20])
        if len(differences) > 20:
            problems.append(f"{name}.sdc: {len(differences) - 20} more differences")
        rows.append((name, len(found), largest, where, "FAIL" if differences else "PASS"))

    print(f"{'SDC':<28} {'ports':>6} {'largest difference':>19}  where")
    for name, ports, largest, where, verdict in rows:
        print(f"{name + '.sdc':<28} {ports:>6} {largest:>16.3f} ps  {where}  {verdict}")
    for problem in problems:
        print(f"  {problem}")
    worst = max((row[2] for row in rows), default=0.0)
    verdict = "FAIL" if problems or not rows else "PASS"
    print(f"{verdict} hand-off SDC check: {len(rows)} of {len(cases)} SDCs timed in {handoff}, "
          f"largest port slack difference {worst:.3f} ps (limit {TOLERANCE_PS} ps), {len(problems)} problems")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(
        description="Hand-off constraints for each mode and corner, and the check that loads them alone.")
    parser.add_argument("command", choices=("write", "check"))
    parser.add_argument("--handoff", required=True, help="grade folder, one subfolder a level")
    parser.add_argument("--scratch", required=True, help="reference tables and session logs")
    parser.add_argument("--top", default="opu_cluster")
    parser.add_argument("--partition", default="opu_partition")
    parser.add_argument("--top-sdc", action="append", default=[], help="MODE=FILE, the project's top constraints")
    parser.add_argument("--partition-sdc", help="the project's partition constraints, for both modes")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", action="append", default=[], help="DESIGN_MODE_CORNER, check only these")
    parser.add_argument("--label", default="", help="name of the check's result folder")
    parser.add_argument("--router", default="openroad -threads 1 -no_splash -exit")
    parser.add_argument("--timer", default="sta -threads 1 -no_init -no_splash -exit")
    args = parser.parse_args()
    try:
        if args.command == "write":
            if not args.partition_sdc:
                raise Refused("write needs --partition-sdc")
            return write(args)
        return check(args)
    except Refused as error:
        print(f"FAIL hand-off SDC {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
