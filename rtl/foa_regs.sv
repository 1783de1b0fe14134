// Register block. The host port registers a request, decodes it on the next clk_reg edge and answers
// on the one after, so reg_ack comes two edges after the edge that first sees reg_req. Configuration
// and status cross in one four-phase handshake that runs without pause. We offer a snapshot of the
// configuration with the request and get the main domain's counters back with the acknowledge.
// Each register group has its own clock gate, so that only the handshake flops run between accesses.
module foa_regs
  import foa_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic               clk_reg,
  input  logic               reg_rst_n,
  input  logic               scan_en,
  input  logic               reg_req,
  input  logic               reg_we,
  input  logic [7:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,
  output logic               reg_irq,

  input  logic               clk,
  input  logic               main_rst_n,
  output logic [7:0]         cfg_chan_en,
  output logic [19:0]        cfg_hop_log2,
  output logic [19:0]        cfg_lin_log2,
  output logic [19:0]        cfg_exp_shift,
  input  logic [7:0]         clearing,
  input  logic               drop_valid,
  input  logic [2:0]         drop_stage,
  input  logic               frame_valid,
  input  logic [2:0]         frame_stage,
  input  logic [ENGINES-1:0] engine_busy,
  input  logic [ENGINES-1:0] engine_done
);

  localparam logic [31:0] ID_VALUE = {16'h464F, 8'h01, 8'(ENGINES)};
  localparam logic [3:0] HOP_LOG2_RESET = 4'd6;
  localparam logic [3:0] HOP_LOG2_MIN = (ENGINES == 1) ? 4'd3 : 4'd2;
  localparam logic [3:0] HOP_LOG2_MAX = 4'd8;

  // word addresses (byte address bits 7:2)
  localparam int WORD_ID = 0;
  localparam int WORD_CHAN_EN = 1;
  localparam int WORD_IRQ_EN = 2;
  localparam int WORD_IRQ_STATUS = 3;
  localparam int WORD_STAGE_CFG = 4;
  localparam int WORD_STATUS = 9;
  localparam int WORD_DROPS = 10;
  localparam int WORD_FRAMES = 16;
  localparam int WORD_ENGINE_CYCLES = 22;
  localparam int WORD_ENGINE_FRAMES = 23;
  localparam int WORDS = 24;
  localparam int WORD_WRITABLE_LAST = WORD_STAGE_CFG + STAGES - 1;

  function automatic logic [3:0] clamp_hop(input logic [3:0] value);
    if (value < HOP_LOG2_MIN) begin
      clamp_hop = HOP_LOG2_MIN;
    end else if (value > HOP_LOG2_MAX) begin
      clamp_hop = HOP_LOG2_MAX;
    end else begin
      clamp_hop = value;
    end
  endfunction

  // host request
  logic        req_sampled;
  logic        req_prev;
  logic        host_we;
  logic [5:0]  host_word;
  logic [19:0] host_wdata;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_sampled <= 1'b0;
      req_prev <= 1'b0;
    end else begin
      req_sampled <= reg_req;
      req_prev <= req_sampled;
    end
  end

  // The host holds these until the acknowledge, so they are taken on the edge that first sees the
  // request. Their gate is held open during reset, like every gate here but the snapshot's.
  logic host_enable;
  logic host_clk;

  assign host_enable = (reg_req & ~req_sampled) | ~reg_rst_n;

  foa_clock_gate u_host_gate (
    .clk         (clk_reg),
    .enable      (host_enable),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      host_we <= 1'b0;
      host_word <= '0;
      host_wdata <= '0;
    end else begin
      host_we <= reg_we;
      host_word <= reg_addr[7:2];
      host_wdata <= reg_wdata[19:0];
    end
  end

  // decode
  logic             access_start;
  logic             access;
  logic             read_access;
  logic [WORDS-1:0] read_select;
  logic [WORD_WRITABLE_LAST:WORD_CHAN_EN] write_select;
  logic             decode_enable;
  logic             decode_clk;

  assign access_start = req_sampled & ~req_prev;
  assign decode_enable = access_start | access | ~reg_rst_n;

  foa_clock_gate u_decode_gate (
    .clk         (clk_reg),
    .enable      (decode_enable),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      access <= 1'b0;
      read_access <= 1'b0;
      read_select <= '0;
      write_select <= '0;
    end else begin
      access <= access_start;
      read_access <= access_start & ~host_we;
      for (int w = 0; w < WORDS; w++) begin
        read_select[w] <= access_start & ~host_we & (host_word == 6'(w));
      end
      for (int w = WORD_CHAN_EN; w <= WORD_WRITABLE_LAST; w++) begin
        write_select[w] <= access_start & host_we & (host_word == 6'(w));
      end
    end
  end

  // configuration registers
  logic [7:0]              chan_en;
  logic [STAGES-1:0]       irq_en;
  logic [STAGES-1:0][3:0]  hop_log2;
  logic [STAGES-1:0][3:0]  lin_log2;
  logic [STAGES-1:0][3:0]  exp_shift;
  logic                    config_enable;
  logic                    config_clk;

  assign config_enable = (|write_select) | ~reg_rst_n;

  foa_clock_gate u_config_gate (
    .clk         (clk_reg),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      chan_en <= '0;
    end else if (write_select[WORD_CHAN_EN]) begin
      chan_en <= host_wdata[7:0];
    end
  end

  always_ff @(posedge config_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      irq_en <= '0;
    end else if (write_select[WORD_IRQ_EN]) begin
      irq_en <= host_wdata[STAGES-1:0];
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    always_ff @(posedge config_clk or negedge reg_rst_n) begin
      if (!reg_rst_n) begin
        hop_log2[s] <= HOP_LOG2_RESET;
        lin_log2[s] <= '0;
        exp_shift[s] <= '0;
      end else if (write_select[WORD_STAGE_CFG+s]) begin
        hop_log2[s] <= clamp_hop(host_wdata[3:0]);
        lin_log2[s] <= host_wdata[11:8];
        exp_shift[s] <= host_wdata[19:16];
      end
    end
  end

  // handshake, register side
  logic transfer_ack;
  logic ack_synced;
  logic ack_seen;
  logic transfer_req;
  logic snapshot_load;
  logic status_load;
  logic status_fresh;

  foa_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (transfer_ack),
    .q     (ack_synced)
  );

  // The snapshot enable is a flop that the reset clears, so the snapshot keeps its old contents
  // through a reset of this domain instead of taking the reset values field by field.
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      ack_seen <= 1'b0;
      snapshot_load <= 1'b0;
      transfer_req <= 1'b0;
      status_load <= 1'b0;
      status_fresh <= 1'b0;
    end else begin
      ack_seen <= ack_synced;
      snapshot_load <= ~transfer_req & ~ack_synced & ~snapshot_load;
      transfer_req <= snapshot_load | (transfer_req & ~status_load);
      status_load <= transfer_req & ack_synced & ack_seen & ~status_load;
      status_fresh <= status_load;
    end
  end

  // configuration snapshot
  logic [7:0]  config_chan_en;
  logic [19:0] config_hop_log2;
  logic [19:0] config_lin_log2;
  logic [19:0] config_exp_shift;
  logic        snapshot_clk;

  foa_clock_gate u_snapshot_gate (
    .clk         (clk_reg),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    config_chan_en <= chan_en;
    config_hop_log2 <= hop_log2;
    config_lin_log2 <= lin_log2;
    config_exp_shift <= exp_shift;
  end

  // main domain
  logic [STAGES-1:0][31:0] status_drops;
  logic [STAGES-1:0][31:0] status_frames;
  logic [31:0]             status_engine_cycles;
  logic [31:0]             status_engine_frames;
  logic [STAGES-1:0]       status_new_drops;
  logic [7:0]              status_clearing;

  foa_regs_main #(
    .ENGINES        (ENGINES),
    .HOP_LOG2_RESET (HOP_LOG2_RESET)
  ) u_main (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .scan_en              (scan_en),
    .transfer_req         (transfer_req),
    .transfer_ack         (transfer_ack),
    .config_chan_en       (config_chan_en),
    .config_hop_log2      (config_hop_log2),
    .config_lin_log2      (config_lin_log2),
    .config_exp_shift     (config_exp_shift),
    .status_drops         (status_drops),
    .status_frames        (status_frames),
    .status_engine_cycles (status_engine_cycles),
    .status_engine_frames (status_engine_frames),
    .status_new_drops     (status_new_drops),
    .status_clearing      (status_clearing),
    .cfg_chan_en          (cfg_chan_en),
    .cfg_hop_log2         (cfg_hop_log2),
    .cfg_lin_log2         (cfg_lin_log2),
    .cfg_exp_shift        (cfg_exp_shift),
    .clearing             (clearing),
    .drop_valid           (drop_valid),
    .drop_stage           (drop_stage),
    .frame_valid          (frame_valid),
    .frame_stage          (frame_stage),
    .engine_busy          (engine_busy),
    .engine_done          (engine_done)
  );

  // status registers, loaded from the main domain's snapshot
  logic [STAGES-1:0][31:0] drops;
  logic [STAGES-1:0][31:0] frames;
  logic [31:0]             engine_cycles;
  logic [31:0]             engine_frames;
  logic [STAGES-1:0]       new_drops;
  logic [7:0]              channels_clearing;
  logic                    main_running;
  logic                    status_differs;
  logic                    status_copy;
  logic                    status_enable;
  logic                    status_clk;

  // Most exchanges bring back the counts that the registers already hold, so
  // they are clocked only when the snapshot differs. The snapshot is steady
  // from the acknowledge on, so the compare on the edge that raises
  // status_load sees exactly what the registers would take on the next one.
  assign status_differs = (status_drops != drops)
                        | (status_frames != frames)
                        | (status_engine_cycles != engine_cycles)
                        | (status_engine_frames != engine_frames)
                        | (status_new_drops != new_drops)
                        | (status_clearing != channels_clearing);

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      status_copy <= 1'b0;
    end else begin
      status_copy <= transfer_req & ack_synced & ack_seen & ~status_load & (status_differs | ~main_running);
    end
  end

  assign status_enable = status_copy | ~reg_rst_n;

  foa_clock_gate u_status_gate (
    .clk         (clk_reg),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      drops <= '0;
      frames <= '0;
      engine_cycles <= '0;
      engine_frames <= '0;
      new_drops <= '0;
      channels_clearing <= '0;
      main_running <= 1'b0;
    end else begin
      drops <= status_drops;
      frames <= status_frames;
      engine_cycles <= status_engine_cycles;
      engine_frames <= status_engine_frames;
      new_drops <= status_new_drops;
      channels_clearing <= status_clearing;
      main_running <= 1'b1;
    end
  end

  // interrupt
  logic [STAGES-1:0] irq_status;
  logic [STAGES-1:0] irq_clear;
  logic [STAGES-1:0] irq_set;
  logic [STAGES-1:0] irq_status_next;
  logic [STAGES-1:0] irq_en_next;

  // a drop that arrives with a clear of the same bit stays flagged
  assign irq_clear = write_select[WORD_IRQ_STATUS] ? host_wdata[STAGES-1:0] : '0;
  assign irq_set = status_fresh ? new_drops : '0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_en_next = write_select[WORD_IRQ_EN] ? host_wdata[STAGES-1:0] : irq_en;

  logic irq_update;

  assign irq_update = write_select[WORD_IRQ_EN] | write_select[WORD_IRQ_STATUS] | status_fresh;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      irq_status <= '0;
      reg_irq <= 1'b0;
    end else if (irq_update) begin
      irq_status <= irq_status_next;
      reg_irq <= |(irq_status_next & irq_en_next);
    end
  end

  // read data
  logic [WORDS-1:0][31:0] read_value;
  logic [31:0]            read_data;

  always_comb begin
    read_value = '0;
    read_value[WORD_ID] = ID_VALUE;
    read_value[WORD_CHAN_EN] = 32'(chan_en);
    read_value[WORD_IRQ_EN] = 32'(irq_en);
    read_value[WORD_IRQ_STATUS] = 32'(irq_status);
    for (int s = 0; s < STAGES; s++) begin
      read_value[WORD_STAGE_CFG+s] = {12'd0, exp_shift[s], 4'd0, lin_log2[s], 4'd0, hop_log2[s]};
      read_value[WORD_DROPS+s] = drops[s];
      read_value[WORD_FRAMES+s] = frames[s];
    end
    read_value[WORD_STATUS] = {23'd0, main_running, channels_clearing};
    read_value[WORD_ENGINE_CYCLES] = engine_cycles;
    read_value[WORD_ENGINE_FRAMES] = engine_frames;
  end

  always_comb begin
    read_data = '0;
    for (int w = 0; w < WORDS; w++) begin
      read_data = read_data | (read_value[w] & {32{read_select[w]}});
    end
  end

  // answer
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= access;
    end
  end

  logic read_enable;
  logic read_clk;

  assign read_enable = read_access | ~reg_rst_n;

  foa_clock_gate u_read_gate (
    .clk         (clk_reg),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data;
    end
  end

endmodule
