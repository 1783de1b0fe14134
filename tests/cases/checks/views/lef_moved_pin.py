#!/usr/bin/env python3
"""Shift the smp_valid pin 10 um east in a copy of the abstract LEF."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pin = re.search(r"^  PIN smp_valid\n.*?^  END smp_valid\n", text, re.S | re.M)
if not pin:
    sys.exit(f"{source}: no pin smp_valid")


def shifted(found):
    x1, y1, x2, y2 = (float(value) for value in found.group(1).split())
    return f"RECT  {x1 + 10:g} {y1:g} {x2 + 10:g} {y2:g} ;"


block = re.sub(r"RECT\s+([-\d.\s]+?)\s*;", shifted, pin.group(0))
open(target, "w").write(text[:pin.start()] + block + text[pin.end():])
print(f"smp_valid moved 10 um east in {target}")
