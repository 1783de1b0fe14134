// History SRAM port: clears a newly enabled channel's words, then serves the
// decimator ahead of the averager. A request granted in cycle t is registered
// onto the macro's pins in t + 1, read at the end of t + 1, captured at the
// pins at the end of t + 2 and returned in t + 3. The whole unit, the SRAM
// and its capture gate included, stops while nothing is asked.
module foa_history
  import foa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  cfg_chan_en,
  output logic [7:0]  clearing,

  input  logic        dec_req,
  output logic        dec_gnt,
  input  logic        dec_we,
  input  logic [9:0]  dec_addr,
  input  logic [63:0] dec_wdata,
  input  logic [63:0] dec_wmask,
  output logic        dec_rvalid,
  output logic [63:0] dec_rdata,

  input  logic        avg_req,
  output logic        avg_gnt,
  input  logic        avg_we,
  input  logic [9:0]  avg_addr,
  input  logic [63:0] avg_wdata,
  input  logic [63:0] avg_wmask,
  output logic        avg_rvalid,
  output logic [63:0] avg_rdata,
  input  logic        avg_walk,
  input  logic [2:0]  avg_walk_channel
);

  // 64 delay-line words, then 60 average words
  localparam int CLEAR_WORDS = 124;

  // unit clock gate, held open during reset
  logic [7:0] enable_seen;
  logic [7:0] clear_pending;
  logic       clear_busy;
  logic       mem_enable;
  logic       dec_read_issued;
  logic       avg_read_issued;
  logic       dec_read_pins;
  logic       avg_read_pins;
  logic       unit_enable;
  logic       unit_clk;

  assign unit_enable = clear_busy | (|clear_pending) | (cfg_chan_en != enable_seen) | dec_req | avg_req
                     | mem_enable | dec_read_issued | avg_read_issued | dec_read_pins | avg_read_pins
                     | dec_rvalid | avg_rvalid | ~rst_n;

  foa_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // enable rise
  logic [7:0] enable_rise;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= '0;
    end else begin
      enable_seen <= cfg_chan_en;
    end
  end

  assign enable_rise = cfg_chan_en & ~enable_seen;

  // clear queue, lowest channel first
  logic [2:0] clear_channel;
  logic [6:0] clear_word;
  logic       clear_done;
  logic [7:0] clear_waiting;
  logic [7:0] clear_held;
  logic [7:0] clear_ready;
  logic [2:0] clear_next;

  // A second rise of the channel being cleared needs no restart, because no
  // client is granted until the clear ends.
  assign clear_done = clear_busy && (clear_word == 7'(CLEAR_WORDS - 1));
  assign clear_waiting = (clear_pending & ~(clear_done ? (8'd1 << clear_channel) : 8'd0)) | enable_rise;

  // A channel's clear does not start while the averager walks a record of
  // that channel, because the record is completed from the words as they
  // stood. The walk never waits for this clear, so the hold always ends.
  assign clear_held = avg_walk ? (8'd1 << avg_walk_channel) : 8'd0;
  assign clear_ready = clear_waiting & ~clear_held;

  always_comb begin
    clear_next = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (clear_ready[c]) begin
        clear_next = 3'(c);
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= '0;
      clear_busy <= 1'b0;
      clear_channel <= '0;
      clear_word <= '0;
    end else begin
      clear_pending <= clear_waiting;
      if (!clear_busy || clear_done) begin
        clear_busy <= |clear_ready;
        clear_channel <= clear_next;
        clear_word <= '0;
      end else begin
        clear_word <= clear_word + 7'd1;
      end
    end
  end

  assign clearing = clear_pending;

  // clear address: {channel, word} for the delay lines, 512 + 60 x channel for the averages
  logic [9:0] clear_average_base;
  logic [9:0] clear_addr;

  assign clear_average_base = 10'(HISTORY_AVERAGE_BASE - 64) + 10'(clear_channel) * 10'(2 * HISTORY_BANDS);
  assign clear_addr = clear_word[6] ? clear_average_base + 10'(clear_word) : {1'b0, clear_channel, clear_word[5:0]};

  // arbitration: clear, decimator, averager
  assign dec_gnt = dec_req && !clear_busy;
  assign avg_gnt = avg_req && !clear_busy && !dec_req;

  // macro inputs, registered
  logic        access;
  logic        mem_write;
  logic [9:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_wmask;

  assign access = clear_busy | dec_req | avg_req;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
    end else begin
      mem_enable <= access;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (access) begin
      if (clear_busy) begin
        mem_write <= 1'b1;
        mem_addr <= clear_addr;
        mem_wdata <= '0;
        mem_wmask <= '1;
      end else if (dec_req) begin
        mem_write <= dec_we;
        mem_addr <= dec_addr;
        mem_wdata <= dec_wdata;
        mem_wmask <= dec_wmask;
      end else begin
        mem_write <= avg_we;
        mem_addr <= avg_addr;
        mem_wdata <= avg_wdata;
        mem_wmask <= avg_wmask;
      end
    end
  end

  // read return tracking
  logic capture_enable;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_read_issued <= 1'b0;
      avg_read_issued <= 1'b0;
      dec_read_pins <= 1'b0;
      avg_read_pins <= 1'b0;
      dec_rvalid <= 1'b0;
      avg_rvalid <= 1'b0;
    end else begin
      dec_read_issued <= dec_gnt && !dec_we;
      avg_read_issued <= avg_gnt && !avg_we;
      dec_read_pins <= dec_read_issued;
      avg_read_pins <= avg_read_issued;
      dec_rvalid <= dec_read_pins;
      avg_rvalid <= avg_read_pins;
    end
  end

  assign capture_enable = dec_read_pins | avg_read_pins;

  // macro
  logic [63:0] mem_rdata;

  foa_sram_1024x64 u_history_sram (
    .clk         (unit_clk),
    .test_enable (scan_en),
    .enable      (mem_enable),
    .write       (mem_write),
    .addr        (mem_addr),
    .wdata       (mem_wdata),
    .wmask       (mem_wmask),
    .rdata       (mem_rdata)
  );

  // The capture flops take the macro pins straight into D through a clock
  // gate of their own, because the 7.3 ns read leaves no room for a hold mux
  // in front of them.
  logic [63:0] capture;
  logic        capture_clk;

  foa_clock_gate u_capture_gate (
    .clk         (unit_clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= mem_rdata;
  end

  assign dec_rdata = capture;
  assign avg_rdata = capture;

endmodule
