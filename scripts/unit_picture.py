#!/usr/bin/env python3
"""Draw the placed cells in one colour per unit, with the units' areas as outlines."""

import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_placement  # noqa: E402
import spare_coverage  # noqa: E402

DIE_WIDTH_PX = 940
LEGEND_WIDTH_PX = 240
MARGIN_PX = 10
WHITE = (255, 255, 255)
MACRO_GREY = (200, 200, 200)
NO_UNIT = (0, 0, 0)
# share of a unit's colour left in the cells behind the spares
PALE = 0.35
PALETTE = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
           (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (174, 199, 232),
           (255, 187, 120), (152, 223, 138), (255, 152, 150), (197, 176, 213), (196, 156, 148),
           (247, 182, 210), (219, 219, 141), (158, 218, 229), (57, 59, 121), (99, 121, 57)]


def colour(number):
    return PALETTE[number % len(PALETTE)]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))

    def fill(self, left, top, right, bottom, rgb):
        left = max(0, min(self.width - 1, left))
        right = max(left + 1, min(self.width, right))
        top = max(0, min(self.height - 1, top))
        bottom = max(top + 1, min(self.height, bottom))
        row = bytes(rgb) * (right - left)
        for y in range(top, bottom):
            start = 3 * (y * self.width + left)
            self.pixels[start:start + len(row)] = row

    def write_ppm(self, path):
        with open(path, "wb") as handle:
            handle.write(f"P6 {self.width} {self.height} 255\n".encode())
            handle.write(self.pixels)


def main():
    parser = unit_placement.arguments(__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--spares", type=float, metavar="REACH",
                        help="draw the cells pale, the spare cells black and each spare module's reach around it")
    args = parser.parse_args()

    try:
        design, units, assignment = unit_placement.load(args)
    except unit_placement.InputError as error:
        print(f"unit_picture: {error}")
        return 1
    results = unit_placement.measure(design, units, assignment)

    die_x1, die_y1, die_x2, die_y2 = design.die
    scale = DIE_WIDTH_PX / (die_x2 - die_x1)
    die_height_px = round((die_y2 - die_y1) * scale)
    width = DIE_WIDTH_PX + 2 * MARGIN_PX + LEGEND_WIDTH_PX
    height = max(die_height_px + 2 * MARGIN_PX, 40 + 22 * (len(units) + 2))

    def to_px(x, y):
        return MARGIN_PX + (x - die_x1) * scale, MARGIN_PX + (die_y2 - y) * scale

    # SRAMs first, then the cells on top
    canvas = Canvas(width, height)
    macros = []
    for cell, master in enumerate(design.masters):
        x, y, rotated = design.places[cell]
        cell_width, cell_height = (master.height, master.width) if rotated else (master.width, master.height)
        left, top = to_px(x, y + cell_height)
        right, bottom = to_px(x + cell_width, y)
        if master.kind.startswith("BLOCK"):
            macros.append((left, top, right, bottom))
            canvas.fill(round(left), round(top), round(right), round(bottom), MACRO_GREY)
    for cell, master in enumerate(design.masters):
        if not assignment.measured[cell]:
            continue
        x, y, rotated = design.places[cell]
        cell_width, cell_height = (master.height, master.width) if rotated else (master.width, master.height)
        left, top = to_px(x, y + cell_height)
        right, bottom = to_px(x + cell_width, y)
        number = assignment.unit[cell]
        canvas.fill(int(left), int(top), max(int(left) + 1, round(right)), max(int(top) + 1, round(bottom)),
                    NO_UNIT if number is None else colour(number))

    # spare cells over pale logic, each module with its reach
    modules = {}
    if args.spares:
        for cell, master in enumerate(design.masters):
            if not assignment.measured[cell]:
                continue
            x, y, rotated = design.places[cell]
            cell_width, cell_height = (master.height, master.width) if rotated else (master.width, master.height)
            left, top = to_px(x, y + cell_height)
            right, bottom = to_px(x + cell_width, y)
            match = spare_coverage.SPARE.match(design.names[cell])
            if match:
                box = modules.setdefault((match["prefix"], match["module"]), [x, y, x + cell_width, y + cell_height])
                box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + cell_width), max(box[3], y + cell_height)]
                continue
            number = assignment.unit[cell]
            rgb = NO_UNIT if number is None else colour(number)
            pale = tuple(round(255 - (255 - value) * PALE) for value in rgb)
            canvas.fill(int(left), int(top), max(int(left) + 1, round(right)), max(int(top) + 1, round(bottom)), pale)
        for x1, y1, x2, y2 in modules.values():
            left, top = to_px(x1, y2)
            right, bottom = to_px(x2, y1)
            canvas.fill(int(left) - 1, int(top) - 1, round(right) + 1, round(bottom) + 1, NO_UNIT)

    # outlines and legend, drawn by ImageMagick over the cells
    draw = ["font-size 13", "stroke-width 1", "fill none", "stroke black"]
    left, top = to_px(die_x1, die_y2)
    right, bottom = to_px(die_x2, die_y1)
    draw.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
    draw.append("stroke rgb(90,90,90)")
    for macro in macros:
        draw.append("rectangle {:.1f},{:.1f} {:.1f},{:.1f}".format(*macro))
    # each outline on a white band, so that it shows over cells of its own colour
    for number, unit in enumerate(units):
        for stroke, width_px in (("white", 4), ("rgb({},{},{})".format(*colour(number)), 2)):
            draw += [f"stroke {stroke}", f"stroke-width {width_px}"]
            for x1, y1, x2, y2 in unit["boxes"]:
                left, top = to_px(x1, y2)
                right, bottom = to_px(x2, y1)
                draw.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")

    if modules:
        draw += ["stroke rgb(60,60,60)", "stroke-width 1", "fill none"]
        for x1, y1, x2, y2 in modules.values():
            centre_x, centre_y = to_px((x1 + x2) / 2, (y1 + y2) / 2)
            draw.append(f"circle {centre_x:.1f},{centre_y:.1f} {centre_x + args.spares * scale:.1f},{centre_y:.1f}")

    legend_x = DIE_WIDTH_PX + 2 * MARGIN_PX + 10
    draw += ["stroke none", "fill black", f"text {legend_x},{MARGIN_PX + 14} 'unit, share inside'"]
    entries = [(unit["name"], f"{100 * result['share']:.1f}%", colour(number))
               for number, (unit, result) in enumerate(zip(units, results))]
    entries.append((f"no unit ({len(assignment.unassigned)})", "", NO_UNIT))
    entries.append(("SRAM", "", MACRO_GREY))
    if modules:
        entries.append((f"spare module ({len(modules)})", f"{args.spares:.0f} um", NO_UNIT))
    for row, (name, share, rgb) in enumerate(entries):
        y = MARGIN_PX + 40 + 22 * row
        draw.append("fill rgb({},{},{})".format(*rgb))
        draw.append(f"rectangle {legend_x},{y - 11} {legend_x + 14},{y + 3}")
        draw.append("fill black")
        draw.append("text {},{} '{}'".format(legend_x + 22, y, name.replace("'", "")))
        draw.append(f"text {legend_x + 150},{y} '{share}'")

    # The machine's ImageMagick policy refuses to read a drawing from a
    # file, so the drawing goes on the command line.
    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.out))) as work:
        raster = os.path.join(work, "cells.ppm")
        canvas.write_ppm(raster)
        result = subprocess.run(["convert", raster, "-font", "DejaVu-Sans", "-draw", "\n".join(draw), args.out],
                                capture_output=True, text=True)
    if result.returncode != 0:
        print(f"unit_picture: convert failed: {result.stderr.strip()}")
        return 1
    print(f"unit_picture: {args.out}, {width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
