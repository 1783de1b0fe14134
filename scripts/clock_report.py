#!/usr/bin/env python3
"""Skew, insertion delay and clock-pin slew of each clock, from the flow's sink report."""

import argparse
import csv
import sys
from collections import defaultdict


def read_sinks(path):
    sinks = defaultdict(lambda: {"register": [], "macro": []})
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["clock"], row["corner"])
            sinks[key][row["kind"]].append((float(row["latency"]), float(row["slew"]), row["pin"]))
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="clock sink report (clock, corner, kind, pin, latency, slew)")
    parser.add_argument("--skew", type=float, required=True,
                        help="largest spread of register clock arrivals (ns)")
    parser.add_argument("--macro", type=float, required=True,
                        help="largest distance of an SRAM clock arrival from the registers' mean (ns)")
    parser.add_argument("--latency", type=float, required=True,
                        help="largest register clock arrival (ns)")
    parser.add_argument("--slew", type=float, required=True,
                        help="largest slew at a register or SRAM clock pin (ns)")
    args = parser.parse_args()

    try:
        sinks = read_sinks(args.report)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL cannot read {args.report}: {error}")
        return 1
    if not sinks:
        print(f"FAIL {args.report} lists no clock sinks")
        return 1

    failures = []
    print(f"{'clock':8} {'corner':6} {'regs':>6} {'srams':>5} {'min':>7} {'mean':>7} {'max':>7} "
          f"{'skew':>7} {'sram':>7} {'slew':>7}")
    for (clock, corner), kinds in sorted(sinks.items()):
        registers = kinds["register"]
        macros = kinds["macro"]
        if not registers:
            failures.append(f"{clock} at {corner} reaches no register")
            continue
        latencies = [latency for latency, _, _ in registers]
        mean = sum(latencies) / len(latencies)
        earliest = min(registers)
        latest = max(registers)
        skew = latest[0] - earliest[0]
        macro_offset = max((abs(latency - mean) for latency, _, _ in macros), default=0.0)
        slowest = max(registers + macros, key=lambda sink: sink[1])
        print(f"{clock:8} {corner:6} {len(registers):6d} {len(macros):5d} {earliest[0]:7.3f} {mean:7.3f} "
              f"{latest[0]:7.3f} {skew:7.3f} {macro_offset:7.3f} {slowest[1]:7.3f}")

        if skew > args.skew:
            failures.append(f"{clock} at {corner}: skew {skew:.3f} ns over {args.skew} "
                            f"({earliest[2]} to {latest[2]})")
        if macro_offset > args.macro:
            failures.append(f"{clock} at {corner}: an SRAM clock lies {macro_offset:.3f} ns from the "
                            f"registers' mean, over {args.macro}")
        if latest[0] > args.latency:
            failures.append(f"{clock} at {corner}: insertion delay {latest[0]:.3f} ns over {args.latency} "
                            f"({latest[2]})")
        if slowest[1] > args.slew:
            failures.append(f"{clock} at {corner}: clock slew {slowest[1]:.3f} ns over {args.slew} "
                            f"({slowest[2]})")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS clock trees within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
