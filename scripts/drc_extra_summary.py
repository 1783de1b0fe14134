#!/usr/bin/env python3
"""Markers of the kit's DRC report, rule by rule, with where the first ones lie."""

import argparse
import os
import sys

import klayout.db as db
import klayout.rdb as rdb


def fail(message):
    print(f"drc_extra: FAIL, {message}")
    sys.exit(1)


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def load(path):
    if not os.path.isfile(path):
        fail(f"no report at {path}")
    database = rdb.ReportDatabase("")
    try:
        database.load(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    return database


def categories(database):
    pending = list(database.each_category())
    while pending:
        category = pending.pop(0)
        yield category
        pending.extend(category.each_sub_category())


def value_box(value):
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    if value.is_text():
        return value.text().bbox()
    return None


# In a deep run a marker lies in the cell that holds the shapes, so we
# follow the first placement of that cell up to the top cell.
def to_top(database, cell):
    trans = db.DCplxTrans()
    for _ in range(64):
        references = list(cell.each_reference())
        if not references:
            break
        trans = references[0].trans * trans
        cell = database.cell_by_id(references[0].parent_cell_id)
    return trans


def where(database, item):
    cell = database.cell_by_id(item.cell_id())
    boxes = [value_box(value) for value in item.each_value()]
    boxes = [box for box in boxes if box is not None]
    if not boxes:
        return f"{cell.name()}: no geometry"
    box = db.DBox()
    for one in boxes:
        box += one
    text = f"{cell.name()} ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})"
    if cell.name() != database.top_cell_name:
        top = to_top(database, cell) * box
        text += f", at ({top.left:.3f}, {top.bottom:.3f}; {top.right:.3f}, {top.top:.3f}) in the top cell"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the kit's .lyrdb report")
    parser.add_argument("--places", type=int, default=3, help="markers shown for each rule")
    args = parser.parse_args()

    database = load(args.report)
    rules = list(categories(database))
    if not rules:
        fail(f"{args.report} has no rule categories, so no deck ran")

    broken = []
    for category in rules:
        items = list(database.each_item_per_category(category.rdb_id()))
        if not items:
            continue
        broken.append((category, items))

    print(f"drc_extra: {count(len(rules), 'rule')} in {args.report}")
    for category, items in broken:
        print(f"  {category.name()}: {count(len(items), 'marker')}, {category.description.strip()}")
        for item in items[:args.places]:
            print(f"    {where(database, item)}")

    if broken:
        total = sum(len(items) for _, items in broken)
        names = ", ".join(category.name() for category, _ in broken)
        fail(f"{count(total, 'marker')} of {count(len(broken), 'rule')}: {names}")
    print("drc_extra: PASS, no markers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
