#!/usr/bin/env python3
"""Swap the scan inputs of chains 0 and 1 in a copy of a stitched netlist."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

swap = {"scan_in[0]": "scan_in[1]", "scan_in[1]": "scan_in[0]"}
text, count = re.subn(r"scan_in\[[01]\]", lambda match: swap[match.group(0)], text)
if count < 2:
    sys.exit(f"{source}: scan_in[0] and scan_in[1] are not both connected")

open(target, "w").write(text)
print(f"scan_in[0] and scan_in[1] swapped in {target} ({count} connections)")
