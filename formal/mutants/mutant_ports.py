#!/usr/bin/env python3
"""Run the bench on the design and on mutant patches, and compare their ports."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir))
PATCHES = os.path.join(ROOT, "tests", "cases", "mutants")
DIGEST = os.path.join(ROOT, "formal", "mutants", "port_digest.sv")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = ["sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v", "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
          "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          "sg13g2_stdcell/verilog/sg13g2_udp.v"]


def build(design, name, patch, out, jobs):
    """Copy the RTL, apply the patch and compile the bench with the digest."""
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    if patch:
        subprocess.run(["patch", "-s", "-p1", "-d", folder, "-i", patch], check=True)
    rtl = [os.path.join(folder, f) for f in design["files"]]
    bench = [os.path.join(ROOT, f) for f in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
               "--Mdir", os.path.join(folder, "obj"), "--top-module", design["bench"]["top"], "-o", "bench"]
    command += [os.path.join(KIT, m) for m in MODELS] + rtl + bench + [DIGEST]
    with open(os.path.join(folder, "build.log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=True)
    return os.path.join(folder, "obj", "bench")


def run(binary, plusargs, period):
    out = subprocess.run([binary] + plusargs.split() + ["+period_ns=%s" % period], cwd=ROOT,
                         capture_output=True, text=True, timeout=600).stdout
    lines = out.strip().splitlines()
    passed = any(line == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line for line in lines)
    found = re.findall(r"(m\d{3}) (\d+)/(\d+)", next((l for l in lines if l.startswith("mutant states")), ""))
    digest = next((l.split(None, 2)[2] for l in lines if l.startswith("PORT DIGEST")), "none")
    return passed, {k: (int(a), int(b)) for k, a, b in found}, digest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutants", "ports"))
    parser.add_argument("--mutant", action="append", help="patch name without .patch (default: all)")
    parser.add_argument("--patch", action="append", default=[], help="another patch file to compare")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    design = json.load(open(os.path.join(ROOT, "design.json")))
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    names = args.mutant or sorted(p[:-6] for p in os.listdir(PATCHES) if p.endswith(".patch"))
    if args.patch and not args.mutant:
        names = []
    patches = {name: os.path.join(PATCHES, name + ".patch") for name in names}
    for path in args.patch:
        patches[os.path.basename(path)[:-6]] = os.path.abspath(path)

    # design first
    binary = build(design, "design", None, args.out, args.jobs)
    reference = {}
    for plusargs in runs:
        reference[plusargs] = run(binary, plusargs, period)
        if not reference[plusargs][0]:
            print("design fails run %s" % plusargs)
            return 1

    failures = 0
    print("%-28s %-22s %9s %9s %-6s %s" % ("mutant", "run", "differs", "reaches", "bench", "ports"))
    for name, patch in patches.items():
        binary = build(design, name, patch, args.out, args.jobs)
        key = name[:4]
        differs = 0
        reached = 0
        changed = 0
        caught = 0
        for plusargs in runs:
            passed, _, digest = run(binary, plusargs, period)
            signal, state = reference[plusargs][1].get(key, (0, 0))
            same = digest == reference[plusargs][2] and digest != "none"
            differs += signal
            reached += state
            changed += 0 if same else 1
            caught += 0 if passed else 1
            print("%-28s %-22s %9d %9d %-6s %s" % (name, plusargs.replace("+", ""), signal, state,
                                                   "pass" if passed else "FAIL", "same" if same else "CHANGED"))
        if caught:
            verdict = "caught by the bench"
        elif changed:
            verdict = "ports changed but no run fails"
            failures += 1
        elif reached:
            verdict = "state reached, ports unchanged"
        elif differs:
            verdict = "signal differs but never reaches a register or output, ports unchanged"
        else:
            verdict = "state not reached"
        print("%-28s %s" % (name, verdict))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
