#!/usr/bin/env python3
"""Pin coordinates of the macro, from its LEF abstract or its routed DEF, as an RST page."""

import argparse
import re
import sys
from collections import defaultdict

SUPPLY_USES = ("POWER", "GROUND")


class PinError(Exception):
    pass


def place(rect, origin, orientation):
    x1, y1, x2, y2 = rect
    ox, oy = origin
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }
    if orientation not in turns:
        raise PinError(f"unknown pin orientation {orientation}")
    corners = [turns[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = sorted(x + ox for x, _ in corners)
    ys = sorted(y + oy for _, y in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise PinError(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale

    pins = []
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (shapes and location):
            raise PinError(f"{path}: pin {name} has no placed shape")
        origin = (int(location.group(1)), int(location.group(2)))
        rects = []
        for layer, *corners in shapes:
            x1, y1, x2, y2 = place(tuple(int(value) for value in corners), origin, location.group(3))
            rects.append((layer, x1 / scale, y1 / scale, x2 / scale, y2 / scale))
        pins.append({"name": name, "direction": direction.group(1) if direction else "INOUT",
                     "use": use.group(1) if use else "SIGNAL", "rects": rects})
    return width, height, pins


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise PinError(f"{path} has no SIZE")
    pins = []
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) >= 2 and "ANTENNA" not in line:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise PinError(f"{path}: pin {name} has a RECT before its LAYER")
                rects.append((layer, *(float(value) for value in words[1:5])))
        if not rects:
            raise PinError(f"{path}: pin {name} has no shape")
        pins.append({"name": name, "direction": direction.group(1) if direction else "INOUT",
                     "use": use.group(1) if use else "SIGNAL", "rects": rects})
    return float(size.group(1)), float(size.group(2)), pins


def edge(rect, width, height):
    _, x1, y1, x2, y2 = rect
    for name, touches in (("north", y2 >= height - 1e-3), ("south", y1 <= 1e-3),
                          ("west", x1 <= 1e-3), ("east", x2 >= width - 1e-3)):
        if touches:
            return name
    return None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def rst_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        return ("   " + " ".join(str(value).ljust(width) for value, width in zip(row, widths))).rstrip()

    return [f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the macro's LEF abstract or its routed DEF")
    parser.add_argument("--out", required=True, help="RST page to write")
    args = parser.parse_args()

    try:
        reader = read_lef if args.source.endswith(".lef") else read_def
        width, height, pins = reader(args.source)
        signals = []
        supplies = defaultdict(list)
        for pin in pins:
            if pin["use"] in SUPPLY_USES:
                supplies[pin["name"]].extend(pin["rects"])
                continue
            if len(pin["rects"]) != 1:
                raise PinError(f"pin {pin['name']} has {len(pin['rects'])} shapes")
            rect = pin["rects"][0]
            side = edge(rect, width, height)
            if side is None:
                raise PinError(f"pin {pin['name']} does not reach an edge of the {width} x {height} um outline")
            signals.append((pin, rect, side))
        if not signals or not supplies:
            raise PinError(f"{args.source} has no signal pins or no supply pins")
    except (OSError, PinError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    kind = "LEF abstract" if reader is read_lef else "routed DEF"
    lines = [f".. Generated by scripts/pin_table.py from the {kind} of foa (make pin-table). Do not edit.", ""]
    lines.append(f"The outline is {width:.2f} x {height:.2f} um. Coordinates are the centre of each pin's "
                 "shape in um from the southwest corner of the macro.")
    lines.append("")

    rows = []
    order = {"north": 0, "south": 1, "west": 2, "east": 3}
    def along(item):
        _, x1, y1, x2, y2 = item[1]
        position = (x1 + x2) / 2 if item[2] in ("north", "south") else (y1 + y2) / 2
        return (order[item[2]], position, natural(item[0]["name"]))

    for pin, (layer, x1, y1, x2, y2), side in sorted(signals, key=along):
        rows.append((f"``{pin['name']}``", pin["direction"].lower(), layer, side,
                     f"{(x1 + x2) / 2:.3f}", f"{(y1 + y2) / 2:.3f}", f"{x2 - x1:.2f} x {y2 - y1:.2f}"))
    lines += rst_table("Signal pins", ("Pin", "Direction", "Layer", "Edge", "x", "y", "Size (um)"), rows)

    # Straps are grouped by their extent, since those over the keep-out are
    # cut short at its top.
    rows = []
    for net, rects in sorted(supplies.items()):
        groups = defaultdict(list)
        for layer, x1, y1, x2, y2 in rects:
            groups[(layer, round(x2 - x1, 3), round(y1, 2))].append(((x1 + x2) / 2, round(y2, 2)))
        for (layer, strap_width, bottom), straps in sorted(groups.items(), key=lambda item: min(item[1])):
            centres = sorted(centre for centre, _ in straps)
            tops = sorted({top for _, top in straps})
            pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            rows.append((f"``{net}``", layer, len(centres), f"{strap_width:g}",
                         ", ".join(f"{value:g}" for value in pitches) or "-",
                         f"{centres[0]:.3f}", f"{centres[-1]:.3f}", f"{bottom:.2f}",
                         ", ".join(f"{value:.2f}" for value in tops)))
    lines += rst_table("Supply pins", ("Net", "Layer", "Straps", "Width", "Pitch", "First x", "Last x",
                                       "Bottom y", "Top y"), rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pin_table: {len(signals)} signal pins and {len(supplies)} supply nets written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
