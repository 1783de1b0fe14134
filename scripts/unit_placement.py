#!/usr/bin/env python3
"""Share of each unit's cell area placed inside its own area of the core.

A cell belongs to the unit with the longest prefix of its name, a clock gate
whose CLK pin is on a unit's clock net to that unit, a buffer on a port's
net to the unit of that port, a repeater on the route of a clock gate's
enable to the unit of the logic that drives the route, and any other cell to
the unit of most of its loads, else of its drivers, counted in cells.
"""

import argparse
import fnmatch
import json
import math
import re
import sys
from collections import Counter

PLACED = ("PLACED", "FIXED", "FIRM", "COVER")
ROTATED = ("E", "W", "FE", "FW")
# physical cells, none of which is placed before routing
LEFT_OUT_CLASSES = ("SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP")
LEFT_OUT_MASTERS = re.compile(r"^sg13g2_(fill|decap|antenna)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
# port buffers, which hold repair may have turned into delay cells
PORT_BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
# repeaters that timing repair strings along a long net
REPEATER = re.compile(r"^sg13g2_(buf|inv)_")
UNIT_KEYS = {"name", "prefixes", "clock_net", "ports", "boxes", "min_share", "cell_area"}
MAX_NAMED = 20


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


# LEF: sizes, classes and pin directions

class Master:
    __slots__ = ("name", "kind", "width", "height", "outputs", "supplies", "pins")

    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.outputs = set()
        self.supplies = set()
        self.pins = set()


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"can't read LEF {path}: {error}")
        macro = None
        pin = None
        definitions = False
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or definitions:
                    definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None:
                    if words[0] == "MACRO" and len(words) >= 2:
                        macro = Master(words[1])
                        masters[macro.name] = macro
                    continue
                if pin is not None:
                    if words[0] == "END" and len(words) >= 2 and words[1] == pin:
                        pin = None
                    elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                        macro.outputs.add(pin)
                    elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                        macro.supplies.add(pin)
                    continue
                if words[0] == "CLASS":
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    try:
                        macro.width = float(words[1])
                        macro.height = float(words[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: unreadable SIZE of {macro.name}")
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro.pins.add(pin)
                elif words[0] == "END" and len(words) >= 2 and words[1] == macro.name:
                    macro = None
        if macro is not None:
            raise InputError(f"{path}: MACRO {macro.name} has no END")
    if not masters:
        raise InputError("no MACRO in any LEF given")
    for master in masters.values():
        if master.width is None:
            raise InputError(f"LEF MACRO {master.name} has no SIZE")
    return masters


# DEF: components and nets, read as a stream of statements

class Design:
    def __init__(self):
        self.scale = None
        self.die = None
        self.names = []
        self.masters = []
        self.places = []
        self.index = {}
        self.nets = {}
        self.net_ports = {}


SECTIONS = ("COMPONENTS", "NETS", "PINS", "SPECIALNETS", "BLOCKAGES", "VIAS", "REGIONS", "GROUPS",
            "NONDEFAULTRULES", "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES", "PROPERTYDEFINITIONS")
READ_SECTIONS = ("COMPONENTS", "NETS")


def def_statements(path):
    """Yield (section, words) for every statement of the DEF, one at a time."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"can't read DEF {path}: {error}")
    section = None
    words = []
    ended = False
    with handle:
        for line in handle:
            if not words:
                head = line.split(None, 2)
                if head[:1] == ["END"]:
                    if head[1:2] == ["DESIGN"] and section is None:
                        ended = True
                        break
                    if section is None or head[1:2] != [section]:
                        raise InputError(f"{path}: unexpected {line.strip()}")
                    section = None
                    continue
                if section is not None and section not in READ_SECTIONS:
                    continue
            if ";" in line:
                line = line.replace(";", " ; ")
            for word in line.split():
                if word != ";":
                    words.append(word)
                    continue
                if words:
                    yield section, words
                    if section is None and words[0] in SECTIONS:
                        section = words[0]
                words = []
    if not ended:
        raise InputError(f"{path}: ends before END DESIGN")


def read_def(path, masters):
    design = Design()
    declared = {}
    seen = Counter()
    for section, words in def_statements(path):
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 4 and words[3].isdigit():
                design.scale = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise InputError(f"{path}: DIEAREA is not a rectangle")
                design.die = numbers
            elif words[0] in ("COMPONENTS", "NETS"):
                if len(words) != 2 or not words[1].isdigit():
                    raise InputError(f"{path}: unreadable {' '.join(words)}")
                declared[words[0]] = int(words[1])
            continue
        if section == "COMPONENTS":
            seen[section] += 1
            read_component(path, design, masters, words)
        elif section == "NETS":
            seen[section] += 1
            read_net(path, design, words)

    if design.scale is None or design.die is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS or no DIEAREA")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise InputError(f"{path}: no {section} section")
        if declared[section] != seen[section]:
            raise InputError(f"{path}: {section} declares {declared[section]} but holds {seen[section]}")
    design.die = [value / design.scale for value in design.die]
    design.places = [(x / design.scale, y / design.scale, rotated) for x, y, rotated in design.places]
    return design


def read_component(path, design, masters, words):
    if words[0] != "-" or len(words) < 3:
        raise InputError(f"{path}: unreadable component: {' '.join(words[:8])}")
    name = unescape(words[1])
    master = masters.get(words[2])
    if master is None:
        raise InputError(f"{path}: component {name} is a {words[2]}, which no LEF gives")
    place = None
    for position, word in enumerate(words):
        if word in PLACED:
            try:
                if words[position + 1] != "(" or words[position + 4] != ")":
                    raise ValueError
                place = (int(words[position + 2]), int(words[position + 3]), words[position + 5] in ROTATED)
            except (IndexError, ValueError):
                raise InputError(f"{path}: unreadable place of component {name}")
            break
    if place is None:
        raise InputError(f"{path}: component {name} is not placed")
    design.index[name] = len(design.names)
    design.names.append(name)
    design.masters.append(master)
    design.places.append(place)


def read_net(path, design, words):
    name = unescape(words[1])
    pins = []
    ports = []
    position = 2
    while position < len(words) and words[position] == "(":
        if position + 3 >= len(words) or words[position + 3] != ")":
            raise InputError(f"{path}: unreadable connection in net {name}")
        owner, pin = words[position + 1], words[position + 2]
        position += 4
        if owner == "PIN":
            ports.append(unescape(pin))
            continue
        if owner == "*":
            raise InputError(f"{path}: net {name} connects pin {pin} of every component, which is not read")
        cell = design.index.get(unescape(owner))
        if cell is None:
            raise InputError(f"{path}: net {name} names {owner}, which is no component")
        master = design.masters[cell]
        if pin not in master.pins:
            raise InputError(f"{path}: net {name} names pin {pin} of {owner}, which {master.name} does not have")
        if pin not in master.supplies:
            pins.append((cell, pin, pin in master.outputs))
    if position < len(words) and words[position] != "+":
        raise InputError(f"{path}: unreadable net {name} at '{words[position]}'")
    design.nets[name] = pins
    if ports:
        design.net_ports[name] = ports


# unit areas

def read_units(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except OSError as error:
        raise InputError(f"can't read unit areas {path}: {error}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON: {error}")
    if not isinstance(data, dict) or set(data) != {"units"} or not isinstance(data["units"], list):
        raise InputError(f"{path}: expected an object with the one key 'units', a list")
    if not data["units"]:
        raise InputError(f"{path}: no units")

    units = []
    names = set()
    owners = {}
    for number, entry in enumerate(data["units"]):
        if not isinstance(entry, dict) or not isinstance(entry.get("name"), str) or not entry["name"]:
            raise InputError(f"{path}: unit {number} has no name")
        name = entry["name"]
        unknown = set(entry) - UNIT_KEYS
        if unknown:
            raise InputError(f"{path}: unit {name} has unknown keys {sorted(unknown)}")
        if name in names:
            raise InputError(f"{path}: unit {name} appears twice")
        names.add(name)

        prefixes = entry.get("prefixes", [])
        clock_net = entry.get("clock_net")
        ports = entry.get("ports", [])
        if not isinstance(ports, list) or not all(isinstance(port, str) and port for port in ports):
            raise InputError(f"{path}: unit {name} has ports that are not a list of patterns")
        if not isinstance(prefixes, list) or not all(isinstance(prefix, str) and prefix for prefix in prefixes):
            raise InputError(f"{path}: unit {name} has prefixes that are not a list of names")
        if clock_net is not None and (not isinstance(clock_net, str) or not clock_net):
            raise InputError(f"{path}: unit {name} has a clock_net that is not a net name")
        if not prefixes and clock_net is None and not ports:
            raise InputError(f"{path}: unit {name} has no prefixes, clock_net or ports")
        for key in prefixes + ([f"clock net {clock_net}"] if clock_net else []) + [f"ports {port}" for port in ports]:
            if key in owners:
                raise InputError(f"{path}: {key} is given to both {owners[key]} and {name}")
            owners[key] = name

        boxes = entry.get("boxes")
        if not isinstance(boxes, list) or not boxes:
            raise InputError(f"{path}: unit {name} has no boxes")
        for box in boxes:
            if (not isinstance(box, list) or len(box) != 4
                    or not all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in box)
                    or box[0] >= box[2] or box[1] >= box[3]):
                raise InputError(f"{path}: unit {name} has a box that is not [x1, y1, x2, y2]: {box}")

        planned = entry.get("cell_area", 0)
        if isinstance(planned, bool) or not isinstance(planned, (int, float)) or planned < 0:
            raise InputError(f"{path}: unit {name} has a cell_area that is not an area")

        bound = entry.get("min_share")
        if isinstance(bound, bool) or not isinstance(bound, (int, float)) or not 0 < bound <= 1:
            raise InputError(f"{path}: unit {name} has no min_share between 0 and 1")
        units.append({"name": name, "prefixes": prefixes, "clock_net": clock_net, "ports": ports,
                      "boxes": [[float(value) for value in box] for box in boxes], "min_share": float(bound)})
    return units


# assignment of cells to units

class Assignment:
    def __init__(self, design, units):
        count = len(design.names)
        self.unit = [None] * count
        self.rule = [None] * count
        self.measured = [False] * count
        self.macros = 0
        self.left_out = 0
        self.rounds = 0
        self.problems = []

        for cell, master in enumerate(design.masters):
            words = master.kind.split()
            if LEFT_OUT_MASTERS.match(master.name) or any(word in LEFT_OUT_CLASSES for word in words):
                self.left_out += 1
            elif words[:1] in (["BLOCK"], ["PAD"], ["RING"], ["COVER"]):
                self.macros += 1
            else:
                self.measured[cell] = True

        self.by_prefix(design, units)
        self.by_clock_net(design, units)
        self.by_ports(design, units)
        self.by_connections(design, units)

    def by_prefix(self, design, units):
        prefixes = sorted(((prefix, number) for number, unit in enumerate(units) for prefix in unit["prefixes"]),
                          key=lambda item: -len(item[0]))
        used = Counter()
        for cell, name in enumerate(design.names):
            for prefix, number in prefixes:
                if name.startswith(prefix):
                    self.unit[cell] = number
                    self.rule[cell] = "prefix"
                    used[prefix] += 1
                    break
        for prefix, number in prefixes:
            if not used[prefix]:
                self.problems.append(f"prefix {prefix} of {units[number]['name']} matches no cell")

    def by_clock_net(self, design, units):
        for number, unit in enumerate(units):
            if unit["clock_net"] is None:
                continue
            pins = design.nets.get(unit["clock_net"])
            if pins is None:
                self.problems.append(f"clock net {unit['clock_net']} of {unit['name']} is not in the DEF")
                continue
            for cell, pin, _ in pins:
                if pin == "CLK" and CLOCK_GATE.match(design.masters[cell].name):
                    self.unit[cell] = number
                    self.rule[cell] = "clock net"

    def by_ports(self, design, units):
        patterns = [(pattern, number) for number, unit in enumerate(units) for pattern in unit["ports"]]
        used = Counter()
        for net, ports in design.net_ports.items():
            groups = {number for port in ports for pattern, number in patterns if fnmatch.fnmatchcase(port, pattern)}
            for pattern, number in patterns:
                if any(fnmatch.fnmatchcase(port, pattern) for port in ports):
                    used[pattern] += 1
            if len(groups) != 1:
                continue
            number = groups.pop()
            for cell, _, _ in design.nets[net]:
                if PORT_BUFFER.match(design.masters[cell].name):
                    self.unit[cell] = number
                    self.rule[cell] = "ports"
        for pattern, number in patterns:
            if not used[pattern]:
                self.problems.append(f"port pattern {pattern} of {units[number]['name']} matches no port")

    def by_connections(self, design, units):
        # drivers and loads of every net
        count = len(design.names)
        drives = [[] for _ in range(count)]
        reads = [[] for _ in range(count)]
        drivers = []
        loads = []
        for pins in design.nets.values():
            net = len(drivers)
            net_drivers = sorted({cell for cell, _, output in pins if output})
            net_loads = sorted({cell for cell, _, output in pins if not output})
            drivers.append(net_drivers)
            loads.append(net_loads)
            for cell in net_drivers:
                drives[cell].append(net)
            for cell in net_loads:
                reads[cell].append(net)

        def vote(cell, nets, others):
            seen = set()
            for net in nets:
                seen.update(other for other in others[net] if self.unit[other] is not None)
            seen.discard(cell)
            if not seen:
                return None
            # a tie goes to the unit listed first in the unit areas
            votes = Counter(self.unit[other] for other in seen)
            return max(votes, key=lambda number: (votes[number], -number))

        # Repeaters of a clock gate's enable route stand along the wire from
        # the unit that computes the enable to the gate stack, so they count
        # with that unit, not with the gates that they feed. A route from a
        # port's buffer keeps to the loads rule, because the port's unit is
        # only its row of buffers at the edge.
        def repeater(cell):
            return self.measured[cell] and self.unit[cell] is None and REPEATER.match(design.masters[cell].name)

        enable_route = {}

        def feeds_gates(cell, seen):
            if cell in enable_route:
                return enable_route[cell]
            if cell in seen or not drives[cell]:
                return False
            seen.add(cell)
            found = True
            for net in drives[cell]:
                pins = [(other, pin) for other, pin, output in design_pins[net] if not output]
                for other, pin in pins:
                    if CLOCK_GATE.match(design.masters[other].name) and pin == "GATE":
                        continue
                    if not (repeater(other) and feeds_gates(other, seen)):
                        found = False
            enable_route[cell] = found and any(design_pins[net] for net in drives[cell])
            return enable_route[cell]

        def route_source(cell):
            seen = set()
            while repeater(cell) and cell not in seen and len(reads[cell]) == 1:
                seen.add(cell)
                sources = drivers[reads[cell][0]]
                if len(sources) != 1:
                    return None
                cell = sources[0]
            if self.rule[cell] == "ports":
                return None
            return self.unit[cell]

        design_pins = list(design.nets.values())
        for cell in range(count):
            if repeater(cell) and feeds_gates(cell, set()):
                number = route_source(cell)
                if number is not None:
                    self.unit[cell] = number
                    self.rule[cell] = "enable route"

        # Loads rule to a fixed point, then one round of the drivers rule,
        # and again until neither rule gives a cell a unit. Each round reads
        # only the units of the round before, so the DEF's order does not
        # matter.
        pending = {cell for cell in range(count) if self.measured[cell] and self.unit[cell] is None}

        def settle(cells, nets, others, rule):
            found = {cell: vote(cell, nets[cell], others) for cell in sorted(cells)}
            found = {cell: number for cell, number in found.items() if number is not None}
            for cell, number in found.items():
                self.unit[cell] = number
                self.rule[cell] = rule
            pending.difference_update(found)
            self.rounds += 1
            return {driver for cell in found for net in reads[cell] for driver in drivers[net] if driver in pending}

        candidates = set(pending)
        while pending:
            while candidates:
                candidates = settle(candidates, drives, loads, "loads")
            before = len(pending)
            candidates = settle(pending, reads, drivers, "drivers")
            if len(pending) == before:
                break
        self.unassigned = sorted(pending)


# measure

def measure(design, units, assignment):
    results = [{"cells": 0, "area": 0.0, "inside": 0.0, "x": 0.0, "y": 0.0} for _ in units]
    for cell, number in enumerate(assignment.unit):
        if number is None or not assignment.measured[cell]:
            continue
        master = design.masters[cell]
        x, y, rotated = design.places[cell]
        width, height = (master.height, master.width) if rotated else (master.width, master.height)
        centre_x = x + width / 2
        centre_y = y + height / 2
        area = master.width * master.height
        result = results[number]
        result["cells"] += 1
        result["area"] += area
        result["x"] += area * centre_x
        result["y"] += area * centre_y
        if any(box[0] <= centre_x <= box[2] and box[1] <= centre_y <= box[3] for box in units[number]["boxes"]):
            result["inside"] += area
    for result in results:
        if result["area"] > 0:
            result["x"] /= result["area"]
            result["y"] /= result["area"]
            result["share"] = result["inside"] / result["area"]
        else:
            result["share"] = 0.0
    return results


def percent(share):
    # rounded down, so that a share just under its bound never prints as equal
    return f"{math.floor(10000 * share) / 100:.2f}"


def table_rows(units, results):
    rows = []
    for unit, result in zip(units, results):
        verdict = "no cells" if not result["cells"] else ("ok" if result["share"] >= unit["min_share"] else "below")
        rows.append([unit["name"], f"{result['cells']}", f"{result['area']:.1f}",
                     f"{result['x']:.1f}", f"{result['y']:.1f}",
                     percent(result["share"]), f"{100 * unit['min_share']:.1f}", verdict])
    return rows


HEADER = ["unit", "cells", "area (um2)", "centroid x", "centroid y", "inside (%)", "bound (%)", "result"]


def plain_table(rows):
    widths = [max(len(row[column]) for row in [HEADER] + rows) for column in range(len(HEADER))]
    lines = []
    for row in [HEADER] + rows:
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def rst_table(rows, title):
    widths = [max(len(row[column]) for row in [HEADER] + rows) for column in range(len(HEADER))]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    lines.append("   " + " ".join(value.ljust(width) for value, width in zip(HEADER, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + " ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def read_pending(path):
    try:
        with open(path) as handle:
            return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    except OSError as error:
        raise InputError(f"can't read {path}: {error}")


def load(args):
    masters = read_lefs(args.lef)
    units = read_units(args.units)
    design = read_def(args.def_file, masters)
    for unit in units:
        for box in unit["boxes"]:
            die = design.die
            if box[2] <= die[0] or box[0] >= die[2] or box[3] <= die[1] or box[1] >= die[3]:
                raise InputError(f"a box of {unit['name']} lies outside the die: {box}")
    return design, units, Assignment(design, units)


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--units", required=True, help="unit areas, JSON")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    return parser


def main():
    parser = arguments(__doc__.splitlines()[0])
    parser.add_argument("--rst", help="write the table as reStructuredText too")
    parser.add_argument("--pending", help="open items; a unit whose unit_share_NAME is listed there does not fail")
    args = parser.parse_args()

    try:
        listed = read_pending(args.pending) if args.pending else set()
        design, units, assignment = load(args)
    except InputError as error:
        print(f"unit_placement: FAIL, {error}")
        return 1

    results = measure(design, units, assignment)
    rows = table_rows(units, results)
    rules = Counter(rule for cell, rule in enumerate(assignment.rule) if assignment.measured[cell] and rule)
    measured = sum(assignment.measured)
    print(f"unit_placement: {args.def_file}, {measured} cells measured, {assignment.macros} macros "
          f"and {assignment.left_out} physical cells left out")
    print(f"unit_placement: units by prefix {rules['prefix']}, by clock net {rules['clock net']}, by ports {rules['ports']}, "
          f"by enable routes {rules['enable route']}, by loads {rules['loads']}, by drivers {rules['drivers']} "
          f"({assignment.rounds} rounds)")
    print()
    print(plain_table(rows))
    print()
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(rst_table(rows, "Cell area of each unit inside its area of the core"))

    failures = list(assignment.problems)
    open_items = []
    for unit, result in zip(units, results):
        if not result["cells"]:
            failures.append(f"{unit['name']} has no cells")
        elif result["share"] < unit["min_share"]:
            text = (f"{unit['name']} has {percent(result['share'])}% of its cell area inside its boxes, "
                    f"the bound is {100 * unit['min_share']:.1f}%")
            (open_items if f"unit_share_{unit['name']}" in listed else failures).append(text)
    if assignment.unassigned:
        failures.extend(f"no unit for {design.names[cell]}" for cell in assignment.unassigned[:MAX_NAMED])
        count = len(assignment.unassigned)
        shown = f", the first {MAX_NAMED} in the DEF named above" if count > MAX_NAMED else ""
        failures.append(f"{count} {'cell has' if count == 1 else 'cells have'} no unit{shown}")

    for text in open_items:
        print(f"unit_placement: open in signoff/pending, {text}")
    for text in failures:
        print(f"unit_placement: FAIL, {text}")
    if failures:
        return 1
    print("unit_placement: PASS" + (" but for the open items" if open_items else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
