#!/usr/bin/env python3
# ===========================================================================
# output_open.py : routed netlist with one buffer's output left open
# ===========================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# The first two-pin buffer loses its output connection
pattern = re.compile(r"(\bBUFx\w+\s+\S+\s*\(\s*)\.A\(([^)]*)\),\s*\.Y\(([^)]*)\)(\s*\);)")
opened, count = pattern.subn(lambda m: "%s.A(%s),\n    .Y()%s" % (m.group(1), m.group(2), m.group(4)), text, count=1)
if count != 1:
    sys.exit("output_open: no buffer found")
with open(target, "w") as handle:
    handle.write(opened)
