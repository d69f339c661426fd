#!/usr/bin/env python3
# A bad input for the mask check of the hand-off: the top's layout with one
# Active box (11/0) of 54 by 108 nm added in the top cell, as a base layer
# change would add it.
import sys

import klayout.db as db

good, bad = sys.argv[1:3]
layout = db.Layout()
layout.read(good)
top = layout.top_cell()
active = layout.find_layer(11, 0)
if active is None:
    sys.exit("handoff_masks_added_active: no Active layer 11/0")
top.shapes(active).insert(db.DBox(100.0, 20.0, 100.054, 20.108))
layout.write(bad)
