#!/usr/bin/env python3
"""Drop the timing groups of res_valid in a copy of a Liberty model."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pin = re.search(r'^    pin\("res_valid"\) \{\n.*?^    \}\n', text, re.S | re.M)
if not pin or "timing()" not in pin.group(0):
    sys.exit(f"{source}: no arcs on res_valid")
bare = re.sub(r"^      timing\(\) \{\n.*?^      \}\n", "", pin.group(0), flags=re.S | re.M)
open(target, "w").write(text[:pin.start()] + bare + text[pin.end():])
print(f"res_valid arcs dropped in {target}")
