#!/usr/bin/env python3
# A bad input for the LEF check of the hand-off: the partition's abstract
# with the shapes of scan_in[0] and scan_in[1] swapped, so that both pins
# stay on the west edge in the same sizes and only their order changes.
import re
import sys
from pathlib import Path

good, bad = sys.argv[1:3]
text = Path(good).read_text()
ports = {}
for name in ("scan_in[0]", "scan_in[1]"):
    pin = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    port = pin and re.search(r"^    PORT\n.*?^    END\n", pin.group(0), re.M | re.S)
    if not port:
        sys.exit(f"handoff_lef_swapped_scan_pins: no port of {name}")
    ports[name] = (pin.start() + port.start(), pin.start() + port.end(), port.group(0))

first, second = ports["scan_in[0]"], ports["scan_in[1]"]
if first[0] > second[0]:
    first, second = second, first
swapped = text[:first[0]] + second[2] + text[first[1]:second[0]] + first[2] + text[second[1]:]
Path(bad).write_text(swapped)
