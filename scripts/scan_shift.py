#!/usr/bin/env python3
"""Shift simulation through every scan chain of a stitched netlist."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gated_share import FLOP, NetlistError, def_name, read_verilog  # noqa: E402

MAX_CHAINS = 8
SHIFT_PERIOD_NS = 40.0
EXTRA_BITS = 64
BENCH_TOP = "foa_scan_shift_tb"

REPORT_LINE = re.compile(r"^chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")


def read_report(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = REPORT_LINE.match(line)
            if not match:
                raise NetlistError(f"{path}:{number}: cannot read '{line}'")
            index, clock, flops, first, last = match.groups()
            chains.append({"index": int(index), "clock": clock, "length": int(flops),
                           "first": def_name(first), "last": def_name(last)})
    if not chains:
        raise NetlistError(f"{path}: no chains")
    if len(chains) > MAX_CHAINS:
        raise NetlistError(f"{path}: {len(chains)} chains, at most {MAX_CHAINS} are allowed")
    if sorted(chain["index"] for chain in chains) != list(range(len(chains))):
        raise NetlistError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    for chain in chains:
        if chain["length"] < 1:
            raise NetlistError(f"{path}: chain {chain['index']} is empty")
    return sorted(chains, key=lambda chain: chain["index"])


def check_structure(netlist, chains):
    """Every flop must be a scan flop, and the chains must hold them all."""
    flops = [name for name, (cell, _) in netlist.instances.items() if FLOP.match(cell)]
    plain = [name for name in flops if not SCAN_FLOP.match(netlist.instances[name][0])]
    problems = []
    if plain:
        problems.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    stitched = sum(chain["length"] for chain in chains)
    if stitched != len(flops):
        problems.append(f"the chains hold {stitched} flops, the netlist has {len(flops)}")
    for chain in chains:
        for end in ("first", "last"):
            if chain[end] not in netlist.instances:
                problems.append(f"chain {chain['index']}: {end} flop {chain[end]} is not in the netlist")
    for pin in ("scan_en", "test_mode"):
        if pin not in netlist.ports:
            problems.append(f"no port {pin}")
    for chain in chains:
        for port in (f"scan_in[{chain['index']}]", f"scan_out[{chain['index']}]"):
            if port not in netlist.ports:
                problems.append(f"no port {port}")
    return len(flops), problems


def write_bench(path, chains, seed):
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    compared = longest + EXTRA_BITS
    cycles = longest + compared
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    clocks = ", ".join(f'"{chain["clock"]}"' for chain in chains)
    seeds = ", ".join(f"32'h{(0x9E3779B9 * (seed + index + 1)) & 0x7FFFFFFF or 1:08x}"
                      for index in range(count))
    half = SHIFT_PERIOD_NS / 2
    text = f"""`timescale 1ns/1ps
// Scan shift of the stitched foa netlist
module {BENCH_TOP};

  localparam int CHAINS = {count};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam string CLOCK [CHAINS] = '{{{clocks}}};
  localparam logic [31:0] SEED [CHAINS] = '{{{seeds}}};
  localparam int COMPARED = {compared};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire  [63:0] res_data;
  wire  [31:0] reg_rdata;
  wire  smp_ready;
  wire  res_valid;
  wire  res_last;
  wire  reg_ack;
  wire  reg_irq;

  // both clocks at the shift rate, in phase
  always #({half}) clk = ~clk;
  always #({half}) clk_reg = ~clk_reg;

  foa dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .clk_reg   (clk_reg),
    .rst_reg_n (1'b1),
    .smp_valid (1'b0),
    .smp_ready (smp_ready),
    .smp_data  (27'd0),
    .res_valid (res_valid),
    .res_ready (1'b0),
    .res_last  (res_last),
    .res_data  (res_data),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // pattern and what came back
  logic [31:0] lfsr [CHAINS];
  bit sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  function automatic logic [31:0] step(input logic [31:0] value);
    return {{value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]}};
  endfunction

  // Inputs change and outputs are sampled on the falling edge, half a
  // period away from the shifting edge.
  initial begin
    int errors;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = SEED[chain];
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      int lag;
      wrong = 0;
      first_wrong = -1;
      for (int cycle = LENGTH[chain]; cycle < LENGTH[chain] + COMPARED; cycle++) begin
        if (seen[chain][cycle] !== logic'(sent[chain][cycle - LENGTH[chain]])) begin
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d on %s: %0d bits came back after %0d cycles", chain, CLOCK[chain], COMPARED,
                 LENGTH[chain]);
        continue;
      end
      errors++;
      lag = -1;
      for (int trial = 1; trial <= CYCLES - COMPARED && lag < 0; trial++) begin
        bit match;
        match = 1'b1;
        for (int cycle = trial; cycle < trial + COMPARED && match; cycle++) begin
          match = seen[chain][cycle] === logic'(sent[chain][cycle - trial]);
        end
        if (match) begin
          lag = trial;
        end
      end
      $display("BENCH FAIL: chain %0d on %s: %0d of %0d bits differ, the first at shift cycle %0d (out %b, in %b)",
               chain, CLOCK[chain], wrong, COMPARED, first_wrong, seen[chain][first_wrong],
               sent[chain][first_wrong - LENGTH[chain]]);
      if (lag > 0) begin
        $display("BENCH FAIL: chain %0d returns the pattern after %0d cycles, the report gives %0d flops",
                 chain, lag, LENGTH[chain]);
      end else begin
        int source;
        int source_lag;
        source = -1;
        source_lag = -1;
        // another chain's pattern here means crossed scan ports
        for (int other = 0; other < CHAINS && source < 0; other++) begin
          if (other == chain) begin
            continue;
          end
          for (int trial = 1; trial <= CYCLES - COMPARED && source < 0; trial++) begin
            bit match;
            match = 1'b1;
            for (int cycle = trial; cycle < trial + COMPARED && match; cycle++) begin
              match = seen[chain][cycle] === logic'(sent[other][cycle - trial]);
            end
            if (match) begin
              source = other;
              source_lag = trial;
            end
          end
        end
        if (source >= 0) begin
          $display("BENCH FAIL: chain %0d returns the pattern of scan_in[%0d] after %0d cycles", chain, source,
                   source_lag);
        end else begin
          $display("BENCH FAIL: chain %0d returns the pattern at no fixed length", chain);
        end
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL: %0d of %0d chains", errors, CHAINS);
    $fatal(1, "scan shift failed");
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched Verilog netlist of foa")
    parser.add_argument("report", help="chain report of the stitch step")
    parser.add_argument("--out", required=True, help="folder for the bench and file list")
    parser.add_argument("--models", required=True, help="cell and SRAM models, separated by spaces")
    parser.add_argument("--library-option", default="-v", help="file list prefix of a model library")
    parser.add_argument("--simulate", help="command that runs the bench from OUT/files.f")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        chains = read_report(args.report)
        netlist = read_verilog(args.netlist)
        flops, problems = check_structure(netlist, chains)
        models = args.models.split()
        for model in models:
            if not os.path.isfile(model):
                problems.append(f"no model file {model}")
    except (OSError, NetlistError) as error:
        print(f"scan_shift: {error}")
        print("BENCH FAIL: the netlist or chain report could not be read")
        return 2

    for chain in chains:
        print(f"chain {chain['index']} clock {chain['clock']} flops {chain['length']}")
    print(f"{flops} flops in the netlist, {sum(c['length'] for c in chains)} in {len(chains)} chains")
    if problems:
        for problem in problems:
            print(f"BENCH FAIL: {problem}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    bench = os.path.join(args.out, f"{BENCH_TOP}.sv")
    cycles = write_bench(bench, chains, args.seed)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for model in models:
            handle.write(f"{args.library_option} {model}\n")
        handle.write(f"{os.path.abspath(args.netlist)}\n{os.path.abspath(bench)}\n")
    print(f"bench {bench}, {cycles} shift cycles")

    if not args.simulate:
        return 0
    run = subprocess.run(args.simulate, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(run.stdout, end="")
    lines = run.stdout.splitlines()
    if run.returncode != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        print(f"BENCH FAIL: the simulation ended with exit {run.returncode}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
