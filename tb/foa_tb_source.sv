`timescale 1ns/1ps
// Sample stream source: plays one block of the case file at its due times
module foa_tb_source #(
  parameter int CASE_WORDS = 1 << 17
) (
  input  logic        clk,
  input  logic        start,
  input  logic        abort,
  input  logic [31:0] first,
  input  logic [31:0] count,
  input  logic [31:0] lateness_from,
  output logic        busy,
  output logic [31:0] accepted,
  output logic [31:0] max_lateness,
  output logic [31:0] stall_cycles,
  output logic        smp_valid,
  input  logic        smp_ready,
  output logic [26:0] smp_data
);

  logic [63:0] case_words [CASE_WORDS];
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $readmemh({"tests/cases/bench/", test_name, ".hex"}, case_words);
  end

  int unsigned base;
  int unsigned total;
  int unsigned next;
  int unsigned elapsed;
  int unsigned taken;
  int unsigned late;
  int unsigned worst;
  int unsigned stalls;
  logic running = 1'b0;
  logic presenting = 1'b0;

  initial begin
    busy = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    accepted = '0;
    max_lateness = '0;
    stall_cycles = '0;
  end

  always @(posedge clk) begin
    if (abort) begin
      running = 1'b0;
      presenting = 1'b0;
    end else begin
      if (start) begin
        base = first;
        total = count;
        next = 0;
        elapsed = 0;
        taken = 0;
        worst = 0;
        stalls = 0;
        running = (count != 0);
        presenting = 1'b0;
      end else if (running) begin
        elapsed++;
      end

      // transfer at this edge
      if (presenting && smp_ready) begin
        late = elapsed - case_words[base + next][63:32];
        if (next >= lateness_from && late > worst) begin
          worst = late;
        end
        taken++;
        next++;
        presenting = 1'b0;
      end else if (presenting) begin
        stalls++;
      end

      // next sample once it is due
      if (running && !presenting) begin
        if (next >= total) begin
          running = 1'b0;
        end else if (elapsed >= case_words[base + next][63:32]) begin
          presenting = 1'b1;
        end
      end
    end

    busy <= running;
    accepted <= taken;
    max_lateness <= worst;
    stall_cycles <= stalls;
  end

  // The stream changes on the falling edge, half a cycle away from the edge that takes it.
  always @(negedge clk) begin
    smp_valid <= presenting;
    smp_data <= case_words[base + next][26:0];
  end

endmodule
