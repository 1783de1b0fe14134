// 1024x64 SRAM macro stand-in for the proofs, below the real wrapper
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // The macro acts only on an edge of A_CLK with A_MEN high, and so does
  // this model. Each access toggles access_parity and leaves its pins in
  // registers of their own. The proofs match these by name in the old and
  // new design, so an access that the new clock gating loses, adds or moves,
  // or one with other pins, is a difference, and the read data below need
  // not be the macro's.
  (* keep *) logic        access_parity;
  (* keep *) logic        last_write;
  (* keep *) logic        last_read;
  (* keep *) logic [1:0]  last_mode;
  (* keep *) logic [9:0]  last_addr;
  (* keep *) logic [63:0] last_mask;
  (* keep *) logic [63:0] last_bits;

  always_ff @(posedge A_CLK) begin
    if (A_MEN) begin
      access_parity <= ~access_parity;
      last_write <= A_WEN;
      last_read <= A_REN;
      last_mode <= {A_DLY, A_BIST_EN};
      last_addr <= A_ADDR;
      last_mask <= A_WEN ? A_BM : 64'd0;
      last_bits <= A_WEN ? (A_DIN & A_BM) : 64'd0;
    end
  end

  // contents folded into one word, read data held until the next read
  logic [63:0] contents;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      contents <= {contents[62:0], contents[63]} ^ (A_DIN & A_BM) ^ {54'd0, A_ADDR};
    end
    if (A_MEN && A_REN && !A_WEN) begin
      A_DOUT <= contents ^ {A_ADDR, A_ADDR, A_ADDR, A_ADDR, A_ADDR, A_ADDR, 4'd0};
    end
  end

endmodule
