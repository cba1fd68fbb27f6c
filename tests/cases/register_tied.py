#!/usr/bin/env python3
# ===========================================================================
# register_tied.py : slice netlist with one register's D tied low
# ===========================================================================

import re
import sys

# bst_valid leaves reset low and rises on every burst sent, so a D pin
# held low must show at the port.
REGISTER = "u_queue.bst_valid"

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# The flop's name carries the register's path and a suffix of synthesis
flop = re.compile(r"(^\s*SDF\w+\s+\\%s\$\w*\s+\([^;]*?\.D\()([^()]*?)(\)[^;]*;)"
                  % re.escape(REGISTER), re.M | re.S)
tied, count = flop.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text)
if count != 1:
    sys.exit("register_tied: %d scan flops of %s in %s" % (count, REGISTER, source))
with open(target, "w") as handle:
    handle.write(tied)
print("register_tied: D of %s tied low in %s" % (REGISTER, target))
