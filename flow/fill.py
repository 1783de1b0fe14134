#!/usr/bin/env python3
"""Add metal and Activ fill to the top cell of the merged GDS."""

import argparse
import multiprocessing
import sys
import time

import klayout.db as kdb

# IHP SG13G2 layer numbers, the fill datatype and the SRAM macros' names
FILL_DATATYPE = 22
TRANS = 26
SRAM_PREFIX = "RM_IHPSG13"

# Fill is the free area of each layer cut into cells of a grid anchored at
# the die origin, less what is too narrow, so that neighbouring tiles never
# disagree. Cell sizes, gaps and widths keep to the kit's fill rules (metal
# fill 1 to 5 um wide and 0.42 um apart, TopMetal1 fill 5 to 10 um wide and
# 3 um apart, Activ fill 1 to 5 um wide). The clearance to drawn metal is
# 0.6 um where the rule asks for 0.42, to keep the coupling of fill to the
# signal wires small. Activ fill keeps 1.2 um from every placed cell, which
# covers its spacing to GatPoly, Cont and NWell, and puts no device layer
# over a cell.
LAYERS = [
    # name, layer, clearance, edge margin, cell, gap, least width
    ("Activ", 1, 1.2, 1.2, 4.6, 0.8, 1.0),
    ("Metal1", 8, 0.6, 1.0, 4.5, 0.5, 1.0),
    ("Metal2", 10, 0.6, 1.0, 4.5, 0.5, 1.0),
    ("Metal3", 30, 0.6, 1.0, 4.5, 0.5, 1.0),
    ("Metal4", 50, 0.6, 1.0, 4.5, 0.5, 1.0),
    ("Metal5", 67, 0.6, 1.0, 4.5, 0.5, 1.0),
    ("TopMetal1", 126, 3.2, 3.2, 9.8, 3.2, 5.0),
]

# worker state, set before the pool forks
LAYOUT = None
TOP = None
SETTINGS = None


def um(value):
    return int(round(value * 1000))


def layer_indexes(layout, number):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]


def shapes_near(layout, top, indexes, box, skipped=""):
    """Shapes of the layers in box, from every cell but those that match skipped, as one merged region."""
    region = kdb.Region()
    for index in indexes:
        shapes = top.begin_shapes_rec_touching(index, box)
        if skipped:
            shapes.unselect_cells(skipped)
        region.insert(shapes)
    region.merge()
    return region


def cell_outlines(top, box, vias):
    """Outlines of every cell placed in box, for Activ, which must not lie over a cell."""
    region = kdb.Region()
    for instance in top.each_overlapping_inst(box):
        if instance.cell_index not in vias:
            region.insert(instance.bbox())
    return region


def grid_cells(area, cell, gap):
    """Cells of the fill grid whose lower left corner lies in area."""
    step, side = um(cell + gap), um(cell)
    first_x = -(-area.left // step) * step
    first_y = -(-area.bottom // step) * step
    cells = kdb.Region()
    for x in range(first_x, area.right, step):
        for y in range(first_y, area.top, step):
            cells.insert(kdb.Box(x, y, x + side, y + side))
    return cells


def fill_tile(job):
    """Fill polygons for one tile: {layer number: [polygon, ...]}."""
    tile_x, tile_y = job
    layout, top, settings = LAYOUT, TOP, SETTINGS
    size = um(settings["tile"])
    tile = kdb.Box(tile_x, tile_y, tile_x + size, tile_y + size) & settings["die"]
    result = {}
    for name, number, clearance, margin, cell, gap, width in LAYERS:
        cells = grid_cells(tile, cell, gap)
        window = cells.bbox().enlarged(um(clearance + 1.0), um(clearance + 1.0))

        blocked = settings["srams"] & kdb.Region(window)
        if name == "Activ":
            blocked += cell_outlines(top, window, settings["vias"])
        else:
            blocked += shapes_near(layout, top, settings["indexes"][name], window, SRAM_PREFIX + "*")
        blocked += shapes_near(layout, top, settings["indexes"]["TRANS"], window)
        free = (settings["usable"][name] & cells) - blocked.sized(um(clearance))

        # Drop what is narrower than the least width, then every piece that
        # still has a narrow neck or notch.
        half = um(width / 2)
        fill = free.sized(-half).sized(half) & free
        faults = fill.width_check(um(width)).polygons(1) + fill.space_check(um(gap)).polygons(1)
        fill = fill.not_interacting(faults)
        result[number] = list(fill.each())
    return result


def main():
    global LAYOUT, TOP, SETTINGS
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="merged GDS")
    parser.add_argument("--out", required=True, help="filled GDS to write")
    parser.add_argument("--top", default="foa", help="name of the design's cell")
    parser.add_argument("--keepout", type=float, default=250.0, help="side of the southwest keep-out (um)")
    parser.add_argument("--tile", type=float, default=100.0, help="tile side (um)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"ERROR: {args.gds} holds no cell {args.top}")
        return 1
    if len(layout.top_cells()) != 1:
        print(f"ERROR: {args.gds} has {len(layout.top_cells())} top cells")
        return 1
    if layout.dbu != 0.001:
        print(f"ERROR: {args.gds} has a database unit of {layout.dbu} um, not 0.001")
        return 1

    die = top.bbox()
    keepout = kdb.Box(die.left, die.bottom, die.left + um(args.keepout), die.bottom + um(args.keepout))

    # The SRAMs are left alone on every layer, since their own metal is dense
    # enough. Their outlines stand for their thousands of shapes.
    srams = kdb.Region([instance.bbox() for instance in top.each_inst()
                        if instance.cell.name.startswith(SRAM_PREFIX)])
    print(f"{srams.count()} SRAMs, keep-out {keepout.to_dtype(layout.dbu)} um")

    # Nothing may be drawn in the keep-out, so fill keeps its edge margin from
    # it as from the die's edge.
    usable = {}
    for name, number, clearance, margin, *_ in LAYERS:
        inner = kdb.Region(die.enlarged(-um(margin), -um(margin)))
        usable[name] = inner - kdb.Region(keepout.enlarged(um(margin), um(margin)))

    SETTINGS = {
        "die": die,
        "tile": args.tile,
        "vias": {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA")},
        "srams": srams,
        "usable": usable,
        "indexes": {name: layer_indexes(layout, number) for name, number, *_ in LAYERS} | {"TRANS": layer_indexes(layout, TRANS)},
    }
    LAYOUT, TOP = layout, top

    # tiles of the die, shared out to workers that fork with the layout read
    step = um(args.tile)
    jobs = [(x, y) for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        results = pool.map(fill_tile, jobs, chunksize=4)

    counts = {}
    for name, number, *_ in LAYERS:
        target = top.shapes(layout.layer(number, FILL_DATATYPE))
        count = 0
        for result in results:
            for polygon in result.get(number, []):
                target.insert(polygon)
                count += 1
        counts[name] = count
    layout.write(args.out)

    for name, count in counts.items():
        print(f"  {name:10s} {count:9d} fill shapes")
    print(f"Wrote {args.out}: {sum(counts.values())} fill shapes in {args.top}, "
          f"{len(jobs)} tiles of {args.tile:g} um, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
