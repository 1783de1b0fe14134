#!/usr/bin/env python3
"""Standard-cell and SRAM power of the three workloads against the release 1.1 targets, from sign-off power runs."""

import argparse
import json
import sys

# mW at the typical corner; full load is release 1.0's 21.933 mW plus 2%
TARGETS = [
    ("idle", "cells", 1.00),
    ("idle", "srams", 0.05),
    ("two_channels", "cells", 1.75),
    ("full", "cells", 22.37),
]


def split(path):
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        sys.exit(f"power_targets: can't read {path}: {error}")
    missing = [name for name in ("power_mw", "macro_power_mw") if name not in figures]
    if missing:
        sys.exit(f"power_targets: {path} has no {', '.join(missing)}")
    srams = figures["macro_power_mw"]
    return {"cells": figures["power_mw"] - srams - figures.get("pad_power_mw", 0.0), "srams": srams}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--two-channels", required=True)
    parser.add_argument("--pending", help="open items; a miss whose figure is listed there does not fail")
    args = parser.parse_args()

    listed = set()
    if args.pending:
        try:
            with open(args.pending) as handle:
                listed = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        except OSError as error:
            sys.exit(f"power_targets: can't read {args.pending}: {error}")

    runs = {"full": split(args.full), "idle": split(args.idle), "two_channels": split(args.two_channels)}
    missed = []
    open_items = []
    for workload, part, limit in TARGETS:
        value = runs[workload][part]
        figure = f"{workload}_{part}_mw"
        print(f"FIGURE {figure} {value:.3f} (target at most {limit:.2f})")
        if value > limit:
            (open_items if figure in listed else missed).append(f"{figure} {value:.3f} > {limit:.2f}")
    if open_items:
        print("power_targets: open in signoff/pending, " + "; ".join(open_items))
    if missed:
        print("power_targets: FAIL, " + "; ".join(missed))
        sys.exit(1)
    print("power_targets: PASS" + (" but for the open items" if open_items else ""))


if __name__ == "__main__":
    main()
