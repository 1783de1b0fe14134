#!/usr/bin/env python3
"""Tie the enable of every clock gate high in a copy of a netlist."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

gate = re.compile(r"(sg13g2_s?lgcp_\d+\s+\\?\S+\s*\()(.*?)(\);)", re.S)
tied = 0


def tie(match):
    global tied
    pins, count = re.subn(r"\.GATE\(\s*[^)]*?\s*\)", ".GATE(1'b1)", match.group(2))
    tied += count
    return match.group(1) + pins + match.group(3)


text = gate.sub(tie, text)
if tied == 0:
    sys.exit(f"{source}: no clock gate found")
open(target, "w").write(text)
print(f"{tied} clock gates tied on in {target}")
