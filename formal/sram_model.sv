// 1024x64 SRAM stand-in for the proofs
module foa_sram_1024x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  // Every input of the last access is kept in a register of its own. The
  // proofs match these by name in the old and new design, so every SRAM pin
  // is compared at every access and the read data below need not be the
  // macro's.
  (* keep *) logic        last_enable;
  (* keep *) logic        last_write;
  (* keep *) logic [9:0]  last_addr;
  (* keep *) logic [63:0] last_mask;
  (* keep *) logic [63:0] last_bits;

  always_ff @(posedge clk) begin
    last_enable <= enable;
    if (enable) begin
      last_write <= write;
      last_addr <= addr;
      last_mask <= write ? wmask : 64'd0;
      last_bits <= write ? (wdata & wmask) : 64'd0;
    end
  end

  // contents folded into one word, read data held until the next read
  logic [63:0] contents;

  always_ff @(posedge clk) begin
    if (enable && write) begin
      contents <= {contents[62:0], contents[63]} ^ (wdata & wmask) ^ {54'd0, addr};
    end
    if (enable && !write) begin
      rdata <= contents ^ {addr, addr, addr, addr, addr, addr, 4'd0};
    end
  end

endmodule
