// Shared sizes, address map and decimator taps
package foa_pkg;

  // sizes
  localparam int CHANNELS = 8;
  localparam int STAGES = 5;
  localparam int BANDS_MAX = 8;
  localparam int SAMPLE_W = 24;
  localparam int WORK_W = 28;
  localparam int BIN_W = 21;
  localparam int POWER_W = 42;
  localparam int SUM_W = 48;
  localparam int COEF_W = 18;
  localparam int EXP_W = 4;
  localparam int ALIGNED_W = 49;
  localparam int RECORD_WORDS_MAX = 17;

  // history SRAM map
  localparam int HISTORY_AVERAGE_BASE = 512;
  localparam int HISTORY_BANDS = 30;

  // clock cycles in one sample period (51.2 kS/s at 110.592 MHz)
  localparam int PERIOD_CYCLES = 2160;

  // half-band taps h[0], h[2], h[4], h[6] and the centre h[7], in units of 2^-17
  localparam logic signed [COEF_W-1:0] TAP_0 = -18'sd578;
  localparam logic signed [COEF_W-1:0] TAP_2 = 18'sd2923;
  localparam logic signed [COEF_W-1:0] TAP_4 = -18'sd9751;
  localparam logic signed [COEF_W-1:0] TAP_6 = 18'sd40174;
  localparam logic signed [COEF_W-1:0] TAP_7 = 18'sd65536;

  function automatic logic [3:0] band_count(input logic [2:0] stage);
    case (stage)
      3'd0: band_count = 4'd8;
      3'd4: band_count = 4'd4;
      default: band_count = 4'd6;
    endcase
  endfunction

  // position of a stage's lowest band among the 30, counted from stage 4 up
  function automatic logic [4:0] band_base(input logic [2:0] stage);
    case (stage)
      3'd0: band_base = 5'd22;
      3'd1: band_base = 5'd16;
      3'd2: band_base = 5'd10;
      3'd3: band_base = 5'd4;
      default: band_base = 5'd0;
    endcase
  endfunction

endpackage
