#!/usr/bin/env python3
# ===========================================================================
# port_budget_cut.py : slice budgets with req_ready's share cut
# ===========================================================================

import re
import sys
import tomllib

PORT = "req_ready"

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# req_ready leaves the functional output entry for one of its own, whose
# 850 ps leave the slice 23 ps of the cycle, well under its 200 ps.
entries = text.split("[[timing.port]]")
for index, entry in enumerate(entries):
    if re.search(r'^modes\s*=\s*\["func"\]', entry, re.M) and re.search(r'"%s",\s*' % PORT, entry) \
            and "output_ns" in entry:
        entries[index] = re.sub(r'"%s",\s*' % PORT, "", entry, count=1)
        break
else:
    sys.exit("port_budget_cut: no functional output entry with %s in %s" % (PORT, source))
cut = "[[timing.port]]".join(entries) + """
[[timing.port]]
name      = ["%s"]
modes     = ["func"]
output_ns = [0.0, 0.85]
""" % PORT

budgets = tomllib.loads(cut)["timing"]["port"]
found = [entry["output_ns"] for entry in budgets if PORT in entry["name"] and "func" in entry["modes"]]
if found != [[0.0, 0.85]]:
    sys.exit("port_budget_cut: %s has budgets %s in the cut file" % (PORT, found))
with open(target, "w") as handle:
    handle.write(cut)
print("port_budget_cut: %s at 850 ps in %s" % (PORT, target))
