#!/usr/bin/env python3
"""Clock every flop of the averager straight from clk in a copy of a netlist."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

flop = re.compile(r"(sg13g2_s?df\w+\s+\\?u_averager\.\S*\s*\()(.*?)(\);)", re.S)
moved = 0


def reclock(match):
    global moved
    pins, count = re.subn(r"\.CLK\(\s*[^)]*?\s*\)", ".CLK(clk)", match.group(2))
    moved += count
    return match.group(1) + pins + match.group(3)


text = flop.sub(reclock, text)
if moved == 0:
    sys.exit(f"{source}: no averager flop found")
open(target, "w").write(text)
print(f"{moved} averager flops clocked from clk in {target}")
