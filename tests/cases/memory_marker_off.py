#!/usr/bin/env python3
# ===========================================================================
# memory_marker_off.py : top markers with one off the memory pins
# ===========================================================================

import sys

# A copy of the first M4 width marker, 0.2 um up, between two supply pins
source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
first = next(line for line in lines if line.split()[0] == "M4.W.3")
rule, x0, y0, x1, y1 = first.split()
moved = f"{rule} {x0} {float(y0) + 0.2:.4f} {x1} {float(y1) + 0.2:.4f}"
with open(target, "w") as handle:
    handle.write("\n".join(lines + [moved]) + "\n")
