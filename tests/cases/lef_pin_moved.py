#!/usr/bin/env python3
# ===========================================================================
# lef_pin_moved.py : slice LEF with req_data[0] moved along its edge
# ===========================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Half a pin pitch east, between two tracks
def move(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{x1 + 0.096:.3f} {y1:g} {x2 + 0.096:.3f} {y2:g} ;"

pattern = re.compile(r"(PIN req_data\[0\]\s.*?RECT\s+)([-0-9. ]+?)\s*;", re.S)
moved, count = pattern.subn(move, text, count=1)
if count != 1:
    sys.exit("lef_pin_moved: no pin req_data[0] with a RECT")
with open(target, "w") as handle:
    handle.write(moved)
