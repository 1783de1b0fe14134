// Main-domain half of the register block: event counters, configuration shadow and status snapshot.
// It answers each configuration request from the register domain by loading the shadow and, on the
// same edge, a status snapshot that travels back with the acknowledge. The request must be seen high
// on two edges running before anything loads, which filters a runt left by a register-domain reset
// that lands just as the request rises. The shadow and counters sit behind a clock gate that opens
// on an exchange or an event, the event strobes behind one that opens on an event, and the snapshot
// behind one that opens on an exchange that finds it stale.
module foa_regs_main
  import foa_pkg::*;
#(
  parameter int ENGINES = 2,
  parameter logic [3:0] HOP_LOG2_RESET = 4'd6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    transfer_req,
  output logic                    transfer_ack,
  input  logic [7:0]              config_chan_en,
  input  logic [19:0]             config_hop_log2,
  input  logic [19:0]             config_lin_log2,
  input  logic [19:0]             config_exp_shift,
  output logic [STAGES-1:0][31:0] status_drops,
  output logic [STAGES-1:0][31:0] status_frames,
  output logic [31:0]             status_engine_cycles,
  output logic [31:0]             status_engine_frames,
  output logic [STAGES-1:0]       status_new_drops,
  output logic [7:0]              status_clearing,

  output logic [7:0]              cfg_chan_en,
  output logic [19:0]             cfg_hop_log2,
  output logic [19:0]             cfg_lin_log2,
  output logic [19:0]             cfg_exp_shift,

  input  logic [7:0]              clearing,
  input  logic                    drop_valid,
  input  logic [2:0]              drop_stage,
  input  logic                    frame_valid,
  input  logic [2:0]              frame_stage,
  input  logic [ENGINES-1:0]      engine_busy,
  input  logic [ENGINES-1:0]      engine_done
);

  localparam int ENGINE_COUNT_W = $clog2(ENGINES + 1);

  function automatic logic [ENGINE_COUNT_W-1:0] count_ones(input logic [ENGINES-1:0] bits);
    count_ones = '0;
    for (int e = 0; e < ENGINES; e++) begin
      count_ones = count_ones + ENGINE_COUNT_W'(bits[e]);
    end
  endfunction

  // request synchroniser and exchange
  logic req_synced;
  logic req_seen;
  logic exchange;

  foa_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (transfer_req),
    .q     (req_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      exchange <= 1'b0;
      transfer_ack <= 1'b0;
    end else begin
      req_seen <= req_synced;
      exchange <= req_synced & req_seen & ~transfer_ack & ~exchange;
      transfer_ack <= exchange | (transfer_ack & req_synced);
    end
  end

  // event strobes, one cycle ahead of the counters
  // Their gate opens while an event arrives or a strobe is still high, so a
  // closed gate only holds strobes that would load zero again.
  logic [STAGES-1:0]         drop_hit;
  logic [STAGES-1:0]         frame_hit;
  logic                      busy_any;
  logic                      done_any;
  logic [ENGINE_COUNT_W-1:0] busy_engines;
  logic [ENGINE_COUNT_W-1:0] done_engines;
  logic                      event_enable;
  logic                      event_clk;

  assign event_enable = drop_valid | frame_valid | (|engine_busy) | (|engine_done)
                      | (|drop_hit) | (|frame_hit) | busy_any | done_any | ~rst_n;

  foa_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_enable),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_hit <= '0;
      frame_hit <= '0;
      busy_any <= 1'b0;
      done_any <= 1'b0;
      busy_engines <= '0;
      done_engines <= '0;
    end else begin
      for (int s = 0; s < STAGES; s++) begin
        drop_hit[s] <= drop_valid & (drop_stage == 3'(s));
        frame_hit[s] <= frame_valid & (frame_stage == 3'(s));
      end
      busy_any <= |engine_busy;
      done_any <= |engine_done;
      busy_engines <= count_ones(engine_busy);
      done_engines <= count_ones(engine_done);
    end
  end

  // clock gates
  // The unit gate is held open during reset. The snapshot gate is not,
  // because the register domain may be loading the snapshot while this domain
  // is reset, and the snapshot has no reset to need.
  logic unit_enable;
  logic unit_clk;
  logic snapshot_enable;
  logic snapshot_clk;
  logic status_stale;

  assign unit_enable = exchange | (|drop_hit) | (|frame_hit) | busy_any | done_any | ~rst_n;

  foa_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // The snapshot loads only on an exchange that finds it stale, because at
  // idle the same values would load about every 240 ns.
  assign snapshot_enable = exchange & (status_stale | (clearing != status_clearing));

  foa_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // configuration shadow
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_chan_en <= '0;
      cfg_hop_log2 <= {STAGES{HOP_LOG2_RESET}};
      cfg_lin_log2 <= '0;
      cfg_exp_shift <= '0;
    end else if (exchange) begin
      cfg_chan_en <= config_chan_en;
      cfg_hop_log2 <= config_hop_log2;
      cfg_lin_log2 <= config_lin_log2;
      cfg_exp_shift <= config_exp_shift;
    end
  end

  // counters
  logic [STAGES-1:0][31:0] drop_count;
  logic [STAGES-1:0][31:0] frame_count;
  logic [31:0]             cycle_count;
  logic [31:0]             done_count;
  logic [STAGES-1:0]       drop_pending;

  // At most one drop and one frame arrive in a cycle, so each bank of five counters shares one
  // incrementer. This also keeps every counter a plain enabled group that synthesis can gate.
  // The one-hot strobes pick the counter, so that no index can reach past the fifth stage.
  logic [31:0] drop_current;
  logic [31:0] frame_current;
  logic [31:0] drop_sum;
  logic [31:0] frame_sum;

  always_comb begin
    drop_current = '0;
    frame_current = '0;
    for (int s = 0; s < STAGES; s++) begin
      drop_current = drop_current | (drop_count[s] & {32{drop_hit[s]}});
      frame_current = frame_current | (frame_count[s] & {32{frame_hit[s]}});
    end
  end

  assign drop_sum = drop_current + 32'd1;
  assign frame_sum = frame_current + 32'd1;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_count[s] <= '0;
      end else if (drop_hit[s]) begin
        drop_count[s] <= drop_sum;
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_count[s] <= '0;
      end else if (frame_hit[s]) begin
        frame_count[s] <= frame_sum;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (busy_any) begin
      cycle_count <= cycle_count + 32'(busy_engines);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count <= '0;
    end else if (done_any) begin
      done_count <= done_count + 32'(done_engines);
    end
  end

  // A stage's bit says that it counted a drop since the last snapshot. A drop on the exchange edge
  // itself is left for the next snapshot, like the count that it adds.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= '0;
    end else if (exchange || (|drop_hit)) begin
      drop_pending <= drop_hit | (drop_pending & {STAGES{~exchange}});
    end
  end

  // The snapshot is stale from reset, and after any edge that moves a
  // counter or a pending drop, until an exchange that moves none loads it.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_stale <= 1'b1;
    end else begin
      status_stale <= (|drop_hit) | (|frame_hit) | busy_any | done_any
                    | (exchange & (|drop_pending)) | (status_stale & ~exchange);
    end
  end

  // status snapshot, held from the exchange until the next one
  always_ff @(posedge snapshot_clk) begin
    status_drops <= drop_count;
    status_frames <= frame_count;
    status_engine_cycles <= cycle_count;
    status_engine_frames <= done_count;
    status_new_drops <= drop_pending;
    status_clearing <= clearing;
  end

endmodule
