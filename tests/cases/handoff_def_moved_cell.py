#!/usr/bin/env python3
"""Bad input for the hand-off's parasitics: a copy of the routed DEF with the
first placed cell moved by one placement site, as if the layout had changed
after its sign-off run. The parasitics check must then refuse the sign-off
run's SPEF."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", text)
if not match:
    sys.exit(f"{source}: no placed component")
moved = f"+ PLACED ( {int(match.group(1)) + 54} {match.group(2)} )"
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"moved the first placed cell of {source} by one site into {target}")
