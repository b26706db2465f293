"""Copy of a levels folder's clock tree and flat timing figures with one skew raised by 0.1 ps."""

import os
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
for part in ("clock_tree", "flat_timing"):
    os.makedirs(os.path.join(target, part), exist_ok=True)
    shutil.copy(os.path.join(source, part, "figures.txt"), os.path.join(target, part, "figures.txt"))
path = os.path.join(target, "clock_tree", "figures.txt")
lines = open(path).read().splitlines()
for index, line in enumerate(lines):
    words = line.split()
    if len(words) == 7 and words[0] == "core_clk" and words[1] == "SS":
        lines[index] = line.replace(words[4], f"{float(words[4]) + 0.1:.1f}", 1)
        break
else:
    sys.exit("no core_clk SS row to change")
open(path, "w").write("\n".join(lines) + "\n")
