#!/usr/bin/env python3
"""Add one TopMetal2 rectangle inside a cell of a copy of a GDS."""

import sys

import klayout.db as kdb

source, target, cell_name = sys.argv[1:4]
layout = kdb.Layout()
layout.read(source)
cell = layout.cell(cell_name)
if cell is None:
    sys.exit(f"{source}: no cell {cell_name}")

# 10 x 10 um at the cell's southwest corner, on TopMetal2 drawing (134/0)
corner = cell.dbbox().p1
cell.shapes(layout.layer(134, 0)).insert(kdb.DBox(corner.x, corner.y, corner.x + 10.0, corner.y + 10.0))
layout.write(target)
print(f"one TopMetal2 shape added to {cell_name} in {target}")
