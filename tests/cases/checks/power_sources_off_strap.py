#!/usr/bin/env python3
"""Move the first VDD feed point of a copy of the feed point file above the straps' north ends."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# 2125 um is past the top of every TopMetal1 strap in the 2154.60 um die
start = text.index("sources.VDD")
point = re.compile(r'(\["TopMetal1", -?[\d.]+, )(-?[\d.]+)(\])')
match = point.search(text, start)
if not match:
    sys.exit(f"{source}: no VDD feed point")

open(target, "w").write(text[:match.start(2)] + "2125.000" + text[match.end(2):])
print(f"VDD feed point {match.group(0)} moved to y = 2125.000 in {target}")
