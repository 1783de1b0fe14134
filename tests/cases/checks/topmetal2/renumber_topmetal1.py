#!/usr/bin/env python3
"""Move every TopMetal1 shape of a copy of a GDS to an unused layer, as a wrong layer map would."""

import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)

moved = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer == 126:
        layout.set_info(index, kdb.LayerInfo(226, info.datatype))
        moved += 1
if not moved:
    sys.exit(f"{source}: no TopMetal1 layer")
layout.write(target)
print(f"{moved} TopMetal1 layers renumbered to 226 in {target}")
