#!/usr/bin/env python3
"""Share of flip-flops whose clock comes through a clock gate cell."""

import argparse
import collections
import re
import sys

TARGET_PCT = 90.0

FLOP = re.compile(r"^sg13g2_s?df\w+$")
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
GATE_INPUT = "CLK"
GATE_OUTPUT = "GCLK"
FLOP_CLOCK = "CLK"

# cells that pass a clock on, as (input, output)
PASS_CELLS = [
    (re.compile(r"^sg13g2_buf_\d+$"), "A", "X"),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y"),
    (re.compile(r"^sg13g2_dlygate4sd\d_\d+$"), "A", "X"),
]

# every output pin of the kit's cells, to find the driver of a net
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "Z", "A_DOUT"}


class NetlistError(Exception):
    pass


class Netlist:
    """A flat gate-level design: ports, instances and their pin nets."""

    def __init__(self):
        self.top = None
        self.ports = {}
        self.instances = {}
        self.alias = {}

    def net(self, name):
        seen = set()
        while name in self.alias:
            if name in seen:
                raise NetlistError(f"assign loop through {name}")
            seen.add(name)
            name = self.alias[name]
        return name


# Verilog

TOKEN = re.compile(
    r"\s*(?:(\\\S+)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)"
    r"|([()\[\]{}.,;:=]))"
)


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    position = 0
    end = len(text)
    while True:
        while position < end and text[position].isspace():
            if text[position] == "\n":
                line += 1
            position += 1
        if position >= end:
            return
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40]}'")
        escaped, constant, word, number, mark = match.groups()
        if escaped:
            yield ("name", escaped[1:], line)
        elif constant:
            yield ("const", constant, line)
        elif word:
            yield ("name", word, line)
        elif number:
            yield ("number", number, line)
        else:
            yield ("mark", mark, line)
        line += text.count("\n", position, match.end())
        position = match.end()


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text, path))
        self.index = 0
        self.path = path

    def peek(self, ahead=0):
        if self.index + ahead < len(self.items):
            return self.items[self.index + ahead]
        return ("end", "", self.items[-1][2] if self.items else 0)

    def take(self, kind=None, value=None):
        item = self.peek()
        if (kind and item[0] != kind) or (value and item[1] != value):
            want = value or kind
            raise NetlistError(f"{self.path}:{item[2]}: expected '{want}', found '{item[1]}'")
        self.index += 1
        return item

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")


def bit_range(parser):
    parser.take("mark", "[")
    high = int(parser.take("number")[1])
    parser.take("mark", ":")
    low = int(parser.take("number")[1])
    parser.take("mark", "]")
    return high, low


def expand(name, widths):
    if name not in widths or widths[name] is None:
        return [name]
    high, low = widths[name]
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{b}" for b in bits]


def expression(parser, widths):
    kind, value, _ = parser.peek()
    if kind == "mark" and value == "{":
        parser.take()
        bits = []
        while True:
            bits += expression(parser, widths)
            if parser.peek()[1] == ",":
                parser.take()
                continue
            parser.take("mark", "}")
            return bits
    if kind == "const":
        parser.take()
        return constant_bits(value)
    if kind == "name":
        parser.take()
        if parser.peek()[1] == "[":
            if parser.peek(2)[1] == ":":
                high, low = bit_range(parser)
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            parser.take("mark", "[")
            bit = parser.take("number")[1]
            parser.take("mark", "]")
            return [f"{value}[{bit}]"]
        return expand(value, widths)
    parser.fail(f"unexpected '{value}' in a connection")


def read_verilog(path):
    with open(path) as handle:
        parser = Parser(handle.read(), path)
    netlist = Netlist()
    widths = {}
    modules = []
    while parser.peek()[0] != "end":
        parser.take("name", "module")
        name = parser.take("name")[1]
        modules.append(name)
        if len(modules) > 1:
            parser.fail(f"second module '{name}': only flat netlists are read")
        netlist.top = name
        parser.take("mark", "(")
        while parser.peek()[1] != ")":
            parser.take()
        parser.take("mark", ")")
        parser.take("mark", ";")

        while True:
            kind, word, line = parser.peek()
            if kind == "name" and word == "endmodule":
                parser.take()
                break
            if kind == "name" and word in ("input", "output", "inout", "wire"):
                parser.take()
                span = bit_range(parser) if parser.peek()[1] == "[" else None
                while True:
                    signal = parser.take("name")[1]
                    widths[signal] = span
                    if word != "wire":
                        for bit in expand(signal, widths):
                            netlist.ports[bit] = word
                    if parser.peek()[1] == ",":
                        parser.take()
                        continue
                    parser.take("mark", ";")
                    break
                continue
            if kind == "name" and word == "assign":
                parser.take()
                left = expression(parser, widths)
                parser.take("mark", "=")
                right = expression(parser, widths)
                parser.take("mark", ";")
                if len(left) != len(right):
                    parser.fail("assign of unequal widths")
                for target, source in zip(left, right):
                    netlist.alias[target] = source
                continue
            if kind == "name":
                cell = parser.take()[1]
                instance = parser.take("name")[1]
                pins = {}
                parser.take("mark", "(")
                while parser.peek()[1] != ")":
                    parser.take("mark", ".")
                    pin = parser.take("name")[1]
                    parser.take("mark", "(")
                    if parser.peek()[1] == ")":
                        bits = []
                    else:
                        bits = expression(parser, widths)
                    parser.take("mark", ")")
                    pins[pin] = bits
                    if parser.peek()[1] != ")":
                        parser.take("mark", ",")
                parser.take("mark", ")")
                parser.take("mark", ";")
                if instance in netlist.instances:
                    parser.fail(f"instance {instance} given twice")
                netlist.instances[instance] = (cell, pins)
                continue
            parser.fail(f"unexpected '{word}'")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return netlist


# DEF

def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_def(path):
    netlist = Netlist()
    with open(path) as handle:
        words = handle.read().split()
    section = None
    index = 0
    statement = []
    while index < len(words):
        word = words[index]
        index += 1
        if section is None:
            if word == "DESIGN" and netlist.top is None and index < len(words):
                netlist.top = words[index]
            if word in ("COMPONENTS", "PINS", "NETS"):
                section = word
                while words[index] != ";":
                    index += 1
                index += 1
            continue
        if word == "END" and not statement:
            if words[index] != section:
                raise NetlistError(f"{path}: 'END {words[index]}' inside {section}")
            index += 1
            section = None
            continue
        if word != ";":
            statement.append(word)
            continue
        if not statement or statement[0] != "-":
            raise NetlistError(f"{path}: cannot read '{' '.join(statement[:6])}' in {section}")
        name = def_name(statement[1])
        if section == "COMPONENTS":
            netlist.instances[name] = (statement[2], {})
        elif section == "PINS":
            if "DIRECTION" not in statement:
                raise NetlistError(f"{path}: pin {name} has no direction")
            direction = statement[statement.index("DIRECTION") + 1].lower()
            netlist.ports[name] = direction
            if "NET" in statement and def_name(statement[statement.index("NET") + 1]) != name:
                netlist.alias[def_name(statement[statement.index("NET") + 1])] = name
        else:
            position = 2
            while position < len(statement) and statement[position] == "(":
                owner, pin, close = statement[position + 1:position + 4]
                if close != ")":
                    raise NetlistError(f"{path}: cannot read the connections of net {name}")
                if owner != "PIN":
                    owner = def_name(owner)
                    if owner not in netlist.instances:
                        raise NetlistError(f"{path}: net {name} names no component {owner}")
                    netlist.instances[owner][1][def_name(pin)] = [name]
                position += 4
        statement = []
    if section is not None:
        raise NetlistError(f"{path}: section {section} has no END")
    if not netlist.instances:
        raise NetlistError(f"{path}: no components")
    return netlist


def read_netlist(path):
    if path.endswith(".def"):
        return read_def(path)
    return read_verilog(path)


# clock tracing

def pass_pins(cell):
    if cell in CLOCK_GATES:
        return GATE_INPUT, GATE_OUTPUT
    for pattern, pin_in, pin_out in PASS_CELLS:
        if pattern.match(cell):
            return pin_in, pin_out
    return None


def drivers(netlist):
    driven = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for bit in bits:
                driven[netlist.net(bit)] = (name, cell, pin)
    return driven


def tied_on(netlist, driven, instance):
    enable = netlist.instances[instance][1].get("GATE", [])
    if len(enable) != 1:
        return False
    net = netlist.net(enable[0])
    return net == "1'b1" or (net in driven and driven[net][1].startswith("sg13g2_tiehi"))


def trace_clock(netlist, driven, net):
    """Follow a clock pin back to its source; gives (source, gated, blocker)."""
    gated = False
    for _ in range(10000):
        net = netlist.net(net)
        if net in netlist.ports:
            return net, gated, None
        if net.startswith("1'b"):
            return net, gated, "constant"
        if net not in driven:
            return net, gated, "undriven"
        instance, cell, pin = driven[net]
        through = pass_pins(cell)
        if not through or pin != through[1]:
            return net, gated, f"{cell} {instance}"
        # a gate whose enable is tied high never stops the clock
        if cell in CLOCK_GATES and not tied_on(netlist, driven, instance):
            gated = True
        bits = netlist.instances[instance][1].get(through[0], [])
        if len(bits) != 1:
            return net, gated, f"unconnected {through[0]} of {instance}"
        net = bits[0]
    raise NetlistError(f"clock path loops through {net}")


def group_of(instance, depth):
    scopes = instance.split(".")[:-1]
    return ".".join(scopes[:depth]) if scopes else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist or DEF")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels for the ungated summary")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        driven = drivers(netlist)
        counts = collections.Counter()
        ungated_groups = collections.Counter()
        blockers = collections.Counter()
        for name, (cell, pins) in netlist.instances.items():
            if not FLOP.match(cell):
                continue
            clock = pins.get(FLOP_CLOCK, [])
            if len(clock) != 1:
                raise NetlistError(f"flop {name} has no single clock connection")
            source, gated, blocker = trace_clock(netlist, driven, clock[0])
            counts["flops"] += 1
            if gated and blocker is None:
                counts["gated"] += 1
                counts[f"gated from {source}"] += 1
            else:
                counts[f"ungated from {source if blocker is None else 'other'}"] += 1
                ungated_groups[group_of(name, args.depth)] += 1
                if blocker:
                    blockers[blocker.split()[0]] += 1
        if counts["flops"] == 0:
            raise NetlistError(f"{args.netlist}: no flip-flops found")
    except (OSError, NetlistError) as error:
        print(f"gated_share: {error}", file=sys.stderr)
        return 2

    flops = counts["flops"]
    gated = counts["gated"]
    share = 100.0 * gated / flops
    gate_cells = [name for name, (cell, _) in netlist.instances.items() if cell in CLOCK_GATES]
    tied_gates = [name for name in gate_cells if tied_on(netlist, driven, name)]
    print(f"FIGURE gated_flop_pct {share:.2f}")
    print(f"netlist {args.netlist}")
    print(f"flops {flops}")
    print(f"gated {gated}")
    print(f"ungated {flops - gated}")
    print(f"clock gate cells {len(gate_cells)}")
    print(f"clock gates tied on {len(tied_gates)}")
    for key in sorted(k for k in counts if " from " in k):
        print(f"  {key}: {counts[key]}")
    for blocker, number in blockers.most_common():
        print(f"  clock path stops at {blocker}: {number}")
    if ungated_groups:
        print("largest ungated groups:")
        for group, number in ungated_groups.most_common(12):
            print(f"  {number:7d}  {group}")

    if share < TARGET_PCT:
        print(f"gated_share: FAIL, {share:.2f}% of flops are gated, the target is {TARGET_PCT}%")
        return 1
    print(f"gated_share: PASS, {share:.2f}% of flops are gated, the target is {TARGET_PCT}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"gated_share: stopped by {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
