#!/usr/bin/env python3
# ===========================================================================
# scan_enable_off.py : slice netlist with one scan flop's SE tied low
# ===========================================================================

import re
import sys

# A flop of the context table, which every chain layout has
REGISTER = "u_issue.req_data_q[48]"

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# The chain still traces through the flop's SI, but in shift it loads D.
flop = re.compile(r"(^\s*SDF\w+\s+\\%s\$\w*\s+\([^;]*?\.SE\()([^()]*?)(\)[^;]*;)"
                  % re.escape(REGISTER), re.M | re.S)
tied, count = flop.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text)
if count != 1:
    sys.exit("scan_enable_off: %d scan flops of %s in %s" % (count, REGISTER, source))
with open(target, "w") as handle:
    handle.write(tied)
print("scan_enable_off: SE of %s tied low in %s" % (REGISTER, target))
