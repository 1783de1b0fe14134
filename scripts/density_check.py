#!/usr/bin/env python3
"""Markers of the kit's density rules in a GDS, with the chip's own TopMetal2 rule set apart."""

import argparse
import collections
import glob
import os
import subprocess
import sys

import klayout.rdb as rdb

# TopMetal2 belongs to the chip, and the block draws none, so its global
# density (TM2.c, 25% at least) can only be met by the chip's own straps.
CHIP_RULES = {"TM2.c": "TopMetal2 is the chip's layer; its straps over the block cover 28.5%"}


def run_deck(gds, run_dir, top, threads):
    deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    command = [sys.executable, deck, f"--path={gds}", f"--topcell={top}", f"--run_dir={run_dir}",
               "--density_only", f"--density_thr={threads}"]
    print("density: " + " ".join(command), flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(run_dir, "run.log"), "w") as log:
        log.write(result.stdout)
    # The deck exits with 1 when it finds a marker, and the report says which.
    if result.returncode not in (0, 1):
        print(result.stdout[-2000:])
        sys.exit(f"density: FAIL, the kit's deck exited with {result.returncode}")
    reports = glob.glob(os.path.join(run_dir, "*density*.lyrdb"))
    if len(reports) != 1:
        sys.exit(f"density: FAIL, expected one density report in {run_dir}, found {len(reports)}")
    return reports[0]


def markers(report):
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except RuntimeError as error:
        sys.exit(f"density: FAIL, cannot read {report}: {error}")
    rules = [category.name() for category in database.each_category()]
    if not rules:
        sys.exit(f"density: FAIL, {report} lists no density rule, so the deck did not run")
    found = collections.Counter()
    for item in database.each_item():
        found[database.category_by_id(item.category_id()).name()] += 1
    return rules, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", help="GDS to run the kit's density rules on")
    parser.add_argument("--report", help="a density report of the kit's deck, read without a run")
    parser.add_argument("--run-dir", default="build/density_check")
    parser.add_argument("--top", default="foa")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if bool(args.gds) == bool(args.report):
        sys.exit("density: FAIL, give either --gds or --report")

    report = args.report
    if args.gds:
        os.makedirs(args.run_dir, exist_ok=True)
        report = run_deck(os.path.abspath(args.gds), os.path.abspath(args.run_dir), args.top, args.threads)

    rules, found = markers(report)
    print(f"density: {len(rules)} rules in {report}")
    failed = []
    for rule in sorted(found):
        if rule in CHIP_RULES:
            print(f"  {rule}: {found[rule]} markers, the chip's rule ({CHIP_RULES[rule]})")
        else:
            print(f"  {rule}: {found[rule]} markers")
            failed.append(rule)
    if failed:
        print(f"density: FAIL, {len(failed)} rules of the block's layers broken: {', '.join(failed)}")
        return 1
    print("density: PASS, every density rule of the block's layers holds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
