#!/usr/bin/env python3
"""Tie off the reset of the flop that drives reg_irq in a copy of a netlist."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# the instance whose Q is the port itself
instance = re.compile(r"(sg13g2_\w*dfrbp\w*\s+\\?\S+\s*\((?:(?!\);).)*?\.Q\(reg_irq\)(?:(?!\);).)*?\);)", re.S)
match = instance.search(text)
if not match:
    sys.exit(f"{source}: no flop drives reg_irq")
flop, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", match.group(1))
if count != 1:
    sys.exit(f"{source}: the reg_irq flop has {count} reset pins")

open(target, "w").write(text[:match.start()] + flop + text[match.end():])
print(f"reset of the reg_irq flop tied off in {target}")
