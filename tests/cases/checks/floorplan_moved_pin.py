#!/usr/bin/env python3
"""Move the smp_valid pin to the north edge in a copy of a placed DEF."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
top = int(die.group(4))
pin = re.compile(r"(^\s*- smp_valid \+ NET .*?\+ PLACED \( (-?\d+) )(-?\d+)( \) )N( ;)", re.S | re.M)
match = pin.search(text)
if not match:
    sys.exit(f"{source}: smp_valid is not placed on the south edge")

# keep the pin's distance from its edge, mirrored to the north
offset = int(match.group(3)) - int(die.group(2))
text = text[:match.start(3)] + str(top - offset) + match.group(4) + "S" + text[match.end(4) + 1:]
open(target, "w").write(text)
print(f"smp_valid moved to the north edge in {target}")
