#!/usr/bin/env python3
"""Add a placed buffer with no connections, first among the components of a copy of a placed DEF."""

import re
import sys

source, target = sys.argv[1:3]
NAME = "stray_buffer"

planted = False
centre = None
with open(source) as lines, open(target, "w") as output:
    for line in lines:
        if line.startswith("DIEAREA"):
            x1, y1, x2, y2 = (int(value) for value in re.findall(r"-?\d+", line))
            centre = f"{(x1 + x2) // 2} {(y1 + y2) // 2}"
        match = re.match(r"^COMPONENTS (\d+) ;", line)
        if match and centre:
            output.write(f"COMPONENTS {int(match.group(1)) + 1} ;\n")
            output.write(f"    - {NAME} sg13g2_buf_1 + PLACED ( {centre} ) N ;\n")
            planted = True
            continue
        output.write(line)

if not planted:
    sys.exit(f"{source}: no COMPONENTS section")
print(f"{NAME} added with no connections in {target}")
