#!/usr/bin/env python3
# A bad input for check_memory_markers.py: the top's marker file with one
# more M4 width marker, a copy of the first moved 0.2 um up, off the
# memory's supply pin into the gap between two pins.
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
first = next(line for line in lines if line.split()[0] == "M4.W.3")
rule, x0, y0, x1, y1 = first.split()
moved = f"{rule} {x0} {float(y0) + 0.2:.4f} {x1} {float(y1) + 0.2:.4f}"
with open(target, "w") as handle:
    handle.write("\n".join(lines + [moved]) + "\n")
