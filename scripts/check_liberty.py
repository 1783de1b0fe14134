#!/usr/bin/env python3
"""Compare the port timing of a Liberty model of foa with the block's own timing report."""

import argparse
import bisect
import re
import sys


# Liberty

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)


def parse_group(items, start):
    """Statements up to the closing brace, as (attributes, groups), and the index after it."""
    attributes, groups = {}, []
    at = start
    while at < len(items) and items[at] != "}":
        name = items[at]
        if items[at + 1] == ":":
            attributes[name] = items[at + 2].strip('"')
            at += 3
        elif items[at + 1] == "(":
            close = items.index(")", at)
            arguments = [item.strip('"') for item in items[at + 2:close] if item != ","]
            at = close + 1
            if at < len(items) and items[at] == "{":
                inner, groups_inner, at = parse_group(items, at + 1)
                groups.append((name, arguments, inner, groups_inner))
                at += 1
            else:
                attributes.setdefault(name, arguments)
        else:
            raise ValueError(f"unexpected Liberty token {name!r}")
        if at < len(items) and items[at] == ";":
            at += 1
    return attributes, groups, at


def numbers(rows):
    return [[float(value) for value in row.split(",")] for row in rows]


class Table:
    def __init__(self, template, attributes):
        self.variables = [template.get(f"variable_{n}") for n in (1, 2) if template.get(f"variable_{n}")]
        self.indices = [numbers(attributes.get(f"index_{n}") or template[f"index_{n}"])[0]
                        for n in range(1, len(self.variables) + 1)]
        self.values = numbers(attributes["values"])

    def at(self, **point):
        """Value at the named variables, linear between index points and beyond the ends."""
        coordinates = [point[variable] for variable in self.variables]
        if len(coordinates) == 1:
            return interpolate(self.indices[0], self.values[0] if len(self.values) == 1 else
                               [row[0] for row in self.values], coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


def read_liberty(path):
    """{(pin, kind): [(group attributes, {table name: Table})]} with kind setup, hold or output,
    and {pin: attributes}."""
    _, groups, _ = parse_group(tokens(open(path).read()), 0)
    library = groups[0]
    templates = {arguments[0]: inner for name, arguments, inner, _ in library[3] if name == "lu_table_template"}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"{path}: expected one cell, found {len(cells)}")
    pins = []
    for name, arguments, inner, children in cells[0][3]:
        if name == "pin":
            pins.append((arguments[0], inner, children))
        elif name == "bus":
            pins += [(bus_arguments[0], bus_inner, bus_children)
                     for bus_name, bus_arguments, bus_inner, bus_children in children if bus_name == "pin"]
    arcs = {}
    for pin, _, children in pins:
        for name, _, timing, tables in children:
            if name != "timing":
                continue
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}.get(timing.get("timing_type"))
            if kind is None:
                continue
            parsed = {table: Table(templates[table_arguments[0]] if table_arguments else {}, table_attributes)
                      for table, table_arguments, table_attributes, _ in tables}
            arcs.setdefault((pin, kind), []).append((timing, parsed))
    return arcs, {pin: attributes for pin, attributes, _ in pins}


# timing report

COLUMNS = ("Cap", "Slew", "Delay", "Time")


def path_lines(block):
    """(slew, delay, time, edge, description) of each row under the column heads."""
    head = next((line for line in block if line.strip().startswith("Cap") and "Description" in line), None)
    if head is None:
        return []
    ends = [head.index(column) + len(column) for column in COLUMNS]
    rows = []
    for line in block[block.index(head) + 2:]:
        if line.startswith("----") or not line.strip():
            continue
        cells = []
        begin = 0
        for end in ends:
            text = line[begin:end].strip()
            cells.append(float(text) if re.fullmatch(r"-?[\d.]+", text) else None)
            begin = end
        rest = line[ends[-1]:].strip()
        edge = rest[0] if rest[:2] in ("^ ", "v ") else ""
        rows.append((cells[1], cells[2], cells[3], edge, rest[len(edge):].strip()))
    return rows


def read_report(path):
    """{(port, direction, side): list of rows, or None where no path was found}."""
    found = {}
    key, block = None, []
    for line in open(path).read().splitlines() + ["Port: end"]:
        if line.startswith("Port: "):
            if key:
                found[key] = None if any("No paths found" in text for text in block) else path_lines(block)
            words = line.split()
            key = tuple(words[1:4]) if len(words) == 4 else None
            block = []
        elif not line.startswith("["):
            block.append(line)
    return found


def port_timing(port, direction, side, rows, clock_ports):
    """(kind, clock port, edge, slew, value) for one path, or a string that says why it is left out."""
    arrival = next(n for n, row in enumerate(rows) if row[4] == "data arrival time")
    launch, capture = rows[:arrival], rows[arrival + 1:]
    clocks_in = [row for row in rows if row[4].endswith(" (in)") and row[4][:-5] in clock_ports]
    if direction == "input":
        if any(row[4] in ("max_delay", "min_delay") for row in capture):
            return "bounded by set_max_delay or set_min_delay, not a clock check"
        port_row = next(row for row in launch if row[4] == f"{port} (in)")
        clock_row = next((row for row in capture if row in clocks_in), None)
        if clock_row is None:
            return "no clock port on the capture side"
        edge_row = next(row for row in capture if row[4].startswith("clock ") and row[4].endswith("edge)"))
        required = next(row for row in capture if row[4] == "data required time")
        uncertainty = sum(row[1] for row in capture if row[4] == "clock uncertainty")
        data = launch[-1][2] - port_row[2]
        # The board driver's delay on the clock pin is outside the model.
        window = required[2] - edge_row[2] - uncertainty - clock_row[1]
        kind = "setup" if side == "max" else "hold"
        value = data - window if kind == "setup" else window - data
        return kind, clock_row[4][:-5], port_row[3], (clock_row[0], port_row[0]), value
    out_row = next(row for row in launch if row[4] == f"{port} (out)")
    clock_row = next((row for row in launch if row in clocks_in), None)
    if clock_row is None:
        return "not launched by a clock port"
    edge_row = next(row for row in launch if row[4].startswith("clock ") and row[4].endswith("edge)"))
    value = out_row[2] - edge_row[2] - clock_row[1]
    return "output", clock_row[4][:-5], out_row[3], (clock_row[0], None), value


def read_sdc(path):
    """Output loads and the late and early derates of the constraints."""
    text = open(path).read()
    loads = {name: float(value) for value, name in
             re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", text, re.M)}
    derates = {"late": 1.0, "early": 1.0}
    for line in re.findall(r"^set_timing_derate.*$", text, re.M):
        found = re.fullmatch(r"set_timing_derate -(late|early) ([\d.]+)\s*", line)
        if not found:
            sys.exit(f"{path}: only one derate on cells and nets alike is read, not '{line}'")
        derates[found[1]] = float(found[2])
    return loads, derates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--report", required=True, help="port timing from the same database and corner")
    parser.add_argument("--sdc", required=True, help="the constraints of the report")
    parser.add_argument("--tolerance", type=float, required=True, help="difference allowed on every arc, in ns")
    args = parser.parse_args()

    arcs, pins = read_liberty(args.liberty)
    report = read_report(args.report)
    loads, derates = read_sdc(args.sdc)
    clock_ports = {timing["related_pin"] for groups in arcs.values() for timing, _ in groups}

    failures, skipped, compared = [], [], []
    seen = set()
    for (port, direction, side), rows in sorted(report.items()):
        if port in clock_ports:
            continue
        kind = ("setup" if side == "max" else "hold") if direction == "input" else "output"
        if rows is None:
            if direction == "input" and (port, kind) in arcs:
                failures.append(f"{port} {kind}: the model has an arc where the block times no path")
            continue
        timing = port_timing(port, direction, side, rows, clock_ports)
        if isinstance(timing, str):
            skipped.append(f"{port} {side}: {timing}")
            continue
        kind, clock, edge, (clock_slew, data_slew), block = timing
        label = {"setup": "setup", "hold": "hold", "output": "clock-to-output"}[kind]
        groups = [(attributes, tables) for attributes, tables in arcs.get((port, kind), [])
                  if attributes.get("related_pin") == clock]
        if kind == "output":
            # The early arcs are the groups with an sdf_cond.
            groups = [group for group in groups if ("sdf_cond" in group[0]) == (side == "min")]
        if not groups:
            failures.append(f"{port} {label}: no arc to {clock} in the model")
            continue
        seen.add((port, kind))
        rise_fall = "rise" if edge == "^" else "fall"
        table_name = f"cell_{rise_fall}" if kind == "output" else f"{rise_fall}_constraint"
        tables = groups[0][1]
        if table_name not in tables:
            failures.append(f"{port} {label}: no {table_name} table in the model")
            continue
        # An output's load is the board's and the model pin's own, which
        # stands for the wire inside the block.
        load = loads.get(port, 0.0) + float(pins[port].get(f"{rise_fall}_capacitance", pins[port].get("capacitance", 0)))
        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
                 "input_net_transition": clock_slew, "total_output_net_capacitance": load}
        model = tables[table_name].at(**point)
        # Delay arcs are written without the derates, which the chip applies
        # to the model as to any cell. Checks carry them already.
        if kind == "output":
            model *= derates["late" if side == "max" else "early"]
        difference = model - block
        compared.append((port, label, block, model, difference))
        if abs(difference) > args.tolerance:
            failures.append(f"{port} {label}: model {model:.4f} ns against the block's {block:.4f} ns, "
                            f"{difference:+.4f} ns, more than the {args.tolerance:.4f} ns allowed")

    for (port, kind) in sorted(set(arcs) - seen):
        if kind != "output" and not any(line.startswith(f"{port} ") for line in skipped):
            failures.append(f"{port} {kind}: the model has an arc that the report does not show")

    print(f"{args.liberty}: {len(compared)} arcs compared with {args.report}, {args.tolerance:.4f} ns allowed")
    for label in ("setup", "hold", "clock-to-output"):
        rows = [row for row in compared if row[1] == label]
        if rows:
            port, _, block, model, difference = max(rows, key=lambda row: abs(row[4]))
            print(f"  {label:16} {len(rows):3} arcs, worst {difference:+.4f} ns at {port} "
                  f"(block {block:.4f}, model {model:.4f})")
    for line in skipped:
        print(f"  not compared: {line}")
    for line in failures:
        print(f"FAIL {line}")
    if not compared:
        failures.append("nothing compared")
        print("FAIL nothing compared")
    print("Liberty check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
