#!/usr/bin/env python3
"""No shape of any layer, in any cell, reaches into the fuse bank's keep-out in the GDS."""

import argparse
import collections
import sys

import klayout.db as db

# the kit's prBoundary layer, which outlines every cell
BOUNDARY = (189, 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="foa")
    parser.add_argument("--keepout", type=float, required=True, help="side of the southwest keep-out, um")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"check_keepout: FAIL, cannot read {args.gds}: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"check_keepout: FAIL, {args.gds} has no cell {args.top}")
        return 1
    if top.bbox().empty():
        print(f"check_keepout: FAIL, {args.top} is empty")
        return 1

    # Shapes that only touch the keep-out's edge are outside it.
    area = db.DBox(0, 0, args.keepout, args.keepout).to_itype(layout.dbu)
    inside = db.Region(area)
    found = collections.Counter()
    deepest = {}
    for index in layout.layer_indexes():
        shapes_in = top.begin_shapes_rec_touching(index, area)
        # The top cell's own outline on the boundary layer spans the die.
        if (layout.get_info(index).layer, layout.get_info(index).datatype) == BOUNDARY:
            shapes_in.min_depth = 1
        shapes = db.Region(shapes_in)
        overlap = shapes & inside
        if overlap.is_empty():
            continue
        info = layout.get_info(index)
        found[str(info)] = overlap.count()
        deepest[str(info)] = overlap.bbox().to_dtype(layout.dbu)

    if found:
        for layer, count in sorted(found.items()):
            print(f"  layer {layer}: {count} shapes inside, bounding box {deepest[layer]}")
        print(f"check_keepout: FAIL, {sum(found.values())} shapes on {len(found)} layers inside the "
              f"{args.keepout:g} um keep-out")
        return 1
    print(f"check_keepout: PASS, nothing on any of {len(layout.layer_indexes())} layers inside the "
          f"{args.keepout:g} um keep-out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
