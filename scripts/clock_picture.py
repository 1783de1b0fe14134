#!/usr/bin/env python3
"""Draw a clock's tree over the routed layout, with the early SRAM clocks marked."""

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
from collections import deque

CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
EARLY_MASTER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")
SKIPPED_SECTIONS = ("SPECIALNETS", "BLOCKAGES", "VIAS", "REGIONS", "GROUPS", "NONDEFAULTRULES", "SCANCHAINS",
                    "FILLS", "STYLES", "PINPROPERTIES", "PROPERTYDEFINITIONS")
MARGIN_PX = 10
LEGEND_PX = 64

FREE_COLOUR = "#1f4fbf"
GATED_COLOUR = "#5fae5f"
EARLY_COLOUR = "#d62020"
SRAM_FILL = "#dcdcdc"
SRAM_EDGE = "#8c8c8c"


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


# LEF: sizes, pin directions and pin places

class Master:
    __slots__ = ("name", "kind", "width", "height", "inputs", "outputs", "supplies", "pin_points")

    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.inputs = set()
        self.outputs = set()
        self.supplies = set()
        self.pin_points = {}

    def passes_through(self):
        return len(self.inputs) == 1 and len(self.outputs) == 1


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"can't read LEF {path}: {error}")
        macro = None
        pin = None
        definitions = False
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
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
                if words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "DIRECTION":
                    if words[1] == "OUTPUT":
                        macro.outputs.add(pin)
                    elif words[1] == "INPUT":
                        macro.inputs.add(pin)
                elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    macro.supplies.add(pin)
                    macro.inputs.discard(pin)
                elif words[0] == "RECT" and pin not in macro.pin_points:
                    try:
                        x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    except ValueError:
                        raise InputError(f"{path}:{number}: unreadable RECT of {macro.name}/{pin}")
                    macro.pin_points[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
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
            elif words[0] == "END" and words[1:2] == [macro.name]:
                macro = None
        if macro is not None:
            raise InputError(f"{path}: MACRO {macro.name} has no END")
    if not masters:
        raise InputError("no MACRO in any LEF given")
    for master in masters.values():
        if master.width is None:
            raise InputError(f"LEF MACRO {master.name} has no SIZE")
    return masters


# DEF: die, components, the clock port and the nets that buffers or gates drive

class Design:
    def __init__(self):
        self.scale = None
        self.die = None
        self.cells = {}
        self.port_point = None
        self.nets = {}
        self.output_net = {}
        self.wanted_nets = {}


def place_point(master, x, y, orient, point):
    width, height = master.width, master.height
    px, py = point
    return {
        "N": (x + px, y + py), "S": (x + width - px, y + height - py),
        "FN": (x + width - px, y + py), "FS": (x + px, y + height - py),
        "W": (x + height - py, y + px), "E": (x + py, y + width - px),
        "FW": (x + py, y + px), "FE": (x + height - py, y + width - px),
    }.get(orient, (x + px, y + py))


def read_component(design, masters, words, path):
    if words[0] != "-" or len(words) < 3:
        raise InputError(f"{path}: unreadable component: {' '.join(words[:8])}")
    master = masters.get(words[2])
    if master is None:
        raise InputError(f"{path}: component {words[1]} is a {words[2]}, which no LEF gives")
    if not master.inputs and not master.outputs and not master.kind.startswith("BLOCK"):
        return
    for position, word in enumerate(words):
        if word in PLACED:
            try:
                x = int(words[position + 2]) / design.scale
                y = int(words[position + 3]) / design.scale
                orient = words[position + 5]
            except (IndexError, ValueError):
                raise InputError(f"{path}: unreadable place of component {words[1]}")
            design.cells[unescape(words[1])] = (master, x, y, orient)
            return


def read_port(design, words, port, path):
    if words[:2] != ["-", port]:
        return
    for position, word in enumerate(words):
        if word in PLACED:
            try:
                design.port_point = (int(words[position + 2]) / design.scale,
                                     int(words[position + 3]) / design.scale)
            except (IndexError, ValueError):
                raise InputError(f"{path}: unreadable place of port {port}")


def read_net(design, words, port, wanted):
    name = unescape(words[1])
    driver = None
    loads = []
    position = 2
    while position + 3 < len(words) and words[position] == "(" and words[position + 3] == ")":
        owner, pin = unescape(words[position + 1]), words[position + 2]
        position += 4
        if owner == "PIN":
            if pin == port:
                driver = ("PIN", pin)
            continue
        if (owner, pin) in wanted:
            design.wanted_nets[(owner, pin)] = name
        cell = design.cells.get(owner)
        if cell is None or pin in cell[0].supplies:
            continue
        if pin in cell[0].outputs:
            driver = (owner, pin)
        else:
            loads.append((owner, pin))
    if driver is None:
        return
    if driver[0] != "PIN":
        master = design.cells[driver[0]][0]
        if not (master.passes_through() or CLOCK_GATE.match(master.name)):
            return
        design.output_net[driver[0]] = name
    design.nets[name] = (driver, loads)


def read_def(path, masters, port, wanted):
    design = Design()
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"can't read DEF {path}: {error}")
    section = None
    words = []
    skipping = False
    ended = False
    with handle:
        try:
            for line in handle:
                text = line.strip()
                if section == "NETS":
                    # Only each net's connections are read. Its routing,
                    # which follows the first '+', is passed over.
                    if skipping:
                        skipping = not text.endswith(";")
                        continue
                    if text == "END NETS":
                        section = None
                        continue
                    words.extend(text.replace(";", " ; ").split())
                    stop = next((index for index, word in enumerate(words) if word in ("+", ";")), None)
                    if stop is None:
                        continue
                    read_net(design, words[:stop], port, wanted)
                    skipping = not text.endswith(";")
                    words = []
                    continue
                if section in ("COMPONENTS", "PINS"):
                    if text == f"END {section}":
                        section = None
                        continue
                    words.extend(text.replace(";", " ; ").split())
                    if words and words[-1] == ";":
                        if section == "COMPONENTS":
                            read_component(design, masters, words, path)
                        else:
                            read_port(design, words, port, path)
                        words = []
                    continue
                if section is not None:
                    if text == f"END {section}":
                        section = None
                    continue
                head = text.replace(";", " ; ").split()
                if not head:
                    continue
                if head[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design.scale = int(head[3])
                elif head[0] == "DIEAREA":
                    numbers = [int(word) for word in head if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4 or design.scale is None:
                        raise InputError(f"{path}: DIEAREA is not a rectangle after UNITS")
                    design.die = [value / design.scale for value in numbers]
                elif head[0] in ("COMPONENTS", "PINS", "NETS"):
                    if design.die is None:
                        raise InputError(f"{path}: {head[0]} before UNITS and DIEAREA")
                    section = head[0]
                    words = []
                elif head[0] in SKIPPED_SECTIONS:
                    section = head[0]
                elif head[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
        except UnicodeDecodeError as error:
            raise InputError(f"can't read DEF {path}: {error}")
    if not ended:
        raise InputError(f"{path}: ends before END DESIGN")
    if not design.cells:
        raise InputError(f"{path}: no placed components")
    return design


# early SRAM clocks and their leads

def read_leads(path):
    leads = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["corner"] == "slow":
                    leads[row["pin"]] = float(row["lead"])
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"can't read SRAM leads {path}: {error}")
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: not a table of pin, corner and lead ({error})")
    if not leads:
        raise InputError(f"{path}: no SRAM with a lead at the slow corner")
    pins = {}
    for pin, lead in leads.items():
        instance, _, terminal = pin.rpartition("/")
        if not instance or not terminal:
            raise InputError(f"{path}: {pin} is not an instance pin")
        pins[(instance, terminal)] = lead
    return pins


def short_name(instance):
    match = re.match(r"u_framebuf\.g_port\[(\d+)\]", instance)
    if match:
        return f"FB{match.group(1)}"
    return re.sub(r"^u_", "", instance.split(".")[0])


# tree walk

def pin_point(design, instance, pin):
    master, x, y, orient = design.cells[instance]
    point = master.pin_points.get(pin, (master.width / 2, master.height / 2))
    return place_point(master, x, y, orient, point)


def walk_tree(design, port):
    """Follow the port's net down through buffers and clock gates."""
    root = next((name for name, (driver, _) in design.nets.items() if driver == ("PIN", port)), None)
    if root is None:
        raise InputError(f"no net of port {port} in the DEF")
    if design.port_point is None:
        raise InputError(f"port {port} is not placed in the DEF")
    lines = []
    tree_cells = {}
    feeding = {}
    drawn_nets = 0
    sinks = 0
    queue = deque([(root, design.port_point, False)])
    seen = {root}
    while queue:
        net, start, gated = queue.popleft()
        drawn_nets += 1
        for instance, pin in design.nets[net][1]:
            master = design.cells[instance][0]
            if not master.outputs:
                continue
            end = pin_point(design, instance, pin)
            lines.append((start, end, gated))
            below = design.output_net.get(instance)
            is_gate = bool(CLOCK_GATE.match(master.name)) and pin == "CLK"
            if below is not None and (is_gate or master.passes_through()):
                tree_cells[instance] = "gate" if is_gate else "buffer"
                feeding[instance] = net
                if below not in seen:
                    seen.add(below)
                    output = next(iter(master.outputs))
                    queue.append((below, pin_point(design, instance, output), gated or is_gate))
            else:
                sinks += 1
    if not tree_cells:
        raise InputError(f"no clock tree below port {port}: its net drives no buffer or clock gate")
    return lines, tree_cells, feeding, drawn_nets, sinks


def early_paths(design, leads, tree_cells, feeding, port):
    """From each early SRAM up through its gate and any trim buffers to the net it hangs on."""
    paths = []
    for (instance, pin), lead in sorted(leads.items()):
        if instance not in design.cells:
            raise InputError(f"early SRAM {instance} of the lead table is not in the DEF")
        net = design.wanted_nets.get((instance, pin))
        if net is None or net not in design.nets:
            raise InputError(f"early SRAM pin {instance}/{pin} is not driven by a clock gate in the DEF")
        gate = design.nets[net][0][0]
        if tree_cells.get(gate) != "gate":
            raise InputError(f"early SRAM {instance} is clocked by {gate}, which is no clock gate of {port}")
        trims = []
        hang = feeding[gate]
        driver = design.nets[hang][0][0]
        master = design.cells[driver][0] if driver != "PIN" else None
        while master is not None and master.passes_through() and len(design.nets[hang][1]) == 1:
            trims.append(driver)
            hang = feeding[driver]
            driver = design.nets[hang][0][0]
            master = design.cells[driver][0] if driver != "PIN" else None

        points = [design.port_point if driver == "PIN" else pin_point(design, driver, next(iter(master.outputs)))]
        for cell in reversed(trims):
            points.append(pin_point(design, cell, next(iter(design.cells[cell][0].inputs))))
        points.append(pin_point(design, gate, "CLK"))
        points.append(pin_point(design, instance, pin))
        paths.append({"name": short_name(instance), "lead": lead, "gate": gate, "trims": trims[::-1],
                      "hang": hang, "points": points, "instance": instance})
    return paths


# drawing, as ImageMagick vector graphics

def text(x, y, words):
    return "text {:.1f},{:.1f} '{}'".format(x, y, words.replace("'", ""))


def draw_picture(design, lines, paths, counts, width_px):
    die_x1, die_y1, die_x2, die_y2 = design.die
    scale = (width_px - 2 * MARGIN_PX) / (die_x2 - die_x1)
    die_height_px = (die_y2 - die_y1) * scale
    height_px = round(die_height_px + 2 * MARGIN_PX + LEGEND_PX)

    def to_px(point):
        return MARGIN_PX + (point[0] - die_x1) * scale, MARGIN_PX + (die_y2 - point[1]) * scale

    out = [f"viewbox 0 0 {width_px} {height_px}", "fill white", f"rectangle 0,0 {width_px},{height_px}",
           "stroke-linecap round", "stroke-linejoin round"]

    # die and SRAMs
    left, top = to_px((die_x1, die_y2))
    right, bottom = to_px((die_x2, die_y1))
    out += ["fill none", "stroke black", "stroke-width 1", f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}"]
    for master, x, y, orient in design.cells.values():
        if not master.kind.startswith("BLOCK"):
            continue
        width, height = (master.height, master.width) if orient in ("E", "W", "FE", "FW") else \
            (master.width, master.height)
        left, top = to_px((x, y + height))
        right, bottom = to_px((x + width, y))
        edge, stroke = (EARLY_COLOUR, 2) if master.name == EARLY_MASTER else (SRAM_EDGE, 1)
        out += [f"fill {SRAM_FILL}", f"stroke {edge}", f"stroke-width {stroke}",
                f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}"]

    # flylines, the gated branches under the free tree
    out.append("fill none")
    for gated, colour, stroke in ((True, GATED_COLOUR, 0.5), (False, FREE_COLOUR, 1.3)):
        out += [f"stroke {colour}", f"stroke-width {stroke}"]
        for start, end, line_gated in lines:
            if line_gated == gated:
                out.append("line {:.1f},{:.1f} {:.1f},{:.1f}".format(*to_px(start), *to_px(end)))

    # early SRAM paths, gates and labels on top
    out += [f"stroke {EARLY_COLOUR}", "stroke-width 3.5"]
    for path in paths:
        out.append("polyline " + " ".join("{:.1f},{:.1f}".format(*to_px(point)) for point in path["points"]))
    out += ["stroke white", "stroke-width 1", f"fill {EARLY_COLOUR}"]
    for path in paths:
        gate_x, gate_y = to_px(path["points"][-2])
        out.append(f"circle {gate_x:.1f},{gate_y:.1f} {gate_x + 5:.1f},{gate_y:.1f}")
    out += ["font DejaVu-Sans-Bold", "font-size 13"]
    for path in paths:
        gate_x, gate_y = to_px(path["points"][-2])
        label = f'{path["name"]} {path["lead"]:.3f} ns'
        label_width = 8.0 * len(label) + 8
        label_x = min(max(gate_x - label_width / 2, MARGIN_PX + 2), width_px - MARGIN_PX - label_width - 2)
        label_y = gate_y - 30 if gate_y > 40 else gate_y + 10
        out += ["fill white", f"stroke {EARLY_COLOUR}", "stroke-width 1",
                f"rectangle {label_x:.1f},{label_y:.1f} {label_x + label_width:.1f},{label_y + 19:.1f}",
                "stroke none", f"fill {EARLY_COLOUR}", text(label_x + 4, label_y + 14, label)]

    # clock port
    port_x, port_y = to_px(design.port_point)
    out += ["stroke none", "fill black",
            f"polygon {port_x - 7:.1f},{port_y:.1f} {port_x + 7:.1f},{port_y:.1f} {port_x:.1f},{port_y + 11:.1f}"]

    # legend
    entries = [
        ("line", FREE_COLOUR, 1.5, f'free tree from the {counts["port"]} pin ({counts["free_lines"]} lines)'),
        ("line", GATED_COLOUR, 1.5, f'gated branches below the clock gates ({counts["gated_lines"]} lines)'),
        ("line", EARLY_COLOUR, 3.5, "early SRAM clock, from the net it hangs on through its gate to A_CLK"),
        ("dot", EARLY_COLOUR, 0, "clock gate of an early SRAM, with the lead over its capture flops (slow corner)"),
        ("box", EARLY_COLOUR, 2, "1024x64 SRAM"),
        ("box", SRAM_EDGE, 1, "64x64 SRAM"),
        ("port", "black", 0, f'{counts["port"]} pin'),
        ("", "black", 0, f'{counts["buffers"]} buffers, {counts["gates"]} clock gates, '
                         f'{counts["nets"]} nets, {counts["sinks"]} clock pins'),
    ]
    base = die_height_px + 2 * MARGIN_PX
    column_px = (width_px - 2 * MARGIN_PX) / 2
    out += ["font DejaVu-Sans", "font-size 12"]
    for number, (kind, colour, stroke, words) in enumerate(entries):
        x = MARGIN_PX + (number // 4) * column_px
        y = base + 8 + (number % 4) * 14
        if kind == "line":
            out += ["fill none", f"stroke {colour}", f"stroke-width {stroke}", f"line {x:.1f},{y:.1f} {x + 26:.1f},{y:.1f}"]
        elif kind == "dot":
            out += ["stroke none", f"fill {colour}", f"circle {x + 13:.1f},{y:.1f} {x + 18:.1f},{y:.1f}"]
        elif kind == "box":
            out += [f"fill {SRAM_FILL}", f"stroke {colour}", f"stroke-width {stroke}",
                    f"rectangle {x + 3:.1f},{y - 5:.1f} {x + 23:.1f},{y + 5:.1f}"]
        elif kind == "port":
            out += ["stroke none", f"fill {colour}",
                    f"polygon {x + 7:.1f},{y - 5:.1f} {x + 19:.1f},{y - 5:.1f} {x + 13:.1f},{y + 5:.1f}"]
        out += ["stroke none", "fill black", text(x + 34, y + 4, words)]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--early-sinks", required=True,
                        help="early SRAM clock pins with their leads (pin, corner, lead)")
    parser.add_argument("--clock", default="clk", help="clock port whose tree is drawn")
    parser.add_argument("--width", type=int, default=1000, help="picture width (px)")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    try:
        leads = read_leads(args.early_sinks)
        masters = read_lefs(args.lef)
        design = read_def(args.def_path, masters, args.clock, set(leads))
        lines, tree_cells, feeding, drawn_nets, sinks = walk_tree(design, args.clock)
        paths = early_paths(design, leads, tree_cells, feeding, args.clock)
    except InputError as error:
        print(f"clock_picture: {error}")
        return 1

    counts = {"port": args.clock, "nets": drawn_nets, "sinks": sinks,
              "buffers": sum(kind == "buffer" for kind in tree_cells.values()),
              "gates": sum(kind == "gate" for kind in tree_cells.values()),
              "free_lines": sum(not gated for _, _, gated in lines),
              "gated_lines": sum(gated for _, _, gated in lines)}
    drawing = draw_picture(design, lines, paths, counts, args.width)

    # The drawing is read as an MVG image, because the machine's policy
    # refuses -draw @file and the drawing is too long for one argument.
    with tempfile.TemporaryDirectory() as work:
        vectors = os.path.join(work, "clock_tree.mvg")
        with open(vectors, "w") as handle:
            handle.write(drawing)
        result = subprocess.run(["convert", f"mvg:{vectors}", args.out], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(args.out):
        print(f"clock_picture: convert failed: {result.stderr.strip()}")
        return 1

    print(f"clock_picture: {args.clock}, {counts['buffers']} buffers, {counts['gates']} clock gates, "
          f"{drawn_nets} nets, {len(lines)} lines, {sinks} clock pins")
    for path in paths:
        through = " through " + ", ".join(path["trims"]) if path["trims"] else ""
        print(f"clock_picture: {path['name']} {path['lead']:.4f} ns, {path['gate']} on {path['hang']}{through}")
    print(f"clock_picture: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
