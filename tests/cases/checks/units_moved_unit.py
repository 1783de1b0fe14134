#!/usr/bin/env python3
"""Mirror every placed cell of one unit to the other side of the die in a copy of a placed DEF."""

import json
import re
import sys

source, areas, unit, target = sys.argv[1:5]

units = json.load(open(areas))["units"]
prefixes = sorted(((prefix, entry["name"]) for entry in units for prefix in entry.get("prefixes", [])),
                  key=lambda item: -len(item[0]))
if unit not in {entry["name"] for entry in units}:
    sys.exit(f"{areas}: no unit {unit}")


def owner(name):
    name = name.replace("\\", "")
    return next((found for prefix, found in prefixes if name.startswith(prefix)), None)


# The cell's lower left corner is mirrored about the die's vertical centre
# line, which is far enough for a unit that lies on one side of it.
component = re.compile(r"^(\s*- (\S+) \S+ .*?\+ (?:PLACED|FIRM) \( )(-?\d+)( -?\d+ \).*)$")
moved = 0
mirror = None
section = None
with open(source) as lines, open(target, "w") as output:
    for line in lines:
        words = line.split()
        if words[:1] == ["DIEAREA"]:
            mirror = int(words[2]) + int(words[6])
        elif words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
        elif words[:2] == ["END", "COMPONENTS"]:
            section = None
        elif section and mirror is not None:
            match = component.match(line)
            if match and owner(match.group(2)) == unit:
                line = f"{match.group(1)}{mirror - int(match.group(3))}{match.group(4)}\n"
                moved += 1
        output.write(line)

if not moved:
    sys.exit(f"{source}: no placed cell of {unit}")
print(f"{moved} cells of {unit} mirrored to the other side of the die in {target}")
