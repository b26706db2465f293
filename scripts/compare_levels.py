#!/usr/bin/env python3
"""Clock tree and flat timing figures of two layouts of one base, before and after a metal-only
change: the clock rows must be equal, and each flat timing figure within a tolerance."""

import argparse
import os
import sys


def clock_rows(folder):
    rows = {}
    path = os.path.join(folder, "clock_tree", "figures.txt")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 7 and words[0] in ("core_clk", "ring_clk") and words[1] in ("SS", "TT", "FF"):
                rows[(words[0], words[1])] = {"sinks": words[2], "insertion": words[3], "skew": words[4],
                                              "mean": words[5]}
    if len(rows) != 6:
        sys.exit(f"FAIL compare: {path} gives {len(rows)} of 6 clock rows")
    return rows


def timing_rows(folder):
    rows = {}
    path = os.path.join(folder, "flat_timing", "figures.txt")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 12 and words[0] in ("func", "shift"):
                rows[(words[0], words[1])] = {words[i]: float(words[i + 1]) for i in range(2, 12, 2)}
    if len(rows) != 4:
        sys.exit(f"FAIL compare: {path} gives {len(rows)} of 4 mode and corner rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="levels folder of the start")
    parser.add_argument("--after", required=True, help="levels folder after the change")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = 0
    lines = ["clock     corner  figure      before     after  verdict"]
    before, after = clock_rows(args.before), clock_rows(args.after)
    for key in sorted(before):
        for figure in ("sinks", "insertion", "skew", "mean"):
            same = before[key][figure] == after[key][figure]
            failures += not same
            lines.append(f"{key[0]:9} {key[1]:7} {figure:10} {before[key][figure]:>7} {after[key][figure]:>9}  "
                         f"{'PASS' if same else 'FAIL'}")
    lines.append("mode   corner  figure           before     after  change  verdict")
    before, after = timing_rows(args.before), timing_rows(args.after)
    for key in sorted(before):
        for figure, value in before[key].items():
            change = after[key][figure] - value
            good = abs(change) <= args.tolerance_ps
            failures += not good
            lines.append(f"{key[0]:6} {key[1]:7} {figure:15} {value:7.1f} {after[key][figure]:9.1f} {change:+7.1f}  "
                         f"{'PASS' if good else 'FAIL'}")
    verdict = "PASS" if failures == 0 else f"FAIL ({failures} figures)"
    lines.append(f"{verdict} compare: clock tree equal, flat timing within {args.tolerance_ps} ps")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
