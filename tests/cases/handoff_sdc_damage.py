#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REFERENCE = re.compile(r"-clock (\w+) -reference_pin \[get_pins \{([^}]+)\}\]")


def registers(text):
    return dict(REFERENCE.findall(text))


parser = argparse.ArgumentParser(
    description="A damaged copy of one hand-off SDC, in a folder that links the rest of the hand-off.")
parser.add_argument("--handoff", required=True, help="grade folder")
parser.add_argument("--out", required=True, help="folder for the copy")
parser.add_argument("--sdc", required=True, help="DESIGN_MODE_CORNER of the SDC to damage")
damage = parser.add_mutually_exclusive_group(required=True)
damage.add_argument("--source-helper", action="store_true", help="source the sign-off helper file again")
damage.add_argument("--register-from", nargs="+", metavar="DESIGN_MODE_CORNER",
                    help="take the reference registers of the first of these SDCs whose registers differ")
args = parser.parse_args()

handoff = Path(args.handoff)
design = args.sdc.rsplit("_", 2)[0]
original = handoff / design / f"{args.sdc}.sdc"
if not original.is_file():
    sys.exit(f"{original} is missing")
text = original.read_text()

# LINKED HAND-OFF
# Every level's views are linked, never copied, and no SDC but the damaged one is present.
out = Path(args.out)
for level in sorted(path for path in handoff.iterdir() if path.is_dir()):
    (out / level.name).mkdir(parents=True, exist_ok=True)
    for old in (out / level.name).iterdir():
        old.unlink()
    for view in level.iterdir():
        if view.suffix != ".sdc":
            (out / level.name / view.name).symlink_to(view.resolve())

# DAMAGE
if args.source_helper:
    lines = text.splitlines(keepends=True)
    first = next(index for index, line in enumerate(lines) if line.strip() and not line.startswith("#"))
    lines.insert(first, "source /opt/signoff/sdc.tcl\n")
    damaged = "".join(lines)
    print(f"{args.sdc}: sources the helper file again")
else:
    own = registers(text)
    if not own:
        sys.exit(f"{original} names no reference register")
    for donor in args.register_from:
        donor_path = handoff / design / f"{donor}.sdc"
        if not donor_path.is_file():
            sys.exit(f"{donor_path} is missing")
        other = registers(donor_path.read_text())
        changed = {clock: pin for clock, pin in other.items() if clock in own and own[clock] != pin}
        if changed:
            break
    else:
        sys.exit(f"{args.sdc} has the registers of {', '.join(args.register_from)}, so a copy with theirs proves nothing")
    damaged = REFERENCE.sub(lambda match: f"-clock {match.group(1)} -reference_pin "
                            f"[get_pins {{{changed.get(match.group(1), match.group(2))}}}]", text)
    for clock, pin in sorted(changed.items()):
        print(f"{args.sdc}: {clock} counts from {pin} of {donor} in place of {own[clock]}")

(out / design / original.name).write_text(damaged)
