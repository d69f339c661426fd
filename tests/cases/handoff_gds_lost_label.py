#!/usr/bin/env python3
# A bad input for the GDS read-back of the hand-off: the partition's layout
# without the label of lane_req_valid[0].
import sys

import klayout.db as db

good, bad = sys.argv[1:3]
layout = db.Layout()
layout.read(good)
top = layout.top_cell()
removed = 0
for index in layout.layer_indexes():
    for shape in list(top.shapes(index).each(db.Shapes.STexts)):
        if shape.text_string == "lane_req_valid[0]":
            top.shapes(index).erase(shape)
            removed += 1
if not removed:
    sys.exit("handoff_gds_lost_label: no label lane_req_valid[0]")
layout.write(bad)
