#!/usr/bin/env python3
# ===========================================================================
# clock_tap_late.py : top netlist with one slice clocked late
# ===========================================================================

import re
import sys

SLICE = "u_slice5"
STAGES = 4
BUFFER = "BUFx2_ASAP7_75t_R"

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Four buffers between the tree and the slice's clock pin
instance = re.compile(r"(^\s*mtt_slice\s+%s\s+\([^;]*?\.clk\()([^()]*?)(\)[^;]*;)" % SLICE, re.M | re.S)
match = instance.search(text)
if not match:
    sys.exit("clock_tap_late: no clock pin of %s in %s" % (SLICE, source))
clock = match.group(2).strip()
nets = ["%s_late_clock%d" % (SLICE, stage) for stage in range(STAGES)]
cells = []
for stage, net in enumerate(nets):
    driver = clock if stage == 0 else nets[stage - 1]
    cells.append(" wire %s;\n %s %s_late_buffer%d (.A(%s),\n    .Y(%s));\n"
                 % (net, BUFFER, SLICE, stage, driver, net))
late = text[:match.start()] + "".join(cells) + match.group(1) + nets[-1] + match.group(3) + text[match.end():]
with open(target, "w") as handle:
    handle.write(late)
print("clock_tap_late: %d buffers ahead of %s/clk in %s" % (STAGES, SLICE, target))
