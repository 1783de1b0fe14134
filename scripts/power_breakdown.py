#!/usr/bin/env python3
"""Standard-cell and SRAM power of sign-off power runs, by where it is spent."""

import argparse
import collections
import csv
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.005

SRAM_PREFIX = "RM_IHPSG13_"
GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
TREE_CELLS = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv)_\d+$")
FLOP_CELLS = re.compile(r"sg13g2_s?df")
LATCH_CELLS = re.compile(r"sg13g2_dl")

# explicit gates of the RTL, by instance name; every other gate is a leaf gate
UNIT_GATE = re.compile(r"\.(u_unit_gate|u_clock_gate|u_host_gate|u_decode_gate|u_config_gate"
                       r"|u_snapshot_gate|u_status_gate|u_read_gate)\.")
SRAM_GATE = re.compile(r"\.u_sram_gate\.")
CAPTURE_GATE = re.compile(r"\.u_capture_gate\.")

UNITS = [
    (re.compile(r"^g_engine\[(\d)\]\.u_engine\."), "engine {}"),
    (re.compile(r"^g_engine\[(\d)\]\.u_band\."), "band unit {}"),
    (re.compile(r"^u_decimator\."), "decimator"),
    (re.compile(r"^u_framebuf\."), "frame buffers"),
    (re.compile(r"^u_scheduler\."), "scheduler"),
    (re.compile(r"^u_averager\."), "averager"),
    (re.compile(r"^u_history\."), "history"),
    (re.compile(r"^u_output\."), "output"),
    (re.compile(r"^u_regs\.u_main\."), "register main side"),
    (re.compile(r"^u_regs\."), "register domain"),
]

WORKLOADS = [("full", "Full"), ("idle", "Idle"), ("two_channels", "Two channels")]

ROWS = [
    "clk tree, pin to unit gates",
    "unit gates and SRAM gates",
    "clk tree, unit gates to leaf gates",
    "leaf gates",
    "clk tree, below leaf gates",
    "capture gates and their tree",
    "flops behind gates",
    "free-running flops",
    "clk_reg tree and gates",
    "logic and repair buffers",
    "standard cells",
    "SRAM macros",
]


class RunError(Exception):
    pass


def unit_of(name):
    for pattern, label in UNITS:
        found = pattern.match(name)
        if found:
            return label.format(*found.groups())
    return None


def read_netlist(path):
    """Instances with their cells and pin-to-net maps, from a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise RunError(f"can't read {path}: {error}")
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$\[\]]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|[().,;{}]|\S",
                        text)
    instances = {}
    position = 0
    count = len(tokens)
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0",
                "supply1"}
    while position < count:
        token = tokens[position]
        if token in keywords:
            while position < count and tokens[position] != ";":
                position += 1
            position += 1
            continue
        if position + 2 < count and tokens[position + 2] == "(" and token not in ("(", ")"):
            cell = token
            name = tokens[position + 1].lstrip("\\")
            position += 3
            pins = {}
            depth = 1
            while depth and position < count:
                token = tokens[position]
                if token == "." and position + 1 < count:
                    pin = tokens[position + 1]
                    position += 3
                    net = []
                    inner = 1
                    while inner and position < count:
                        token = tokens[position]
                        if token == "(":
                            inner += 1
                        elif token == ")":
                            inner -= 1
                            if inner == 0:
                                break
                        net.append(token)
                        position += 1
                    if len(net) == 1:
                        pins[pin] = net[0].lstrip("\\")
                    position += 1
                    continue
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                position += 1
            instances[name] = (cell, pins)
            while position < count and tokens[position] != ";":
                position += 1
        position += 1
    if not instances:
        raise RunError(f"{path} holds no instances")
    return instances


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT", "Z"}


def is_output(cell, pin):
    if cell.startswith(SRAM_PREFIX):
        return pin.startswith("A_DOUT")
    return pin in OUTPUT_PINS


def classify(instances, clock_ports):
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    kind = {}
    unit_gates_seen = 0

    def walk(net, region, stack):
        stack.append((net, region))

    for port, root_region in clock_ports:
        stack = []
        walk(port, root_region, stack)
        seen = set()
        while stack:
            net, region = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads[net]:
                cell, pins = instances[name]
                if TREE_CELLS.match(cell) and pin == "A":
                    kind[name] = region
                    out = pins.get("X") or pins.get("Y")
                    if out:
                        walk(out, region, stack)
                elif cell in GATE_CELLS and pin == "CLK":
                    if root_region == "clk_reg":
                        gate_region, below = "clk_reg tree and gates", "clk_reg_gated"
                    elif CAPTURE_GATE.search(name):
                        gate_region, below = "capture gates and their tree", "capture"
                    elif UNIT_GATE.search(name) or SRAM_GATE.search(name):
                        gate_region, below = "unit gates and SRAM gates", "unit"
                        unit_gates_seen += 1
                    else:
                        gate_region, below = "leaf gates", "leaf"
                    kind[name] = gate_region
                    walk(pins["GCLK"], below, stack)
                elif cell.startswith(SRAM_PREFIX):
                    kind[name] = "SRAM macros"
                elif FLOP_CELLS.match(cell) or LATCH_CELLS.match(cell):
                    if region in ("root", "clk_reg"):
                        kind[name] = ("free", unit_of(name) or "top")
                    elif region == "capture":
                        kind[name] = "capture flops"
                    else:
                        kind[name] = "flops behind gates"
                else:
                    kind.setdefault(name, ("clock logic", cell))
    if unit_gates_seen == 0:
        raise RunError("no unit gate found below the clock port")
    return kind


TREE_ROWS = {
    "root": "clk tree, pin to unit gates",
    "unit": "clk tree, unit gates to leaf gates",
    "leaf": "clk tree, below leaf gates",
    "capture": "capture gates and their tree",
    "clk_reg": "clk_reg tree and gates",
    "clk_reg_gated": "clk_reg tree and gates",
}


def logic_units(instances, kind):
    """Unit of each cell outside the clock network, named or by the first named
    register or cell that its output reaches."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not is_output(cell, pin):
                loads[net].append(name)

    found = {}

    def reach(start):
        queue = collections.deque([(start, 0)])
        seen = {start}
        while queue:
            name, depth = queue.popleft()
            unit = unit_of(name)
            if unit:
                return unit
            if name in found and found[name] != "unnamed":
                return found[name]
            if depth == 8:
                continue
            cell, pins = instances[name]
            for pin, net in pins.items():
                if is_output(cell, pin):
                    for load in loads[net]:
                        if load not in seen:
                            seen.add(load)
                            queue.append((load, depth + 1))
        return "unnamed"

    for name in instances:
        if name not in kind:
            found[name] = reach(name)
    return found


def read_instances(path):
    try:
        handle = open(path)
    except OSError as error:
        raise RunError(f"can't read {path}: {error}")
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise RunError(f"{path} has unknown columns {reader.fieldnames}")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row["instance"], row["cell"], float(row["total_w"])))
            except (TypeError, ValueError):
                raise RunError(f"{path} line {number} can't be read")
    if not rows:
        raise RunError(f"{path} holds no instance")
    return rows


def breakdown(folder):
    netlist = read_netlist(f"{folder}/layout/final.v")
    kind = classify(netlist, [("clk", "root"), ("clk_reg", "clk_reg")])
    units = logic_units(netlist, kind)
    rows = read_instances(f"{folder}/power/instances.tsv")

    table = collections.Counter()
    free = collections.Counter()
    logic = collections.Counter()
    missing = 0
    for name, cell, watts in rows:
        milliwatts = watts * 1e3
        if name not in netlist:
            if watts != 0.0:
                missing += 1
            continue
        label = kind.get(name)
        if cell.startswith(SRAM_PREFIX):
            table["SRAM macros"] += milliwatts
            continue
        table["standard cells"] += milliwatts
        if label is None:
            table["logic and repair buffers"] += milliwatts
            logic[units[name]] += milliwatts
        elif isinstance(label, tuple) and label[0] == "free":
            table["free-running flops"] += milliwatts
            free[label[1]] += milliwatts
        elif isinstance(label, tuple):
            table["logic and repair buffers"] += milliwatts
            logic["clock logic"] += milliwatts
        elif label == "capture flops":
            table["capture gates and their tree"] += milliwatts
        else:
            table[TREE_ROWS.get(label, label)] += milliwatts
    if missing:
        raise RunError(f"{missing} instances with power are not in the netlist")

    parts = sum(table[row] for row in ROWS if row not in ("standard cells", "SRAM macros"))
    if abs(parts - table["standard cells"]) > TOLERANCE:
        raise RunError(f"{folder}: the rows add up to {parts:.3f} mW, not "
                       f"{table['standard cells']:.3f}")
    return table, free, logic


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", required=True, help="sign-off power run folder, full load")
    parser.add_argument("--idle", required=True)
    parser.add_argument("--two-channels", required=True)
    parser.add_argument("--title", default="Power by where it is spent, typical corner, mW")
    arguments = parser.parse_args()

    folders = {"full": arguments.full, "idle": arguments.idle,
               "two_channels": arguments.two_channels}
    results = {}
    try:
        for key, _ in WORKLOADS:
            results[key] = breakdown(folders[key])
    except RunError as error:
        sys.exit(f"power_breakdown: {error}")

    def rows_of(index):
        names = set()
        for key, _ in WORKLOADS:
            names.update(results[key][index])
        return sorted(names, key=lambda name: -results["full"][index][name])

    lines = [(row, [results[key][0][row] for key, _ in WORKLOADS]) for row in ROWS]
    lines += [(f"free flops, {group}", [results[key][1][group] for key, _ in WORKLOADS])
              for group in rows_of(1)]
    lines += [(f"logic, {unit}", [results[key][2][unit] for key, _ in WORKLOADS])
              for unit in rows_of(2)]

    width = max(len(label) for label, _ in lines)
    rule = "=" * width + " " + " ".join(["=" * 8] * len(WORKLOADS))
    print(f".. table:: {arguments.title}")
    print()
    print("   " + rule)
    print("   " + "Part".ljust(width) + " " + " ".join(title.ljust(8) for _, title in WORKLOADS))
    print("   " + rule)
    for label, values in lines:
        print("   " + label.ljust(width) + " " + " ".join(f"{value:8.3f}" for value in values))
    print("   " + rule)


if __name__ == "__main__":
    main()
