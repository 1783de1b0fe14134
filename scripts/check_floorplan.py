#!/usr/bin/env python3
"""Hold the placed foa layout and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

FRAME_BUFFER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
BANK = "RM_IHPSG13_1P_64x64_c2_bm_bist"
NORTH_PORTS = re.compile(r"^(res_|reg_|clk$|clk_reg$|rst_n$|rst_reg_n$)")
SAMPLE_PORTS = re.compile(r"^smp_")
TEST_PORTS = re.compile(r"^(scan_|test_mode$)")
SYNC_FIRST_STAGE = re.compile(r"stage[12]")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ASPECT_RANGE = (1.2, 1.4)
START_UTILIZATION_TOLERANCE = 0.02
PLACED_UTILIZATION_MAX = 0.72
SRAM_CHANNEL_MIN = 60.0
# frame buffers of each strip from west to east, as the plan draws them
STRIPS = {"north": ("g_port[1].", "g_port[0].", "g_port[4]."),
          "south": ("g_port[2].", "u_history.", "g_port[3].")}
# a pin's placed point lies half its length inside the die edge
EDGE_TOLERANCE = 1.0


def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    sizes = {}
    directions = defaultdict(dict)
    routing_layers = []
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and macro is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1].startswith("ROUTING"):
                routing_layers.append(layer)
            elif words[0] == "MACRO":
                macro = words[1]
                layer = None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None
    return sizes, directions, routing_layers


def def_statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    scale = design["units"]
    design["die"] = tuple(int(value) / scale for value in die.groups())

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))

    design["components"] = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        design["components"][words[1]] = (words[2], location)

    design["pins"] = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        entry = {"use": use.group(1) if use else "SIGNAL", "layer": None, "at": None}
        if layer and place:
            entry["layer"] = layer.group(1)
            entry["at"] = (int(place.group(2)) / scale, int(place.group(3)) / scale)
        design["pins"][name] = entry

    design["blockages"] = []
    block_text = re.search(r"^BLOCKAGES.*?;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if block_text:
        for statement in block_text.group(1).split(";"):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if not rect:
                continue
            box = tuple(int(value) / scale for value in rect.groups())
            layer = re.search(r"- LAYER (\S+)", statement)
            kind = "routing" if layer else "placement"
            soft = "+ SOFT" in statement
            design["blockages"].append((kind, layer.group(1) if layer else None, soft, box))

    design["special"] = []
    for statement in def_statements(text, "SPECIALNETS"):
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+) \d+(?: \+ SHAPE \S+)? ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", statement):
            design["special"].append((layer, wire_points(points, scale)))

    design["nets"] = {}
    design["routes"] = []
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        head = statement.split("+")[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+) ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", statement):
            design["routes"].append((name, layer, wire_points(points, scale)))
    return design


def wire_points(points, scale):
    result = []
    last = [0, 0]
    for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
        last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
        result.append((last[0] / scale, last[1] / scale))
    return result


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] and box[1] <= other[1] and box[2] >= other[2] and box[3] >= other[3]


def placed_box(design, sizes, name):
    master, location = design["components"][name]
    if location is None or master not in sizes:
        return None
    width, height = sizes[master]
    if location[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, text):
        (self.passes if condition else self.failures).append(text)


def scan_flop_area(master, sizes):
    twin = re.sub(r"^sg13g2_(dfrbp)", r"sg13g2_s\1", master)
    width, height = sizes.get(twin, sizes.get(master, (0.0, 0.0)))
    return width * height


def utilization(design, sizes, keepout, swap_flops):
    x0, y0, x1, y1 = design["die"]
    core = core_box(design)
    area = 0.0
    for name, (master, _) in design["components"].items():
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if swap_flops:
            area += scan_flop_area(master, sizes)
        else:
            width, height = sizes.get(master, (0.0, 0.0))
            area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_in_core = max(0.0, keepout - core[0]) * max(0.0, keepout - core[1])
    return area / (core_area - keepout_in_core)


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 3.78)


def check_outline(check, design, settings, keepout, floorplan, sizes):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    check.expect(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 "outline %.1f x %.1f um has an aspect of %.3f:1 (%.1f to %.1f)" % (x1 - x0, y1 - y0, aspect, *ASPECT_RANGE))
    target = float(settings.get("CORE_UTILIZATION", "0"))
    check.expect(abs(target - 0.63) < 1e-6, "flow setting CORE_UTILIZATION is %s (0.63)" % settings.get("CORE_UTILIZATION"))
    if floorplan:
        start = utilization(floorplan, sizes, keepout, swap_flops=True)
        check.expect(abs(start - target) <= START_UTILIZATION_TOLERANCE,
                     "starting utilization %.1f%% (63%% within 2 points)" % (100 * start))
    placed = utilization(design, sizes, keepout, swap_flops=False)
    check.expect(placed <= PLACED_UTILIZATION_MAX,
                 "placed utilization %.1f%% (at most %.0f%%)" % (100 * placed, 100 * PLACED_UTILIZATION_MAX))


def check_keepout(check, design, sizes, keepout, routing_layers):
    zone = (design["die"][0], design["die"][1], keepout, keepout)
    inside = [name for name in design["components"]
              if (box := placed_box(design, sizes, name)) and overlaps(box, zone)]
    check.expect(not inside, "no cell in the keep-out (found %d, such as %s)" % (len(inside), inside[:3]))
    pins = [name for name, pin in design["pins"].items()
            if pin["at"] and zone[0] <= pin["at"][0] <= zone[2] and zone[1] <= pin["at"][1] <= zone[3]]
    check.expect(not pins, "no pin in the keep-out (found %s)" % pins[:3])
    wires = [layer for layer, points in design["special"] if any(zone[0] < x < zone[2] and zone[1] < y < zone[3] for x, y in points)]
    wires += [layer for _, layer, points in design["routes"] if any(zone[0] < x < zone[2] and zone[1] < y < zone[3] for x, y in points)]
    check.expect(not wires, "no wire in the keep-out (found %d)" % len(wires))
    placement = any(kind == "placement" and not soft and covers(box, (zone[0], zone[1], zone[2], zone[3]))
                    for kind, _, soft, box in design["blockages"])
    rows_inside = [row for row in design["rows"] if row[1] < keepout and row[0] < keepout]
    check.expect(placement or not rows_inside, "the keep-out is blocked for placement")
    blocked = {layer for kind, layer, _, box in design["blockages"] if kind == "routing" and covers(box, zone)}
    missing = [layer for layer in routing_layers if layer not in blocked]
    check.expect(not missing, "the keep-out is blocked for routing on every layer (missing %s)" % missing)


def check_macros(check, design, sizes):
    macros = {name: entry for name, entry in design["components"].items() if entry[0] in (FRAME_BUFFER, BANK)}
    frames = sorted((name for name, entry in macros.items() if entry[0] == FRAME_BUFFER))
    banks = sorted((name for name, entry in macros.items() if entry[0] == BANK))
    check.expect(len(frames) == 6, "six 1024x64 SRAMs (found %d)" % len(frames))
    check.expect(len(banks) % 2 == 0 and 2 <= len(banks) <= 6, "two 64x64 SRAMs per engine (found %d)" % len(banks))
    die_middle = (design["die"][1] + design["die"][3]) / 2
    wrong = []
    for name in frames:
        _, (x, y, orient) = macros[name]
        north = y > die_middle
        expected = "N" if north or "u_history" in name else "FS"
        if orient != expected:
            wrong.append("%s %s, not %s" % (name, orient, expected))
    columns = defaultdict(list)
    for name in banks:
        _, (x, y, orient) = macros[name]
        columns[round(x)].append((y, name, orient))
    for column in columns.values():
        column.sort()
        for index, (y, name, orient) in enumerate(column):
            expected = "N" if index == len(column) - 1 else "FS"
            if orient != expected:
                wrong.append("%s %s, not %s" % (name, orient, expected))
    check.expect(not wrong, "SRAM pins face the logic (wrong: %s)" % wrong[:4])

    core = core_box(design)
    boxes = {name: placed_box(design, sizes, name) for name in macros}
    outside = [name for name, box in boxes.items() if not covers(core, box)]
    check.expect(not outside, "every SRAM lies inside the core (outside: %s)" % outside[:3])
    narrow = []
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            a, b = boxes[name], boxes[other]
            if overlaps(a, b):
                narrow.append("%s overlaps %s" % (name, other))
            elif a[1] < b[3] and b[1] < a[3]:
                gap = max(b[0] - a[2], a[0] - b[2])
                if gap < SRAM_CHANNEL_MIN:
                    narrow.append("%.1f um between %s and %s" % (gap, name, other))
    check.expect(not narrow, "SRAMs side by side leave channels of at least %.0f um (%s)" % (SRAM_CHANNEL_MIN, narrow[:2]))

    # arrangement
    wrong = []
    for strip, tags in STRIPS.items():
        names = [next((name for name in frames if tag in name.replace("\\", "")), None) for tag in tags]
        if None in names:
            wrong.append("%s strip incomplete" % strip)
            continue
        places = [macros[name][1] for name in names]
        sides = {(y > die_middle) == (strip == "north") for _, y, _ in places}
        if sides != {True} or [x for x, _, _ in places] != sorted(x for x, _, _ in places):
            found = sorted(names, key=lambda name: macros[name][1][0])
            wrong.append("%s strip holds %s" % (strip, ", ".join(name.replace("\\", "").split(".u_")[0] for name in found)))
    engines = [[macros[name][1][0] for name in banks if "g_engine[%d]." % engine in name.replace("\\", "")] for engine in (0, 1)]
    if all(engines) and max(engines[0]) >= min(engines[1]):
        wrong.append("engine 0 banks not west of engine 1 banks")
    check.expect(not wrong, "frame buffers and banks in the plan's arrangement (%s)" % "; ".join(wrong))
    return [boxes[name] for name in frames if macros[name][1][1] > die_middle]


def check_pins(check, design, keepout, north_strip):
    x0, y0, x1, y1 = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal_pins.items() if pin["at"] is None]
    check.expect(not unplaced, "every pin is placed (unplaced: %s)" % unplaced[:3])
    placed = {name: pin["at"] for name, pin in signal_pins.items() if pin["at"]}

    samples = {name: at for name, at in placed.items() if SAMPLE_PORTS.match(name)}
    tests = {name: at for name, at in placed.items() if TEST_PORTS.match(name)}
    north = {name: at for name, at in placed.items() if NORTH_PORTS.match(name)}
    check.expect(len(samples) + len(tests) + len(north) == len(placed), "every pin belongs to an interface with a side")

    bad = [name for name, at in samples.items() if abs(at[1] - y0) > EDGE_TOLERANCE or at[0] <= keepout]
    check.expect(samples and not bad, "sample pins on the south edge east of the keep-out (wrong: %s)" % bad[:3])
    east_of_samples = max(at[0] for at in samples.values()) if samples else x1
    bad = [name for name, at in tests.items() if abs(at[1] - y0) > EDGE_TOLERANCE or at[0] <= east_of_samples]
    check.expect(tests and not bad, "scan and test pins on the south edge east of the samples (wrong: %s)" % bad[:3])
    bad = [name for name, at in north.items() if abs(at[1] - y1) > EDGE_TOLERANCE or any(box[0] <= at[0] <= box[2] for box in north_strip)]
    check.expect(north and not bad, "result, register, clock and reset pins on the north edge in the channel mouths (wrong: %s)" % bad[:3])


def check_layers(check, design, settings, routing_layers):
    check.expect(settings.get("SIGNAL_LAYERS") == "Metal1-Metal5",
                 "flow setting SIGNAL_LAYERS is %s (Metal1-Metal5)" % settings.get("SIGNAL_LAYERS"))
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"] and pin["use"] not in ("POWER", "GROUND")}
    check.expect(pin_layers <= set(SIGNAL_LAYERS), "signal pins on Metal1 to Metal5 (found %s)" % sorted(pin_layers))
    route_layers = {layer for _, layer, _ in design["routes"]}
    check.expect(route_layers <= set(SIGNAL_LAYERS), "signal wires on Metal1 to Metal5 (found %s)" % sorted(route_layers))
    top = {layer for layer, _ in design["special"] if layer == "TopMetal2"}
    check.expect(not top, "nothing of the block on TopMetal2")


def check_scan(check, design, directions, settings):
    pins_of_net = design["nets"]
    net_of_pin = {}
    driver_of_net = {}
    for net, pins in pins_of_net.items():
        for instance, pin in pins:
            net_of_pin[(instance, pin)] = net
            if instance == "PIN":
                if directions["__ports__"].get(pin) == "INPUT":
                    driver_of_net[net] = ("PIN", pin)
            else:
                master = design["components"].get(instance, (None,))[0]
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    driver_of_net[net] = (instance, pin)

    def source(net, through_gates):
        for _ in range(200):
            driver = driver_of_net.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return driver
            master = design["components"][instance][0]
            if re.match(r"sg13g2_(buf|inv|dlygate)", master):
                net = net_of_pin.get((instance, "A"))
            elif through_gates and re.match(r"sg13g2_s?lgcp", master):
                net = net_of_pin.get((instance, "CLK"))
            else:
                return driver
        return None

    flops = [name for name, (master, _) in design["components"].items() if master.startswith("sg13g2_sdf")]
    plain = [name for name, (master, _) in design["components"].items() if re.match(r"sg13g2_dfrbp", master)]
    check.expect(not plain, "every flop is a scan flop (plain: %s)" % plain[:3])
    successor = {}
    heads = {}
    for flop in flops:
        previous = source(net_of_pin.get((flop, "SCD")), False)
        if previous is None:
            continue
        if previous[0] == "PIN":
            heads[previous[1]] = flop
        else:
            successor[previous[0]] = flop

    clocks = {}
    for flop in flops:
        origin = source(net_of_pin.get((flop, "CLK")), True)
        clocks[flop] = origin[1] if origin and origin[0] == "PIN" else None

    chains = []
    visited = set()
    for port in sorted(heads):
        chain = [heads[port]]
        while chain[-1] in successor and successor[chain[-1]] not in visited and len(chain) <= len(flops):
            visited.add(chain[-1])
            chain.append(successor[chain[-1]])
        visited.add(chain[-1])
        tail = None
        for net, pins in pins_of_net.items():
            if ("PIN", port.replace("scan_in", "scan_out")) in pins:
                tail = source(net, False)
        chains.append((port, chain, tail))

    limit = int(settings.get("SCAN_CHAINS", "8"))
    check.expect(0 < len(chains) <= limit, "%d scan chains (at most %d)" % (len(chains), limit))
    check.expect(len(visited) == len(flops), "every scan flop is on a chain (%d of %d)" % (len(visited), len(flops)))
    chain_clocks = []
    for port, chain, tail in chains:
        kinds = {clocks[flop] for flop in chain}
        chain_clocks.append(kinds.pop() if len(kinds) == 1 else "mixed")
        check.expect(tail is not None and tail[0] == chain[-1],
                     "%s reaches its scan_out from the chain's last flop" % port)
        check.expect(not SYNC_FIRST_STAGE.search(chain[-1]), "%s does not end on a synchroniser stage (%s)" % (port, chain[-1]))
    check.expect("mixed" not in chain_clocks and chain_clocks.count("clk_reg") == 1
                 and chain_clocks.count("clk") == len(chains) - 1,
                 "one chain on clk_reg, the rest on clk, none mixed (%s)" % chain_clocks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--config", required=True, help="the flow's settings (flow/config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEF")
    args = parser.parse_args()

    settings = read_config(args.config)
    sizes, directions, routing_layers = read_lefs(args.lef)
    design = read_def(args.placed)
    floorplan = read_def(args.floorplan) if args.floorplan else None
    directions["__ports__"] = {}
    text = open(args.placed).read()
    for statement in def_statements(text, "PINS"):
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        if direction:
            directions["__ports__"][statement.split()[1]] = direction.group(1)
    keepout = float(settings.get("KEEPOUT_SIZE", "250"))

    check = Checker()
    check_outline(check, design, settings, keepout, floorplan, sizes)
    check_keepout(check, design, sizes, keepout, routing_layers)
    north_strip = check_macros(check, design, sizes)
    check_pins(check, design, keepout, north_strip)
    check_layers(check, design, settings, routing_layers)
    check_scan(check, design, directions, settings)

    for text in check.passes:
        print("pass: " + text)
    for text in check.failures:
        print("FAIL: " + text)
    print("%d passed, %d failed" % (len(check.passes), len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
