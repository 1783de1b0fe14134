#!/usr/bin/env python3
"""Write a small DRC report in the kit's format with one marker inside a placed cell."""

import sys

import klayout.db as db
import klayout.rdb as rdb

target = sys.argv[1]
report = rdb.ReportDatabase("drc_extra")
report.top_cell_name = "foa"
top = report.create_cell("foa")
cell = report.create_cell("sg13g2_dfrbp_1")
cell.add_reference(rdb.RdbReference(db.DCplxTrans(100.0, 200.0), top.rdb_id()))
for rule, description in [("M1.c", "Min. Metal1 enclosure of Cont = 0.0"),
                          ("LU.a", "Max. space from any portion of P+Activ inside NWell to an nSD-tie = 20.0")]:
    category = report.create_category(rule)
    category.description = description
    if rule == "M1.c":
        item = report.create_item(cell.rdb_id(), category.rdb_id())
        item.add_value(db.DEdgePair(db.DEdge(0.5, 1.0, 0.5, 1.2), db.DEdge(0.55, 1.2, 0.55, 1.0)))
report.save(target)
print(f"{target}: one M1.c marker in sg13g2_dfrbp_1")
