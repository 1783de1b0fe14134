// Muroran-FOA fractional-octave analysis engine, top level
module foa #(
  parameter int ENGINES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [26:0] smp_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [63:0] res_data,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic main_rst_n;
  logic reg_rst_n;

  foa_reset_sync u_main_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (main_rst_n)
  );

  foa_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // configuration shadow and status
  logic [7:0]  cfg_chan_en;
  logic [19:0] cfg_hop_log2;
  logic [19:0] cfg_lin_log2;
  logic [19:0] cfg_exp_shift;
  logic [7:0]  clearing;
  logic        drop_valid;
  logic [2:0]  drop_stage;
  logic [2:0]  drop_channel;
  logic        frame_valid;
  logic [2:0]  frame_stage;
  logic [ENGINES-1:0] engine_busy;
  logic [ENGINES-1:0] engine_done;

  foa_regs #(
    .ENGINES (ENGINES)
  ) u_regs (
    .clk_reg         (clk_reg),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_irq         (reg_irq),
    .clk             (clk),
    .main_rst_n      (main_rst_n),
    .cfg_chan_en     (cfg_chan_en),
    .cfg_hop_log2    (cfg_hop_log2),
    .cfg_lin_log2    (cfg_lin_log2),
    .cfg_exp_shift   (cfg_exp_shift),
    .clearing        (clearing),
    .drop_valid      (drop_valid),
    .drop_stage      (drop_stage),
    .frame_valid     (frame_valid),
    .frame_stage     (frame_stage),
    .engine_busy     (engine_busy),
    .engine_done     (engine_done)
  );

  // channel enables, a register for each unit that takes them
  // The shadow sits with the register block under its pins, and the write,
  // clear and drop logic of each unit starts from the enables. Each unit
  // takes a copy of its own, placed with it, so that the wires across the
  // die end at a register. The copies load in the same cycle, so the units
  // still see a change together, one cycle after the shadow. Their clock
  // runs only while the shadow differs from them, because forty flops on
  // the free clock cost 0.19 mW at idle.
  logic [7:0] chan_en_decimator;
  logic [7:0] chan_en_framebuf;
  logic [7:0] chan_en_scheduler;
  logic [7:0] chan_en_history;
  logic [7:0] chan_en_averager;
  logic       chan_en_change;
  logic       chan_en_clk;

  assign chan_en_change = cfg_chan_en != chan_en_scheduler;

  foa_clock_gate u_chan_en_gate (
    .clk         (clk),
    .enable      (chan_en_change),
    .test_enable (scan_en),
    .gated_clk   (chan_en_clk)
  );

  always_ff @(posedge chan_en_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      chan_en_decimator <= '0;
      chan_en_framebuf <= '0;
      chan_en_scheduler <= '0;
      chan_en_history <= '0;
      chan_en_averager <= '0;
    end else begin
      chan_en_decimator <= cfg_chan_en;
      chan_en_framebuf <= cfg_chan_en;
      chan_en_scheduler <= cfg_chan_en;
      chan_en_history <= cfg_chan_en;
      chan_en_averager <= cfg_chan_en;
    end
  end

  // sample input and decimator
  logic        fb_write_valid;
  logic        fb_write_ready;
  logic [2:0]  fb_write_stage;
  logic [2:0]  fb_write_channel;
  logic [23:0] fb_write_sample;
  logic        align_valid;
  logic [2:0]  align_channel;
  logic [15:0] align_period;
  logic [7:0]  catching_up;
  logic [7:0]  requests_waiting;
  logic [15:0] period;

  logic        hd_req;
  logic        hd_gnt;
  logic        hd_we;
  logic [9:0]  hd_addr;
  logic [63:0] hd_wdata;
  logic [63:0] hd_wmask;
  logic        hd_rvalid;
  logic [63:0] hd_rdata;

  foa_decimator u_decimator (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .cfg_chan_en      (chan_en_decimator),
    .clearing         (clearing),
    .period           (period),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_data         (smp_data),
    .fb_write_valid   (fb_write_valid),
    .fb_write_ready   (fb_write_ready),
    .fb_write_stage   (fb_write_stage),
    .fb_write_channel (fb_write_channel),
    .fb_write_sample  (fb_write_sample),
    .align_valid      (align_valid),
    .align_channel    (align_channel),
    .align_period     (align_period),
    .catching_up      (catching_up),
    .requests_waiting (requests_waiting),
    .hist_req         (hd_req),
    .hist_gnt         (hd_gnt),
    .hist_we          (hd_we),
    .hist_addr        (hd_addr),
    .hist_wdata       (hd_wdata),
    .hist_wmask       (hd_wmask),
    .hist_rvalid      (hd_rvalid),
    .hist_rdata       (hd_rdata)
  );

  // frame buffers
  logic        fb_event_valid;
  logic [2:0]  fb_event_stage;
  logic [2:0]  fb_event_channel;
  logic [7:0]  fb_event_count;
  logic [39:0] fb_lock;
  logic [39:0] fb_guard;
  logic [7:0]  fb_clearing;
  logic [7:0]  hist_clearing;

  logic [ENGINES-1:0]       load_req;
  logic [ENGINES-1:0][2:0]  load_stage;
  logic [ENGINES-1:0][9:0]  load_addr;
  logic [ENGINES-1:0]       load_rvalid;
  logic [ENGINES-1:0][63:0] load_rdata;
  logic [ENGINES-1:0]       load_done;

  assign clearing = fb_clearing | hist_clearing;

  foa_framebuf #(
    .ENGINES (ENGINES)
  ) u_framebuf (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .cfg_chan_en      (chan_en_framebuf),
    .period           (period),
    .write_valid      (fb_write_valid),
    .write_ready      (fb_write_ready),
    .write_stage      (fb_write_stage),
    .write_channel    (fb_write_channel),
    .write_sample     (fb_write_sample),
    .align_valid      (align_valid),
    .align_channel    (align_channel),
    .align_period     (align_period),
    .event_valid      (fb_event_valid),
    .event_stage      (fb_event_stage),
    .event_channel    (fb_event_channel),
    .event_count      (fb_event_count),
    .lock             (fb_lock),
    .guard            (fb_guard),
    .clearing         (fb_clearing),
    .load_req         (load_req),
    .load_stage       (load_stage),
    .load_addr        (load_addr),
    .load_rvalid      (load_rvalid),
    .load_rdata       (load_rdata)
  );

  // scheduler
  logic [ENGINES-1:0]      engine_free;
  logic [ENGINES-1:0]      dispatch_valid;
  logic [ENGINES-1:0][2:0] dispatch_channel;
  logic [ENGINES-1:0][2:0] dispatch_stage;
  logic [ENGINES-1:0][7:0] dispatch_count;
  logic [ENGINES-1:0]      dispatch_live;
  logic [7:0]              chan_change;

  foa_scheduler #(
    .ENGINES (ENGINES)
  ) u_scheduler (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .cfg_chan_en      (chan_en_scheduler),
    .cfg_hop_log2     (cfg_hop_log2),
    .period           (period),
    .event_valid      (fb_event_valid),
    .event_stage      (fb_event_stage),
    .event_channel    (fb_event_channel),
    .event_count      (fb_event_count),
    .catching_up      (catching_up),
    .engine_free      (engine_free),
    .load_done        (load_done),
    .dispatch_valid   (dispatch_valid),
    .dispatch_channel (dispatch_channel),
    .dispatch_stage   (dispatch_stage),
    .dispatch_count   (dispatch_count),
    .dispatch_live    (dispatch_live),
    .lock             (fb_lock),
    .guard            (fb_guard),
    .requests_waiting (requests_waiting),
    .chan_change      (chan_change),
    .drop_valid       (drop_valid),
    .drop_stage       (drop_stage),
    .drop_channel     (drop_channel)
  );

  // engines and band units
  logic [ENGINES-1:0]        bin_valid;
  logic [ENGINES-1:0][20:0]  bin_re;
  logic [ENGINES-1:0][20:0]  bin_im;
  logic [ENGINES-1:0][7:0]   bin_index;
  logic [ENGINES-1:0]        bin_last;
  logic [ENGINES-1:0][2:0]   bin_channel;
  logic [ENGINES-1:0][2:0]   bin_stage;
  logic [ENGINES-1:0]        bin_live;
  logic [ENGINES-1:0][3:0]   bin_exponent;
  logic [ENGINES-1:0]        band_hold_full;

  logic [ENGINES-1:0]        hold_valid;
  logic [ENGINES-1:0]        hold_ready;
  logic [ENGINES-1:0][383:0] hold_sums;
  logic [ENGINES-1:0][3:0]   hold_exponent;
  logic [ENGINES-1:0][2:0]   hold_channel;
  logic [ENGINES-1:0][2:0]   hold_stage;
  logic [ENGINES-1:0]        hold_live;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    foa_engine u_engine (
      .clk              (clk),
      .rst_n            (main_rst_n),
      .scan_en          (scan_en),
      .dispatch_valid   (dispatch_valid[e]),
      .dispatch_channel (dispatch_channel[e]),
      .dispatch_stage   (dispatch_stage[e]),
      .dispatch_count   (dispatch_count[e]),
      .dispatch_live    (dispatch_live[e]),
      .chan_change      (chan_change),
      .free             (engine_free[e]),
      .busy             (engine_busy[e]),
      .done             (engine_done[e]),
      .load_req         (load_req[e]),
      .load_stage       (load_stage[e]),
      .load_addr        (load_addr[e]),
      .load_rvalid      (load_rvalid[e]),
      .load_rdata       (load_rdata[e]),
      .load_done        (load_done[e]),
      .band_hold_full   (band_hold_full[e]),
      .bin_valid        (bin_valid[e]),
      .bin_re           (bin_re[e]),
      .bin_im           (bin_im[e]),
      .bin_index        (bin_index[e]),
      .bin_last         (bin_last[e]),
      .bin_channel      (bin_channel[e]),
      .bin_stage        (bin_stage[e]),
      .bin_live         (bin_live[e]),
      .bin_exponent     (bin_exponent[e])
    );

    foa_band u_band (
      .clk              (clk),
      .rst_n            (main_rst_n),
      .scan_en          (scan_en),
      .bin_valid        (bin_valid[e]),
      .bin_re           (bin_re[e]),
      .bin_im           (bin_im[e]),
      .bin_index        (bin_index[e]),
      .bin_last         (bin_last[e]),
      .bin_channel      (bin_channel[e]),
      .bin_stage        (bin_stage[e]),
      .bin_live         (bin_live[e]),
      .bin_exponent     (bin_exponent[e]),
      .chan_change      (chan_change),
      .hold_full        (band_hold_full[e]),
      .hold_valid       (hold_valid[e]),
      .hold_ready       (hold_ready[e]),
      .hold_sums        (hold_sums[e]),
      .hold_exponent    (hold_exponent[e]),
      .hold_channel     (hold_channel[e]),
      .hold_stage       (hold_stage[e]),
      .hold_live        (hold_live[e])
    );
  end

  // history SRAM
  logic        ha_req;
  logic        ha_gnt;
  logic        ha_we;
  logic [9:0]  ha_addr;
  logic [63:0] ha_wdata;
  logic [63:0] ha_wmask;
  logic        ha_rvalid;
  logic [63:0] ha_rdata;
  logic        ha_walk;
  logic [2:0]  ha_walk_channel;

  foa_history u_history (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .cfg_chan_en      (chan_en_history),
    .clearing         (hist_clearing),
    .dec_req          (hd_req),
    .dec_gnt          (hd_gnt),
    .dec_we           (hd_we),
    .dec_addr         (hd_addr),
    .dec_wdata        (hd_wdata),
    .dec_wmask        (hd_wmask),
    .dec_rvalid       (hd_rvalid),
    .dec_rdata        (hd_rdata),
    .avg_req          (ha_req),
    .avg_gnt          (ha_gnt),
    .avg_we           (ha_we),
    .avg_addr         (ha_addr),
    .avg_wdata        (ha_wdata),
    .avg_wmask        (ha_wmask),
    .avg_rvalid       (ha_rvalid),
    .avg_rdata        (ha_rdata),
    .avg_walk         (ha_walk),
    .avg_walk_channel (ha_walk_channel)
  );

  // averager and output
  logic        rec_valid;
  logic        rec_ready;
  logic        rec_last;
  logic [63:0] rec_data;
  logic        rec_room;

  foa_averager #(
    .ENGINES (ENGINES)
  ) u_averager (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .cfg_chan_en      (chan_en_averager),
    .cfg_lin_log2     (cfg_lin_log2),
    .cfg_exp_shift    (cfg_exp_shift),
    .chan_change      (chan_change),
    .drop_valid       (drop_valid),
    .drop_stage       (drop_stage),
    .drop_channel     (drop_channel),
    .dispatch_valid   (dispatch_valid),
    .hold_valid       (hold_valid),
    .hold_ready       (hold_ready),
    .hold_sums        (hold_sums),
    .hold_exponent    (hold_exponent),
    .hold_channel     (hold_channel),
    .hold_stage       (hold_stage),
    .hold_live        (hold_live),
    .hist_req         (ha_req),
    .hist_gnt         (ha_gnt),
    .hist_we          (ha_we),
    .hist_addr        (ha_addr),
    .hist_wdata       (ha_wdata),
    .hist_wmask       (ha_wmask),
    .hist_rvalid      (ha_rvalid),
    .hist_rdata       (ha_rdata),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_last         (rec_last),
    .rec_data         (rec_data),
    .rec_room         (rec_room),
    .frame_valid      (frame_valid),
    .frame_stage      (frame_stage),
    .record_walk      (ha_walk),
    .record_channel   (ha_walk_channel)
  );

  foa_output u_output (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_last         (rec_last),
    .rec_data         (rec_data),
    .rec_room         (rec_room),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_last         (res_last),
    .res_data         (res_data)
  );

endmodule
