#!/usr/bin/env python3
"""Reach of the spare cell modules over the unit areas, and the clock of each spare flop.

A spare cell is named PREFIX spare_MODULE_KIND_COUNT, where PREFIX is the
prefix of the unit that it stands in. Every point of a unit's boxes must lie
within the reach of the centre of one of that unit's modules, every cell of a
module inside its unit's boxes, and every spare flop on the clock that most
of its unit's flops run on. Units without name prefixes (the free clock's
gate group, port boxes) hold no logic of their own and are not measured.
"""

import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_placement  # noqa: E402
from unit_placement import InputError  # noqa: E402

SPARE = re.compile(r"^(?P<prefix>.*?)spare_(?P<module>\d+)_(?P<kind>[a-z0-9]+)_(?P<count>\d+)$")
FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
# grid of the points measured in each box, in um
STEP = 5.0
MAX_NAMED = 20


def read_layout(path, masters):
    """Components as unit_placement reads them, and nets with their ports too."""
    design = unit_placement.Design()
    nets = {}
    for section, words in unit_placement.def_statements(path):
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 4 and words[3].isdigit():
                design.scale = int(words[3])
            continue
        if section == "COMPONENTS":
            unit_placement.read_component(path, design, masters, words)
        elif section == "NETS":
            name = unit_placement.unescape(words[1])
            pins = []
            ports = []
            position = 2
            while position + 3 < len(words) and words[position] == "(" and words[position + 3] == ")":
                owner, pin = words[position + 1], words[position + 2]
                position += 4
                if owner == "PIN":
                    ports.append(pin)
                    continue
                cell = design.index.get(unit_placement.unescape(owner))
                if cell is None:
                    raise InputError(f"{path}: net {name} names {owner}, which is no component")
                pins.append((cell, pin))
            nets[name] = (pins, ports)
    if design.scale is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    design.places = [(x / design.scale, y / design.scale, rotated) for x, y, rotated in design.places]
    return design, nets


class Clocks:
    """The clock port behind a cell's pin, through buffers, inverters and clock gates."""

    def __init__(self, design, nets):
        self.design = design
        self.net_of = {}
        self.driver = {}
        self.ports = {}
        for name, (pins, ports) in nets.items():
            self.ports[name] = ports
            for cell, pin in pins:
                self.net_of[(cell, pin)] = name
                if pin in design.masters[cell].outputs:
                    self.driver[name] = cell

    def port(self, cell, pin):
        net = self.net_of.get((cell, pin))
        for _ in range(100):
            if net is None:
                return None
            if self.ports.get(net):
                return self.ports[net][0]
            driver = self.driver.get(net)
            if driver is None:
                return None
            master = self.design.masters[driver].name
            if CLOCK_GATE.match(master):
                net = self.net_of.get((driver, "CLK"))
            elif CLOCK_BUFFER.match(master):
                net = self.net_of.get((driver, "A"))
            else:
                return None
        return None


def unit_of(name, prefixes):
    best = None
    length = 0
    for prefix, number in prefixes:
        if len(prefix) > length and name.startswith(prefix):
            best = number
            length = len(prefix)
    return best


def cell_box(design, cell):
    master = design.masters[cell]
    x, y, rotated = design.places[cell]
    width, height = (master.height, master.width) if rotated else (master.width, master.height)
    return x, y, x + width, y + height


def inside(x, y, boxes):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


def box_points(box):
    x1, y1, x2, y2 = box
    columns = max(1, math.ceil((x2 - x1) / STEP))
    lines = max(1, math.ceil((y2 - y1) / STEP))
    for column in range(columns + 1):
        x = x1 + (x2 - x1) * column / columns
        for line in range(lines + 1):
            yield x, y1 + (y2 - y1) * line / lines


def main():
    parser = unit_placement.arguments(__doc__.splitlines()[0])
    parser.add_argument("--reach", type=float, default=150.0, help="largest distance from a module's centre, um")
    args = parser.parse_args()

    failures = []
    try:
        masters = unit_placement.read_lefs(args.lef)
        units = unit_placement.read_units(args.units)
        design, nets = read_layout(args.def_file, masters)
    except InputError as error:
        print(f"spare_coverage: FAIL, {error}")
        return 1

    prefixes = [(prefix, number) for number, unit in enumerate(units) for prefix in unit["prefixes"]]
    clocks = Clocks(design, nets)

    # the clock of most of each unit's flops
    flop_clocks = defaultdict(Counter)
    for cell, master in enumerate(design.masters):
        if FLOP.match(master.name):
            number = unit_of(design.names[cell], prefixes)
            if number is not None:
                flop_clocks[number][clocks.port(cell, "CLK")] += 1
    domains = {number: counts.most_common(1)[0][0] for number, counts in flop_clocks.items()}

    # modules, by unit prefix and number
    modules = defaultdict(list)
    for cell, name in enumerate(design.names):
        match = SPARE.match(name)
        if match:
            modules[(match["prefix"], int(match["module"]))].append(cell)
    if not modules:
        failures.append(f"no spare cells (named PREFIX spare_MODULE_KIND_COUNT) in {args.def_file}")

    centres = defaultdict(list)
    flops = Counter()
    for (prefix, module), cells in sorted(modules.items()):
        label = f"{prefix}spare_{module:02d}"
        number = unit_of(prefix, prefixes)
        if number is None:
            failures.append(f"module {label} has no unit")
            continue
        unit = units[number]
        boxes = [cell_box(design, cell) for cell in cells]
        outside = [design.names[cell] for cell, box in zip(cells, boxes)
                   if not inside((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, unit["boxes"])]
        if outside:
            failures.append(f"module {label} has {len(outside)} cells outside the boxes of {unit['name']}, "
                            f"such as {outside[0]}")
        centres[number].append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
        for cell in cells:
            if not FLOP.match(design.masters[cell].name):
                continue
            flops[number] += 1
            clock = clocks.port(cell, "CLK")
            if clock is None or clock != domains.get(number):
                failures.append(f"spare flop {design.names[cell]} runs on {clock or 'no clock port'}, "
                                f"but {unit['name']} runs on {domains.get(number)}")

    # reach over every point of each unit's boxes
    rows = []
    for number, unit in enumerate(units):
        if not unit["prefixes"]:
            continue
        worst = (0.0, None)
        if centres[number]:
            for box in unit["boxes"]:
                for x, y in box_points(box):
                    nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres[number])
                    if nearest > worst[0]:
                        worst = (nearest, (x, y))
            if worst[0] > args.reach:
                failures.append(f"{unit['name']} has points {worst[0]:.1f} um from its nearest module, "
                                f"such as ({worst[1][0]:.1f}, {worst[1][1]:.1f}); the reach is {args.reach:.0f} um")
        else:
            failures.append(f"{unit['name']} has no spare modules")
        verdict = "ok" if centres[number] and worst[0] <= args.reach else "fail"
        rows.append([unit["name"], str(domains.get(number)), str(len(centres[number])), str(flops[number]),
                     f"{worst[0]:.1f}", verdict])

    header = ["unit", "clock", "modules", "spare flops", "farthest point (um)", "result"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    print(f"spare_coverage: {args.def_file}, {len(modules)} modules, "
          f"{sum(len(cells) for cells in modules.values())} spare cells, reach {args.reach:.0f} um")
    print()
    for row in [header] + rows:
        print("  ".join([row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]))
    print()
    for text in failures[:MAX_NAMED]:
        print(f"spare_coverage: FAIL, {text}")
    if len(failures) > MAX_NAMED:
        print(f"spare_coverage: FAIL, {len(failures) - MAX_NAMED} more faults")
    if failures:
        return 1
    print("spare_coverage: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
