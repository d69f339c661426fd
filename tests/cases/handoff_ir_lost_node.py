#!/usr/bin/env python3
# A bad input for the drop tiles of the hand-off: the partition's VDD nodes
# with the node of the worst drop left out, as if the map came from another
# analysis.
import csv
import sys

good, bad = sys.argv[1:3]
with open(good) as handle:
    rows = list(csv.DictReader(handle))
if not rows:
    sys.exit("handoff_ir_lost_node: no nodes")
worst = min(rows, key=lambda row: float(row["Voltage"]))
with open(bad, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(row for row in rows if row is not worst)
