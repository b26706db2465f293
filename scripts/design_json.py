"""Design description of a release for sign-off, written from the description of an earlier
grade at the same level: its RTL moved to a patched source tree, the bench taken from a patched
bench tree, and one bench run for each run of that bench, each with the release's plusarg."""

import argparse
import json
import re
import shlex
import sys
from pathlib import Path


def bench_runs(script):
    """The plusargs of each run that the bench's run script lists, in its order."""
    text = Path(script).read_text()
    block = re.search(r"^runs=\(\n(.*?)^\)", text, re.M | re.S)
    if not block:
        sys.exit(f"FAIL design: no runs=( ... ) list in {script}")
    runs = []
    for line in block.group(1).splitlines():
        if not line.strip() or line.strip().startswith("#"):
            continue
        words = shlex.split(line)
        if len(words) != 1 or not words[0].startswith("+test="):
            sys.exit(f"FAIL design: unread run in {script}: {line.strip()}")
        runs.append(words[0])
    return runs


def moved(name, rtl, bench):
    """A file of the earlier description, in the new trees."""
    path = Path(name)
    folder = bench if path.parent.name == "tb" else rtl
    target = Path(folder) / path.name
    if not target.exists():
        sys.exit(f"FAIL design: {name} has no counterpart {target}")
    return str(target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="description of the earlier grade")
    parser.add_argument("--rtl", required=True, help="RTL folder of the release")
    parser.add_argument("--bench", required=True, help="bench folder, with run_bench.sh")
    parser.add_argument("--model", required=True, help="reference model of the release")
    parser.add_argument("--release", required=True, help="value of the bench's +release")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.base).read_text())
    bench = design["bench"]
    files = [moved(name, args.rtl, args.bench) for name in design["files"]]
    bench_files = [moved(name, args.rtl, args.bench) for name in bench["files"]]

    # Every RTL file of the tree must be placed, on the design's side or the bench's.
    listed = {Path(name).name for name in files + bench_files}
    unplaced = sorted(path.name for path in Path(args.rtl).glob("*.sv") if path.name not in listed)
    if unplaced:
        sys.exit(f"FAIL design: {args.base} places no file named {' '.join(unplaced)}")

    # The runs keep the names of the earlier grade's, which power.workload and the records use.
    runs = []
    for run in bench_runs(Path(args.bench) / "run_bench.sh"):
        name = ",".join(word[1:] for word in shlex.split(run))
        runs.append({"name": name, "plusargs": f"{run} +release={args.release}"})

    out = {"generated": f"by scripts/design_json.py from {args.base}, {args.rtl} and {args.bench}/run_bench.sh; "
                        "make fix-designs writes it again"}
    out.update(design)
    out["files"] = files
    out["model"] = args.model
    out["bench"] = dict(bench, files=bench_files, plusargs=runs)
    text = json.dumps(out, indent=2) + "\n"
    Path(args.out).write_text(text)
    print(f"{args.out}: {len(files)} RTL files, {len(runs)} bench runs with +release={args.release}")


if __name__ == "__main__":
    main()
