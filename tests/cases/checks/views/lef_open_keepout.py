#!/usr/bin/env python3
"""Leave the 250 um southwest keep-out out of the Metal3 obstruction in a copy of the abstract LEF."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
metal3 = re.search(r"(    LAYER Metal3 ;\n)((?:\s+RECT [^;]*;\n)+)", text)
if not metal3:
    sys.exit(f"{source}: no Metal3 obstruction")
width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups()
rectangles = f"     RECT  250 0 {width} {height} ;\n     RECT  0 250 250 {height} ;\n"
open(target, "w").write(text[:metal3.start(2)] + rectangles + text[metal3.end(2):])
print(f"keep-out opened on Metal3 in {target}")
