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
    parser.add_argument("--early-sinks", metavar="FILE",
                        help="leads of the SRAMs clocked early by design over their capture flops (pin, corner, lead)")
    parser.add_argument("--early-min", type=float,
                        help="least lead at the slow corner that the SRAM read needs (ns)")
    parser.add_argument("--early-max", type=float,
                        help="largest lead at the slow corner that the SRAM inputs allow (ns)")
    parser.add_argument("--pending", metavar="FILE",
                        help="open items (signoff/pending); a row under --pending-key makes the spread open, not failed")
    parser.add_argument("--pending-key",
                        help="key of the row in --pending that lists this layout's clock spread")
    args = parser.parse_args()

    # A spread listed as open is reported but does not fail; every other
    # limit still does, and a listed spread that meets its limit fails.
    spread_open = False
    if args.pending_key:
        if not args.pending:
            print("FAIL --pending-key needs --pending")
            return 1
        try:
            with open(args.pending) as handle:
                spread_open = any(line.split(None, 1)[0] == args.pending_key
                                  for line in handle if line.strip())
        except OSError as error:
            print(f"FAIL cannot read {args.pending}: {error}")
            return 1

    early = []
    if args.early_sinks:
        if args.early_min is None or args.early_max is None:
            print("FAIL --early-sinks needs --early-min and --early-max")
            return 1
        try:
            with open(args.early_sinks, newline="") as handle:
                early = [(row["pin"], row["corner"], float(row["lead"]))
                         for row in csv.DictReader(handle, delimiter="\t")]
        except (OSError, KeyError, ValueError, TypeError) as error:
            print(f"FAIL cannot read {args.early_sinks}: {error}")
            return 1
        if not early or not any(corner == "slow" for _, corner, _ in early):
            print(f"FAIL {args.early_sinks} lists no early SRAM at the slow corner")
            return 1
    early_pins = {pin for pin, _, _ in early}

    try:
        sinks = read_sinks(args.report)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL cannot read {args.report}: {error}")
        return 1
    if not sinks:
        print(f"FAIL {args.report} lists no clock sinks")
        return 1

    failures = []
    open_items = []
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

        # Early SRAM pins are held to their own leads below, the rest to the mean.
        balanced = [sink for sink in macros if sink[2] not in early_pins]
        missing = early_pins - {sink[2] for sink in macros}
        if clock == "clk" and missing:
            failures.append(f"{clock} at {corner}: early SRAM clock pins not in the sink report: {sorted(missing)}")
        macro_offset = max((abs(latency - mean) for latency, _, _ in balanced), default=0.0)
        slowest = max(registers + macros, key=lambda sink: sink[1])
        print(f"{clock:8} {corner:6} {len(registers):6d} {len(macros):5d} {earliest[0]:7.3f} {mean:7.3f} "
              f"{latest[0]:7.3f} {skew:7.3f} {macro_offset:7.3f} {slowest[1]:7.3f}")

        if skew > args.skew:
            spread = (f"{clock} at {corner}: skew {skew:.3f} ns over {args.skew} "
                      f"({earliest[2]} to {latest[2]})")
            (open_items if spread_open else failures).append(spread)
        if macro_offset > args.macro:
            failures.append(f"{clock} at {corner}: an SRAM clock lies {macro_offset:.3f} ns from the "
                            f"registers' mean, over {args.macro}")
        if latest[0] > args.latency:
            failures.append(f"{clock} at {corner}: insertion delay {latest[0]:.3f} ns over {args.latency} "
                            f"({latest[2]})")
        if slowest[1] > args.slew:
            failures.append(f"{clock} at {corner}: clock slew {slowest[1]:.3f} ns over {args.slew} "
                            f"({slowest[2]})")

    if early:
        print()
        print(f"{'early SRAM clock pin':58} {'corner':6} {'lead':>7} {'bounds':>13}")
        for pin, corner, lead in early:
            bounds = f"{args.early_min:.3f}-{args.early_max:.3f}" if corner == "slow" else "> 0"
            print(f"{pin:58} {corner:6} {lead:7.3f} {bounds:>13}")
            if corner == "slow" and not args.early_min <= lead <= args.early_max:
                failures.append(f"clk at {corner}: early SRAM clock {pin} leads its capture flops by {lead:.3f} ns, "
                                f"outside {args.early_min:.3f} to {args.early_max:.3f}")
            if lead <= 0.0:
                failures.append(f"clk at {corner}: early SRAM clock {pin} does not lead its capture flops "
                                f"({lead:.3f} ns)")

    if spread_open and not open_items:
        failures.append(f"{args.pending} lists the clock spread under {args.pending_key}, "
                        "but every spread meets its limit: remove the row")
    for item in open_items:
        print(f"OPEN {item} (listed in {args.pending} as {args.pending_key})")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    if open_items:
        print("PASS clock trees within their limits, but for the spread listed as open")
        return 0
    print("PASS clock trees within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
