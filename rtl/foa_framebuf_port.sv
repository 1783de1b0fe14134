// One frame buffer SRAM: port arbitration, channel clears and read capture
module foa_framebuf_port (
  input  logic        unit_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  clear_start,
  output logic [7:0]  clear_pending,

  input  logic        read_valid,
  input  logic [9:0]  read_addr,

  input  logic        write_claim,
  input  logic        write_valid,
  input  logic [9:0]  write_addr,
  input  logic        write_lane,
  input  logic [31:0] write_data,

  output logic [63:0] read_data
);

  // clear sequence
  logic [6:0] clear_word;
  logic [2:0] pass_channel;
  logic [2:0] first_channel;
  logic [2:0] clear_channel;
  logic       clear_go;
  logic       clear_last;
  logic [7:0] clear_done;

  always_comb begin
    first_channel = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (clear_pending[c]) begin
        first_channel = 3'(c);
      end
    end
  end

  // The channel is picked at word 0 and held for the pass, so a channel
  // enabled in the middle of a pass waits for the next one.
  assign clear_channel = (clear_word == 7'd0) ? first_channel : pass_channel;

  // loads and sample writes come first
  assign clear_go = (|clear_pending) & ~read_valid & ~write_claim;
  assign clear_last = clear_go & (clear_word == 7'd127);

  always_comb begin
    clear_done = 8'd0;
    clear_done[pass_channel] = clear_last;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_word <= 7'd0;
      pass_channel <= 3'd0;
    end else if (clear_go) begin
      clear_word <= clear_word + 7'd1;
      pass_channel <= clear_channel;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 8'd0;
    end else if (clear_last || (|clear_start)) begin
      clear_pending <= (clear_pending & ~clear_done) | clear_start;
    end
  end

  // SRAM port
  logic        sram_enable;
  logic        sram_write;
  logic [9:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_wmask;
  logic [63:0] sram_rdata;
  logic        sample_write;

  assign sample_write = write_valid & ~read_valid;
  assign sram_enable = read_valid | write_valid | clear_go;
  assign sram_write = ~read_valid & (write_valid | clear_go);

  always_comb begin
    if (read_valid) begin
      sram_addr = read_addr;
    end else if (write_valid) begin
      sram_addr = write_addr;
    end else begin
      sram_addr = {clear_channel, clear_word};
    end
  end

  assign sram_wdata = sample_write ? {write_data, write_data} : 64'd0;

  always_comb begin
    if (!sample_write) begin
      sram_wmask = {64{1'b1}};
    end else if (write_lane) begin
      sram_wmask = {{32{1'b1}}, 32'd0};
    end else begin
      sram_wmask = {32'd0, {32{1'b1}}};
    end
  end

  foa_sram_1024x64 u_sram (
    .clk         (unit_clk),
    .test_enable (scan_en),
    .enable      (sram_enable),
    .write       (sram_write),
    .addr        (sram_addr),
    .wdata       (sram_wdata),
    .wmask       (sram_wmask),
    .rdata       (sram_rdata)
  );

  // read capture
  logic read_taken;
  logic capture_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else if (read_valid || read_taken) begin
      read_taken <= read_valid;
    end
  end

  // The capture flops take A_DOUT through a clock gate rather than an
  // enable mux, because the 7.3 ns read leaves no room for a gate before D.
  foa_clock_gate u_capture_gate (
    .clk         (unit_clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= sram_rdata;
  end

endmodule
