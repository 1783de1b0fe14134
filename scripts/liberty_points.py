#!/usr/bin/env python3
"""Clock-to-output tables of a foa model at their own points, against the block timed at the same points."""

import argparse
import re
import sys

import check_liberty

PROPERTIES = (("max", "rise"), ("max", "fall"), ("min", "rise"), ("min", "fall"))


def pin_capacitance(pin):
    return float(pin.get("rise_capacitance", pin.get("capacitance", 0)))


def outside_load(pin, load):
    """The load on the block's port for a model load, which holds the pin's own capacitance."""
    return round(max(load - pin_capacitance(pin), 0.0), 6)


def output_groups(arcs):
    """{(port, side): (clock, tables)} of the clock-to-output arcs. Early arcs carry an sdf_cond."""
    groups = {}
    for (port, kind), found in arcs.items():
        if kind != "output":
            continue
        clocks = {attributes["related_pin"] for attributes, _ in found}
        if len(clocks) != 1:
            sys.exit(f"{port}: clock-to-output arcs from {len(clocks)} clocks, the points take one")
        for attributes, tables in found:
            groups[(port, "min" if "sdf_cond" in attributes else "max")] = (attributes["related_pin"], tables)
    return groups


def checked_arcs(groups, pins, report, sdc):
    """The check's own clock-to-output figures, with the model's error at each."""
    loads, derates = check_liberty.read_sdc(sdc)
    clock_ports = {clock for clock, _ in groups.values()}
    found = []
    for (port, direction, side), rows in sorted(check_liberty.read_report(report).items()):
        if direction != "output" or rows is None or (port, side) not in groups:
            continue
        timing = check_liberty.port_timing(port, direction, side, rows, clock_ports)
        if isinstance(timing, str):
            continue
        _, clock, edge, (clock_slew, _), block = timing
        edge = "rise" if edge == "^" else "fall"
        load = loads.get(port, 0.0)
        table = groups[(port, side)][1][f"cell_{edge}"]
        model = derates["late" if side == "max" else "early"] * table.at(
            input_net_transition=clock_slew, total_output_net_capacitance=load + pin_capacitance(pins[port]))
        found.append({"port": port, "side": side, "clock": clock, "edge": edge, "clock_slew": clock_slew,
                      "board_load": load, "block": block, "error": model - block})
    return found, derates


def write_plan(path, groups, pins, ports, checks):
    """Every table point of the ports, and the check's point, sorted so that the clock ramp changes seldom."""
    lines = []
    for port in ports:
        for side in ("max", "min"):
            clock, tables = groups[(port, side)]
            for edge in ("rise", "fall"):
                slews, loads = tables[f"cell_{edge}"].indices
                lines += [(clock, slew, port, outside_load(pins[port], load), "index") for slew in slews for load in loads]
        for check in (check for check in checks if check["port"] == port and check["side"] == "max"):
            lines.append((clock, check["clock_slew"], port, check["board_load"], "check"))
    with open(path, "w") as plan:
        for clock, slew, port, load, kind in sorted(set(lines)):
            plan.write(f"{{{port}}} {clock} {slew:.6f} {load:.6f} {kind}\n")


def read_measured(path):
    """{(port, slew, load): {(side, edge): arrival}} with the points' kinds."""
    measured, kinds = {}, {}
    for line in open(path).read().splitlines():
        port, clock, slew, load, kind, *arrivals = line.replace("{", "").replace("}", "").split()
        key = (port, round(float(slew), 6), round(float(load), 6))
        measured[key] = dict(zip(PROPERTIES, (float(value) for value in arrivals)))
        kinds[key] = (clock, kind)
    return measured, kinds


def fill(liberty, output, groups, pins, measured):
    """The model with each clock-to-output delay table replaced by the block's arrivals at its points."""
    port = side = None
    lines = open(liberty).read().split("\n")
    filled = []
    at = 0
    while at < len(lines):
        line = lines[at]
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            port = found[1]
        if re.match(r"\s*timing\(\)", line):
            side = "max"
        if "sdf_cond" in line:
            side = "min"
        found = re.match(r"\s*cell_(rise|fall)\(", line)
        if found and (port, side) in groups:
            table = groups[(port, side)][1][f"cell_{found[1]}"]
            slews, loads = table.indices
            rows = [",".join(f"{measured[(port, round(slew, 6), outside_load(pins[port], load))][(side, found[1])]:.6g}"
                             for load in loads) for slew in slews]
            filled.append(line)
            filled.append(" values(" + ",\\\n".join(f'"{row}"' for row in rows) + ");")
            at += 1
            while not lines[at].rstrip().endswith(");"):
                at += 1
            at += 1
            continue
        filled.append(line)
        at += 1
    with open(output, "w") as out:
        out.write("\n".join(filled))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--report", help="port timing with the board's drivers and loads")
    parser.add_argument("--sdc", help="the constraints of the report")
    parser.add_argument("--worst", type=int, help="only this many ports a clock, the worst late arcs by the check")
    parser.add_argument("--plan", help="write the points to time here")
    parser.add_argument("--measured", help="the points with the block's arrivals")
    parser.add_argument("--fill", help="write the model with its clock-to-output tables from the arrivals here")
    args = parser.parse_args()

    arcs, pins = check_liberty.read_liberty(args.liberty)
    groups = output_groups(arcs)
    checks, derates = checked_arcs(groups, pins, args.report, args.sdc) if args.report else ([], {})
    if args.worst:
        ports = []
        for clock in sorted({check["clock"] for check in checks}):
            late = sorted((check for check in checks if check["clock"] == clock and check["side"] == "max"),
                          key=lambda check: -check["error"])
            ports += [check["port"] for check in late[:args.worst]]
    else:
        ports = sorted(port for port, side in groups if side == "max")

    if args.plan:
        write_plan(args.plan, groups, pins, ports, checks)
        return 0
    measured, kinds = read_measured(args.measured)
    if args.fill:
        fill(args.liberty, args.fill, groups, pins, measured)
        return 0

    # Model and block in the check's terms, both with the constraints' derate
    print(f"{'port':16} {'clock':8} {'edge':4} {'side':4} {'slew':>7} {'load':>7}  "
          f"{'model':>7} {'block':>7} {'error':>7}  point")
    for (port, slew, load), arrivals in sorted(measured.items(), key=lambda item: (item[0][0], kinds[item[0]][1])):
        clock, kind = kinds[(port, slew, load)]
        total = load + pin_capacitance(pins[port])
        for side, edge in PROPERTIES:
            derate = derates["late" if side == "max" else "early"]
            model = derate * groups[(port, side)][1][f"cell_{edge}"].at(
                input_net_transition=slew, total_output_net_capacitance=total)
            block = derate * arrivals[(side, edge)]
            print(f"{port:16} {clock:8} {edge:4} {side:4} {slew:7.4f} {total:7.4f}  "
                  f"{model:7.4f} {block:7.4f} {model - block:+7.4f}  {kind}")
            check = next((check for check in checks if (check["port"], check["side"], check["edge"]) == (port, side, edge)), None)
            if kind == "check" and check is not None:
                print(f"{port:16} {clock:8} {edge:4} {side:4} {slew:7.4f} {total:7.4f}  "
                      f"{model:7.4f} {check['block']:7.4f} {check['error']:+7.4f}  board driver")
    return 0


if __name__ == "__main__":
    sys.exit(main())
