#!/usr/bin/env python3
"""Add 50 ps to the setup tables of smp_valid in a copy of a Liberty model."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pin = re.search(r'^    pin\("smp_valid"\) \{\n.*?^    \}\n', text, re.S | re.M)
setup = pin and re.search(r"timing_type : setup_rising;.*?\n      \}\n", pin.group(0), re.S)
if not setup:
    sys.exit(f"{source}: no setup arc on smp_valid")


def later(found):
    return ",".join(f"{float(value) + 0.05:.5f}" for value in found.group(0).split(","))


arc = re.sub(r"-?\d+\.?\d*(?:,-?\d+\.?\d*)+", later, setup.group(0))
start = pin.start() + setup.start()
open(target, "w").write(text[:start] + arc + text[start + len(setup.group(0)):])
print(f"smp_valid setup 50 ps later in {target}")
