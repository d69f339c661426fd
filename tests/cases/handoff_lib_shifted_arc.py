#!/usr/bin/env python3
# A bad input for the port timing check of the hand-off: the top's slow
# Liberty with the setup arc of retire_valid[3] 20 ps later in every entry.
import re
import sys
from pathlib import Path

good, bad = sys.argv[1:3]
text = Path(good).read_text()
pin = re.search(r'^    pin\("retire_valid\[3\]"\) \{\n.*?^    \}\n', text, re.M | re.S)
arc = pin and re.search(r"timing_type : setup_rising;\n.*?\n      \}\n", pin.group(0), re.S)
if not arc:
    sys.exit("handoff_lib_shifted_arc: no setup arc of retire_valid[3]")


def shift(match):
    return ",".join(f"{float(value) + 20:g}" for value in match.group(0).split(","))


shifted = re.sub(r"-?[0-9.]+(,-?[0-9.]+)+", shift, arc.group(0))
start = pin.start() + arc.start()
Path(bad).write_text(text[:start] + shifted + text[pin.start() + arc.end():])
