#!/usr/bin/env python3
# ===========================================================================
# gds_foreign_layer.py : a GDS with one shape on layer 31/0
# ===========================================================================

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# One placement blockage as the DEF reader draws it
layer = layout.layer(31, 0)
top.shapes(layer).insert(db.DBox(1.0, 1.0, 3.0, 3.0))
layout.write(target)
