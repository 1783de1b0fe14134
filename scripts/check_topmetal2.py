#!/usr/bin/env python3
"""Fail on any TopMetal2 or TopVia2 shape in a merged GDS, in every cell."""

import argparse
import sys

import klayout.db as kdb

# IHP SG13G2 GDS layer numbers
TOPMETAL1 = 126
TOPVIA2 = 133
TOPMETAL2 = 134
LAYER_NAMES = {TOPVIA2: "TopVia2", TOPMETAL2: "TopMetal2"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="foa", help="name of the design's cell")
    parser.add_argument("--show", type=int, default=5, help="places to print for each layer")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"check_topmetal2: FAIL, cannot read {args.gds}: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"check_topmetal2: FAIL, {args.gds} holds no cell {args.top}")
        return 1

    # A GDS read with the wrong layer map would have no TopMetal1 either, and
    # must not pass for want of TopMetal2.
    drawn = [index for index in layout.layer_indexes() if layout.get_info(index).layer == TOPMETAL1]
    if not any(not top.begin_shapes_rec(index).at_end() for index in drawn):
        print(f"check_topmetal2: FAIL, {args.top} has no shape on TopMetal1 (layer {TOPMETAL1}), "
              "so the layer numbers cannot be trusted")
        return 1

    # every cell of the file, placed or not, and every datatype and label
    failures = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in LAYER_NAMES:
            continue
        owners = {}
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                owners[cell.name] = count
        if not owners:
            continue
        failures += 1
        total = sum(owners.values())
        cells = ", ".join(f"{name} ({count})" for name, count in sorted(owners.items())[:args.show])
        print(f"check_topmetal2: FAIL, {LAYER_NAMES[info.layer]} {info.layer}/{info.datatype} has {total} "
              f"shape{'s' * (total != 1)} in {len(owners)} cell{'s' * (len(owners) != 1)}: {cells}")
        places = top.begin_shapes_rec(index)
        shown = 0
        while not places.at_end() and shown < args.show:
            box = places.shape().dbbox().transformed(places.dtrans())
            print(f"  at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um "
                  f"in {places.cell().name}")
            shown += 1
            places.next()

    if failures:
        return 1
    print(f"check_topmetal2: PASS, no TopMetal2 or TopVia2 in {args.gds} "
          f"({layout.cells()} cells, TopMetal1 present)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
