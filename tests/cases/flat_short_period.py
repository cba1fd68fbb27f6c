#!/usr/bin/env python3
# ===========================================================================
# flat_short_period.py : top functional constraints at a 600 ps clock
# ===========================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Two thirds of the period, which no placed path of the slices meets
short, count = re.subn(r"^(create_clock -name clk\s+-period )900\b", r"\g<1>600", text, flags=re.M)
if count != 1:
    sys.exit("flat_short_period: no 900 ps clk in %s" % source)
with open(target, "w") as handle:
    handle.write(short)
print("flat_short_period: clk at 600 ps in %s" % target)
