#!/usr/bin/env python3
"""Draw one Metal3 rectangle inside the keep-out of a copy of the GDS."""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.cell("foa")
if top is None:
    sys.exit(f"{source}: no cell foa")
metal3 = layout.layer(30, 0)
top.shapes(metal3).insert(db.DBox(100.0, 100.0, 101.0, 110.0))
layout.write(target)
print(f"one Metal3 shape at (100, 100) in {target}")
