#!/usr/bin/env python3
"""Swap the places of the stage 0 and stage 4 frame buffers in a copy of a placed DEF."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

place = {}
for stage in ("0", "4"):
    pattern = r"^\s*- u_framebuf\.g_port\\\[%s\\\]\.u_port\.u_sram\.u_macro \S+ \+ FIXED (\( -?\d+ -?\d+ \) \S+) ;" % stage
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"{source}: the stage {stage} frame buffer is not placed")
    place[stage] = match

first, second = sorted(place.values(), key=lambda match: match.start(1))
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
        + first.group(1) + text[second.end(1):])
open(target, "w").write(text)
print(f"stage 0 and stage 4 frame buffers swapped in {target}")
