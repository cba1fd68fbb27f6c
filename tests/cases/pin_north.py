#!/usr/bin/env python3
# ===========================================================================
# pin_north.py : placed slice DEF with one pin on the north edge
# ===========================================================================

import re
import sys

PORT = "req_valid"

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
top = int(die.group(4))

# Turn the pin to face south from the top edge, as a north pin would
pattern = re.compile(r"(^\s*-\s+%s\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\)\s+)N(\s*;)"
                     % re.escape(PORT), re.S | re.M)
moved, count = pattern.subn(lambda m: "%s%s%s%d%sS%s" % (m.group(1), m.group(2), m.group(3),
                                                         top - int(m.group(4)), m.group(5), m.group(6)), text, count=1)
if count != 1:
    sys.exit("pin_north: no placed pin %s in %s" % (PORT, source))
with open(target, "w") as handle:
    handle.write(moved)
