#!/usr/bin/env python3
"""Tables of a foa model at their own points, against the block timed at the same points."""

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


def constraint_groups(arcs):
    """{(port, kind): (clock, tables)} of the setup and hold arcs."""
    groups = {}
    for (port, kind), found in arcs.items():
        if kind not in ("setup", "hold"):
            continue
        if len(found) != 1:
            sys.exit(f"{port}: {len(found)} {kind} arcs, the points take one")
        attributes, tables = found[0]
        groups[(port, kind)] = (attributes["related_pin"], tables)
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


def write_required_plan(path, groups):
    """Every setup and hold table point, in rounds. A round sets one slew on each clock and one on each
    input, so that all inputs are timed at once. The first and the last round also time the worst paths."""
    needed = {}
    for (port, _), (clock, tables) in groups.items():
        if needed.setdefault(port, (clock, set()))[0] != clock:
            sys.exit(f"{port}: setup and hold arcs from different clocks, the points take one")
        for table in tables.values():
            clock_slews, data_slews = table.indices
            needed[port][1].update((clock_slew, data_slew) for clock_slew in clock_slews for data_slew in data_slews)
    clock_slews = {}
    for clock, points in needed.values():
        clock_slews.setdefault(clock, set()).update(clock_slew for clock_slew, _ in points)
    rounds = {}
    for port, (clock, points) in needed.items():
        ranks = sorted(clock_slews[clock])
        for clock_slew in sorted({clock_slew for clock_slew, _ in points}):
            data_slews = sorted(data_slew for other, data_slew in points if other == clock_slew)
            for rank, data_slew in enumerate(data_slews):
                rounds.setdefault((ranks.index(clock_slew), rank), []).append((port, clock, clock_slew, data_slew))
    order = sorted(rounds)
    with open(path, "w") as plan:
        for number, key in enumerate(order):
            calibrate = int(key in (order[0], order[-1]))
            for port, clock, clock_slew, data_slew in sorted(rounds[key]):
                plan.write(f"{number} {{{port}}} {clock} {clock_slew:.6f} {data_slew:.6f} {calibrate}\n")


def read_required(path, groups):
    """The block's setup and hold in the check's terms, as {(port, clock slew, data slew): {(kind, edge): value}},
    and the arcs that they fill. Each point gives the required times at the port (arrival plus slack late,
    arrival less slack early). The worst paths of the calibration rounds give the check's own figure, and
    so the offset between the two for each port, side and edge. An arc whose worst path is no clock check
    (a bounded asynchronous input) stays as written."""
    points, calibrations = {}, []
    for line in open(path).read().splitlines():
        words = line.replace("{", "").replace("}", "").split()
        if words[0] == "calibrate":
            calibrations.append(words[1:])
            continue
        number, port, clock, clock_slew, data_slew = words[:5]
        figures = [float(value) for value in words[5:13]]
        times = {(side, edge): arrival + (slack if side == "max" else -slack)
                 for (side, edge), arrival, slack in zip(PROPERTIES, figures[0::2], figures[1::2])}
        points[(number, port)] = (clock, round(float(clock_slew), 6), round(float(data_slew), 6), times)

    offsets = {}
    for number, port, side, edge, kind, end_clock, value in calibrations:
        if (number, port) not in points:
            sys.exit(f"{path}: calibration of {port} in round {number} without its point")
        clock, _, _, times = points[(number, port)]
        offset = None
        if kind == "check" and end_clock == clock:
            time = times[(side, edge)]
            offset = float(value) + time if side == "max" else time - float(value)
        offsets.setdefault((port, "setup" if side == "max" else "hold", edge), []).append(offset)

    missing = [f"{port} {kind} {edge}" for port, kind in groups for edge in ("rise", "fall")
               if (port, kind, edge) not in offsets]
    if missing:
        sys.exit(f"{path}: no calibration for {', '.join(missing)}")
    measured, filled = {}, set()
    for (port, kind, edge), found in sorted(offsets.items()):
        if (port, kind) not in groups:
            continue
        if None in found:
            print(f"{port} {kind} {edge}: no clock check behind the port, the table stays as written")
            continue
        if max(found) - min(found) > 1e-4:
            sys.exit(f"{port} {kind} {edge}: the calibration rounds give offsets {found}, the points take one")
        side = "max" if kind == "setup" else "min"
        for (_, point_port), (_, clock_slew, data_slew, times) in points.items():
            if point_port == port:
                time = times[(side, edge)]
                value = found[0] - time if kind == "setup" else time - found[0]
                measured.setdefault((port, clock_slew, data_slew), {})[(kind, edge)] = value
        filled.add((port, kind, edge))
    return measured, filled


def read_measured(path):
    """{(port, slew, load): {(side, edge): arrival}} with the points' kinds."""
    measured, kinds = {}, {}
    for line in open(path).read().splitlines():
        port, clock, slew, load, kind, *arrivals = line.replace("{", "").replace("}", "").split()
        key = (port, round(float(slew), 6), round(float(load), 6))
        measured[key] = dict(zip(PROPERTIES, (float(value) for value in arrivals)))
        kinds[key] = (clock, kind)
    return measured, kinds


def table_rows(lines, at):
    """The index of the line after a table's values."""
    at += 1
    while not lines[at].rstrip().endswith(");"):
        at += 1
    return at + 1


def block_constraint(values, port, kind, edge, clock_slew, data_slew):
    point = (port, round(clock_slew, 6), round(data_slew, 6))
    if point not in values:
        sys.exit(f"{port} {kind} {edge}: no block figure at clock slew {clock_slew} and data slew {data_slew}")
    return values[point][(kind, edge)]


def compare_constraints(constraints, values, arcs):
    """The written setup and hold tables against the block at their own points, worst each way."""
    for kind in ("setup", "hold"):
        errors = []
        for port, _, edge in (arc for arc in sorted(arcs) if arc[1] == kind):
            table = constraints[(port, kind)][1][f"{edge}_constraint"]
            clock_slews, data_slews = table.indices
            for row, clock_slew in enumerate(clock_slews):
                for column, data_slew in enumerate(data_slews):
                    block = block_constraint(values, port, kind, edge, clock_slew, data_slew)
                    errors.append((table.values[row][column] - block, port, edge, clock_slew, data_slew))
        if errors:
            low, high = min(errors), max(errors)
            print(f"written {kind} tables against the block at {len(errors)} points: "
                  f"{1000 * low[0]:+.2f} ps ({low[1]} {low[2]}) to {1000 * high[0]:+.2f} ps ({high[1]} {high[2]})")


def fill(liberty, output, groups, pins, measured, constraints, constraint_values, constraint_arcs):
    """The model with each clock-to-output delay table replaced by the block's arrivals at its points,
    and each setup and hold table by the block's own figures where they are given."""
    port = side = kind = None
    lines = open(liberty).read().split("\n")
    filled = []
    at = 0
    while at < len(lines):
        line = lines[at]
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            port = found[1]
        if re.match(r"\s*timing\(\)", line):
            side, kind = "max", None
        if "sdf_cond" in line:
            side = "min"
        found = re.match(r"\s*timing_type : (setup|hold)_rising;", line)
        if found:
            kind = found[1]
        found = re.match(r"\s*(rise|fall)_constraint\(", line)
        if found and (port, kind, found[1]) in constraint_arcs:
            table = constraints[(port, kind)][1][f"{found[1]}_constraint"]
            clock_slews, data_slews = table.indices
            rows = [",".join(f"{block_constraint(constraint_values, port, kind, found[1], clock_slew, data_slew):.6g}"
                             for data_slew in data_slews) for clock_slew in clock_slews]
            filled.append(line)
            filled.append(" values(" + ",\\\n".join(f'"{row}"' for row in rows) + ");")
            at = table_rows(lines, at)
            continue
        found = re.match(r"\s*cell_(rise|fall)\(", line)
        if found and (port, side) in groups:
            table = groups[(port, side)][1][f"cell_{found[1]}"]
            slews, loads = table.indices
            rows = [",".join(f"{measured[(port, round(slew, 6), outside_load(pins[port], load))][(side, found[1])]:.6g}"
                             for load in loads) for slew in slews]
            filled.append(line)
            filled.append(" values(" + ",\\\n".join(f'"{row}"' for row in rows) + ");")
            at = table_rows(lines, at)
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
    parser.add_argument("--required-plan", help="write the setup and hold points to time here")
    parser.add_argument("--required", help="the setup and hold points with the block's required times")
    parser.add_argument("--fill", help="write the model with its clock-to-output tables from the arrivals, "
                        "and its setup and hold tables from the required times where given, here")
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

    constraints = constraint_groups(arcs)
    if args.plan or args.required_plan:
        if args.plan:
            write_plan(args.plan, groups, pins, ports, checks)
        if args.required_plan:
            write_required_plan(args.required_plan, constraints)
        return 0
    measured, kinds = read_measured(args.measured)
    if args.fill:
        required = read_required(args.required, constraints) if args.required else ({}, set())
        if args.required:
            compare_constraints(constraints, *required)
        fill(args.liberty, args.fill, groups, pins, measured, constraints, *required)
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
