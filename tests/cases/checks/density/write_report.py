#!/usr/bin/env python3
"""Write a small density report in the kit's format with a marker for each rule named."""

import sys

import klayout.db as db
import klayout.rdb as rdb

target, rules = sys.argv[1], sys.argv[2:]
report = rdb.ReportDatabase("density")
report.top_cell_name = "foa"
cell = report.create_cell("foa")
for rule in ["M1.j", "M2.j", "TM1.c", "TM2.c"]:
    category = report.create_category(rule)
    if rule in rules:
        item = report.create_item(cell.rdb_id(), category.rdb_id())
        item.add_value(db.DBox(0, 0, 800, 800))
report.save(target)
print(f"{target}: markers for {', '.join(rules) or 'no rule'}")
