#!/usr/bin/env python3
"""Run other nets' Metal2 over every access point of a share of the reachable spares, in a copy of a routed DEF."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import spare_access  # noqa: E402
from spare_access import InputError  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--ties", nargs="+", required=True)
parser.add_argument("--share", type=float, default=25.0, help="share of the free spares to cover, in percent")
args = parser.parse_args()

try:
    library = spare_access.Library()
    for path in args.lef:
        spare_access.read_lef(path, library)
    layout = spare_access.Layout(library, args.ties, ["SCD"])
    spare_access.read_def(args.source, layout)
    results = spare_access.judge(layout)
except InputError as error:
    sys.exit(f"spare_access_covered: {error}")

free = sorted(name for name, verdicts in results.items() if verdicts)
reachable = [name for name in free if all(verdict[1] for verdict in results[name])]
count = min(len(reachable), round(len(free) * args.share / 100))
if count == 0:
    sys.exit(f"{args.source}: no reachable spare to cover")
chosen = [reachable[index * len(reachable) // count] for index in range(count)]

# One net for each spare, with a wire on every column that holds an access
# point of its first pin to connect, from below the lowest pad to above the
# highest, so that every landing on that pin is covered.
nets = []
for number, name in enumerate(chosen):
    pin, _, _, _ = results[name][0]
    net = layout.pin_nets.get((name, pin))
    points = layout.points[name][pin] + spare_access.own_landings(layout, name, pin, net)
    pads = [pad for _, point_pads, _ in points for pad in point_pads]
    low = min(pad[1] for pad in pads)
    high = max(pad[3] for pad in pads)
    columns = sorted({(pad[0] + pad[2]) // 2 for pad in pads})
    wires = [f"Metal2 ( {x} {low} ) ( {x} {high} )" for x in columns]
    nets.append(f"    - planted_cover_{number} + USE SIGNAL\n      + ROUTED " + "\n      NEW ".join(wires) + " ;\n")

planted = False
with open(args.source) as lines, open(args.target, "w") as output:
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "NETS" and words[2] == ";":
            output.write(f"NETS {int(words[1]) + len(nets)} ;\n")
            output.writelines(nets)
            planted = True
            continue
        output.write(line)
if not planted:
    sys.exit(f"{args.source}: no NETS section")

left = len(reachable) - count
print(f"{count} of {len(reachable)} reachable spares covered in {args.target}, "
      f"the first {spare_access.unescape(chosen[0])}")
print(f"expected: {left} of {len(free)} free spares reachable ({100.0 * left / len(free):.2f}%)")
