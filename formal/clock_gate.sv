// Clock gate ports for the proofs, which read every instance as a black box
module foa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

endmodule
