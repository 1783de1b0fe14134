#!/usr/bin/env python3
"""Merge the routed DEF with the kit's cell and SRAM layouts into one GDS."""

import argparse
import os
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--top", default="foa", help="name of the design's cell")
    args = parser.parse_args()

    tech_file = os.environ["KLAYOUT_TECH"]
    lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["SRAM_LEFS"].split()
    cell_layouts = os.environ["CELL_GDS"].split()

    # The kit's layer map is named relative to its technology file. Every
    # path is made absolute, because KLayout would otherwise look for it
    # beside the DEF and drop the vias with only a warning.
    technology = kdb.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), config.map_file)
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"ERROR: {args.def_file} holds no cell {args.top}")
        return 1

    # Cells come in from the DEF with their LEF outlines only. They are
    # emptied, and reading the kit's GDS then fills them by name. The DEF's
    # own vias keep their shapes.
    placed = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA_"):
            placed.add(cell.name)
            cell.clear()
    for path in cell_layouts:
        layout.read(path)

    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        print(f"ERROR: no layout for {len(empty)} placed cells, such as {', '.join(empty[:5])}")
        return 1

    # cells of the kit that the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.top_cells()):
        if cell.cell_index() not in used:
            layout.delete_cell_rec(cell.cell_index())
    if len(layout.top_cells()) != 1:
        print(f"ERROR: {len(layout.top_cells())} top cells after the merge")
        return 1

    layout.write(args.out)
    print(f"Wrote {args.out}: {len(placed)} cell types from {len(cell_layouts)} layouts, "
          f"{sum(1 for _ in top.each_inst())} instances in {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
