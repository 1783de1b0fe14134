#!/usr/bin/env python3
"""Each 1024x64 SRAM read pin drives its capture flop's D and nothing else."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gated_share import FLOP, NetlistError, read_netlist  # noqa: E402

SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
READ_PIN = "A_DOUT"
READ_BITS = 64


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist (Verilog) or DEF")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"sram_reads: FAIL, cannot read {args.netlist}: {error}")
        return 1

    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                loads[netlist.net(bit)].append((name, cell, pin))

    srams = [(name, pins) for name, (cell, pins) in netlist.instances.items() if cell == SRAM]
    if not srams:
        print(f"sram_reads: FAIL, {args.netlist} has no {SRAM}")
        return 1

    # Lane bits that no sample uses are left open.
    faults = []
    nets = 0
    unused = 0
    for name, pins in sorted(srams):
        bits = pins.get(READ_PIN, [])
        if len(bits) != READ_BITS:
            faults.append(f"{name} has {len(bits)} {READ_PIN} bits, not {READ_BITS}")
            continue
        for index, bit in enumerate(bits):
            net = netlist.net(bit)
            others = [load for load in loads[net] if load[0] != name]
            if not others:
                unused += 1
                continue
            nets += 1
            if len(others) != 1 or not FLOP.match(others[0][1]) or others[0][2] != "D":
                found = ", ".join(f"{load[0]} ({load[1]}.{load[2]})" for load in others) or "nothing"
                faults.append(f"{name}/{READ_PIN}[{index}] drives {found}")

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"sram_reads: FAIL, {len(faults)} of {nets} read pins do not go straight to a capture flop's D")
        return 1
    print(f"sram_reads: PASS, {nets} read pins of {len(srams)} SRAMs go straight to a capture flop's D "
          f"({unused} unused)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
