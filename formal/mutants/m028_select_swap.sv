// Mutant 28: the engine reads its operand select only when it equals the mutant's
module m028_select_swap_check (
  input logic gated_clk,
  input logic capture_fly,
  input logic capture_swap,
  input logic operand_load,
  input logic select_swap
);

  // the mutant clears select_swap on every edge without a capture
  logic swap_as_mutant;
  logic loaded = 1'b0;

  always_ff @(posedge gated_clk) begin
    swap_as_mutant <= capture_fly & capture_swap;
    loaded <= 1'b1;
  end

  always_comb begin
    if (loaded && operand_load) begin
`ifdef INVERTED
      // check of the check: the inverted claim must fail at the first butterfly
      assert (select_swap != swap_as_mutant);
`else
      assert (select_swap == swap_as_mutant);
`endif
    end
  end

endmodule

bind foa_engine m028_select_swap_check u_m028_check (
  .gated_clk    (gated_clk),
  .capture_fly  (capture_fly),
  .capture_swap (capture_swap),
  .operand_load (operand_load),
  .select_swap  (select_swap)
);
