#!/usr/bin/env python3
"""Add an obstruction on TopMetal2 over the whole block in a copy of the abstract LEF."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
obstructions = re.search(r"^  OBS\n", text, re.M)
if not size or not obstructions:
    sys.exit(f"{source}: no SIZE or OBS")
layer = f"    LAYER TopMetal2 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
open(target, "w").write(text[:obstructions.end()] + layer + text[obstructions.end():])
print(f"TopMetal2 obstruction added in {target}")
