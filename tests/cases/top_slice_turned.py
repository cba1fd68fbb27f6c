#!/usr/bin/env python3
# ===========================================================================
# top_slice_turned.py : top DEF with a south-row slice left unmirrored
# ===========================================================================

import re
import sys

SLICE = "u_slice6"

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# The slice keeps its place but stands as drawn, its pins facing south
pattern = re.compile(r"(^\s*-\s+%s\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)FS(\s*;)"
                     % re.escape(SLICE), re.M)
turned, count = pattern.subn(r"\1N\2", text, count=1)
if count != 1:
    sys.exit("top_slice_turned: no mirrored %s in %s" % (SLICE, source))
with open(target, "w") as handle:
    handle.write(turned)
