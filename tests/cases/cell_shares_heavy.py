#!/usr/bin/env python3
# ===========================================================================
# cell_shares_heavy.py : slice netlist with too many hold and SLVT cells
# ===========================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Two cells in five become SLVT.
cell = re.compile(r"^(\s*\w+_ASAP7_75t_)(R|L)(\s)", re.M)
counter = {"cells": 0, "turned": 0}


def to_slvt(match):
    # Fillers and taps of a routed netlist are not counted as cells.
    if re.match(r"\s*(FILLER|TAPCELL|DECAP)", match.group(1)):
        return match.group(0)
    counter["cells"] += 1
    if counter["cells"] % 5 >= 2:
        return match.group(0)
    counter["turned"] += 1
    return match.group(1) + "SL" + match.group(3)


heavy = cell.sub(to_slvt, text)

# A quarter as many hold buffers again, named as the hold repair names them
extra = counter["cells"] // 4
buffers = "".join(" wire hold_case%d;\n BUFx2_ASAP7_75t_R hold%d (.A(rst_n),\n    .Y(hold_case%d));\n"
                  % (index, 900000 + index, index) for index in range(extra))
end = re.search(r"^endmodule", heavy, re.M)
if not counter["cells"] or not end:
    sys.exit("cell_shares_heavy: no cells or no endmodule in %s" % source)
heavy = heavy[:end.start()] + buffers + heavy[end.start():]
with open(target, "w") as handle:
    handle.write(heavy)
print("cell_shares_heavy: %d cells turned SLVT and %d hold buffers added in %s"
      % (counter["turned"], extra, target))
