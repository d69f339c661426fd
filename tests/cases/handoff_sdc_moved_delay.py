#!/usr/bin/env python3
# A bad input for the comparison of the hand-off SDC with the helper: the
# late input delay of the lookup lanes 5 ps later than the arrival gives.
import re
import sys
from pathlib import Path

good, bad = sys.argv[1:3]
text = Path(good).read_text()
line = re.search(r"^set_input_delay -clock core_clk -max (\S+) \$lane_inputs$", text, re.M)
if not line:
    sys.exit("handoff_sdc_moved_delay: no late lane input delay")
moved = line.group(0).replace(line.group(1), f"{float(line.group(1)) + 5:.3f}")
Path(bad).write_text(text[:line.start()] + moved + text[line.end():])
