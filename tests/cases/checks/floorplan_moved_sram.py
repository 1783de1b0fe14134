#!/usr/bin/env python3
"""Move the stage 0 frame buffer 50 um west, into its channel, in a copy of a placed DEF."""

import re
import sys

source, target = sys.argv[1:3]
SHIFT_UM = 50

text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
sram = re.compile(r"(^\s*- u_framebuf\.g_port\\\[0\\\]\.u_port\.u_sram\.u_macro \S+ \+ FIXED \( )(-?\d+)( -?\d+ \))", re.M)
match = sram.search(text)
if not match:
    sys.exit(f"{source}: the stage 0 frame buffer is not placed")

x = int(match.group(2)) - SHIFT_UM * units
open(target, "w").write(text[:match.start(2)] + str(x) + text[match.end(2):])
print(f"stage 0 frame buffer moved to x = {x / units:.2f} um in {target}")
