#!/usr/bin/env python3
# A bad input for the LEF check of the hand-off: the top's abstract with the
# pin shape of retire_valid[3] moved 0.5 um east along the south edge.
import re
import sys
from pathlib import Path

good, bad = sys.argv[1:3]
text = Path(good).read_text()
pin = re.search(r"^  PIN retire_valid\[3\]\n.*?^  END retire_valid\[3\]\n", text, re.M | re.S)
if not pin:
    sys.exit("handoff_lef_moved_pin: no pin retire_valid[3]")


def move(match):
    x_low, y_low, x_high, y_high = (float(value) for value in match.groups())
    return f"RECT  {x_low + 0.5:g} {y_low:g} {x_high + 0.5:g} {y_high:g} ;"


moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, pin.group(0))
Path(bad).write_text(text[:pin.start()] + moved + text[pin.end():])
