// Engine bank for the proofs: read data is free, since no proved property depends on it
module foa_sram_64x64 (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [5:0]  addr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask,
  output wire [63:0] rdata
);

  (* anyseq *) reg [63:0] value;

  assign rdata = value;

endmodule
