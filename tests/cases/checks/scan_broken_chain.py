#!/usr/bin/env python3
"""Cut the scan link into the last flop of chain 2 in a copy of a stitched netlist."""

import re
import sys

source, report, target = sys.argv[1:4]
CHAIN = 2

last = None
for line in open(report):
    words = line.split()
    if words[:2] == ["chain", str(CHAIN)]:
        last = re.sub(r"\\(.)", r"\1", words[words.index("last") + 1])
if last is None:
    sys.exit(f"{report}: no chain {CHAIN}")

text = open(source).read()
# the netlist escapes the whole name and ends it with a space
start = text.find("\\" + last + " ")
if start < 0:
    sys.exit(f"{source}: no instance {last}")
end = text.index(");", start)
flop, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"{source}: {last} has {count} scan inputs")

open(target, "w").write(text[:start] + flop + text[end:])
print(f"scan input of {last} tied low in {target}")
