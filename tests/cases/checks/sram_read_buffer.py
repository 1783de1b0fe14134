#!/usr/bin/env python3
"""Put a buffer between an SRAM read pin and its capture flop in a copy of a netlist."""

import re
import sys

source, target = sys.argv[1:3]
CAPTURE = "u_framebuf.g_port[1].u_port.read_data[20]"

text = open(source).read()
start = text.find("\\" + CAPTURE + "$")
if start < 0:
    sys.exit(f"{source}: no capture flop {CAPTURE}")
end = text.index(");", start)
match = re.search(r"\.D\(([^)]*)\)", text[start:end])
if match is None:
    sys.exit(f"{source}: {CAPTURE} has no D")
read_net = match.group(1).strip()

flop = text[start:end].replace(match.group(0), ".D(planted_read_buffer)")
buffer = (" wire planted_read_buffer;\n"
          f" sg13g2_buf_1 planted_read_buffer_cell (.A({read_net} ), .X(planted_read_buffer));\n")
line_start = text.rfind("\n", 0, start) + 1
open(target, "w").write(text[:line_start] + buffer + text[line_start:start] + flop + text[end:])
print(f"buffer put between {read_net} and {CAPTURE} in {target}")
