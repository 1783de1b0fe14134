#!/usr/bin/env python3
"""Standard-cell power at idle and with two channels, as shares of full load, from three sign-off power runs."""

import argparse
import json
import sys

LIMITS = {"idle": 15.0, "two_channels": 30.0}


def cell_power(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"power_ratios: can't read {path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw") if name not in figures]
    if missing:
        sys.exit(f"power_ratios: {path} has no {', '.join(missing)}")
    return figures["power_mw"] - figures["macro_power_mw"] - figures.get("pad_power_mw", 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--two-channels", required=True)
    args = parser.parse_args()

    full = cell_power(args.full)
    if full <= 0.0:
        sys.exit(f"power_ratios: full-load cell power is {full} mW")
    print(f"full load: {full:.3f} mW of standard-cell power")

    failed = False
    for name, path in (("idle", args.idle), ("two_channels", args.two_channels)):
        share = 100.0 * cell_power(path) / full
        print(f"FIGURE {name}_power_pct {share:.2f}")
        if share > LIMITS[name]:
            print(f"power_ratios: {name} at {share:.2f}% of full load, the limit is {LIMITS[name]:.0f}%")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
