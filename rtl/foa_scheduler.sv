// Scheduler: frame requests from the write counts, dispatch to free engines, drops.
// Each write event is checked against its channel's phase within the stage's
// hop and raises a pending request, and a write to a pending request drops it
// unless the request is guarded, in which case the frame buffer holds the write.
// A request is picked a cycle ahead (lowest stage, then oldest), which locks its
// frame buffer slots, and it is dispatched only if no write reached it meanwhile.
// Only the period counter runs while no request, load or enable change is in hand.
module foa_scheduler #(
  parameter int ENGINES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [7:0]              cfg_chan_en,
  input  logic [19:0]             cfg_hop_log2,
  output logic [15:0]             period,

  input  logic                    event_valid,
  input  logic [2:0]              event_stage,
  input  logic [2:0]              event_channel,
  input  logic [7:0]              event_count,
  input  logic [7:0]              catching_up,

  input  logic [ENGINES-1:0]      engine_free,
  input  logic [ENGINES-1:0]      load_done,

  output logic [ENGINES-1:0]      dispatch_valid,
  output logic [ENGINES-1:0][2:0] dispatch_channel,
  output logic [ENGINES-1:0][2:0] dispatch_stage,
  output logic [ENGINES-1:0][7:0] dispatch_count,
  output logic [ENGINES-1:0]      dispatch_live,

  output logic [39:0]             lock,
  output logic [39:0]             guard,
  output logic [7:0]              requests_waiting,
  output logic [7:0]              chan_change,

  output logic                    drop_valid,
  output logic [2:0]              drop_stage,
  output logic [2:0]              drop_channel
);

  localparam int STAGES = foa_pkg::STAGES;

  // period counter
  // The cycle count runs in eighths, and its high part is clocked only at
  // the end of an eighth, because these flops would otherwise be the largest
  // group on the free clock at idle. PERIOD_CYCLES is a multiple of 8 in
  // both grades (2,160 and 2,400).
  localparam int EIGHTHS_LAST = foa_pkg::PERIOD_CYCLES / 8 - 1;

  logic [2:0] cycle_low;
  logic [8:0] cycle_high;
  logic       eighth_end;
  logic       period_end;
  logic       high_clk;

  assign eighth_end = &cycle_low;
  assign period_end = eighth_end && cycle_high == 9'(EIGHTHS_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_low <= 3'd0;
    end else begin
      cycle_low <= cycle_low + 3'd1;
    end
  end

  foa_clock_gate u_period_gate (
    .clk         (clk),
    .enable      (eighth_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_high <= 9'd0;
    end else if (period_end) begin
      cycle_high <= 9'd0;
    end else begin
      cycle_high <= cycle_high + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period <= 16'd0;
    end else if (period_end) begin
      period <= period + 16'd1;
    end
  end

  // unit clock gate, held open during reset
  // Every register below the period counter changes only on a write event, a
  // pending or picked request, a load in progress, a drop or an enable change.
  logic [7:0]         enable_q;
  logic [7:0][7:0]    pending;
  logic               candidate_valid;
  logic [ENGINES-1:0] loading;
  logic [ENGINES-1:0] load_done_q;
  logic               stalled;
  logic               unit_enable;
  logic               unit_clk;

  assign unit_enable = event_valid | (|pending) | candidate_valid | (|loading) | (|load_done)
                     | (|load_done_q) | drop_valid | stalled | (cfg_chan_en != enable_q) | ~rst_n;

  foa_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // channel enables and their change pulse
  // chan_change is high for one cycle when a channel's enable rises or falls.
  // Every unit that holds a frame clears the frame's live bit on it, so that
  // a frame from before the change never reaches the averages, however many
  // changes follow.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 8'd0;
    end else if (cfg_chan_en != enable_q) begin
      enable_q <= cfg_chan_en;
    end
  end

  assign chan_change = cfg_chan_en ^ enable_q;

  // pending requests
  // Tables indexed by a stage field are padded to eight stages with zeros, so
  // that stages 5 to 7 read as defined values.
  logic [STAGES-1:0][7:0]      oldest;
  logic [7:0][7:0][7:0]        request_count;
  logic [STAGES-1:0]           raise;
  logic [STAGES-1:0][7:0]      remove;
  logic [31:0]                 hop_padded;

  assign pending[7:STAGES] = '0;
  assign request_count[7:STAGES] = '0;
  assign hop_padded = {12'd0, cfg_hop_log2};

  // phase check of a write event
  logic [3:0]  hop_log2;
  logic [7:0]  hop_mask;
  logic [10:0] phase_shifted;
  logic [7:0]  phase;
  logic        event_stage_ok;
  logic        event_enabled;
  logic        event_on_phase;
  logic        event_hits_pending;
  logic        drop;

  assign event_stage_ok = event_stage < 3'(STAGES);
  assign hop_log2 = hop_padded[4 * event_stage +: 4];
  assign hop_mask = 8'((9'd1 << hop_log2) - 9'd1);
  assign phase_shifted = 11'(event_channel) << hop_log2;
  assign phase = 8'(phase_shifted >> 3) & hop_mask;
  assign event_on_phase = (event_count & hop_mask) == phase;

  // Events in the rise cycle come from writes made before the enable.
  assign event_enabled = event_valid & event_stage_ok & cfg_chan_en[event_channel] & enable_q[event_channel];
  assign event_hits_pending = pending[event_stage][event_channel];
  assign drop = event_enabled & event_hits_pending;

  always_comb begin
    raise = '0;
    raise[event_stage] = event_enabled & event_on_phase;
  end

  // candidate, picked a cycle ahead of dispatch
  logic [2:0]          candidate_stage;
  logic [2:0]          candidate_channel;
  logic [ENGINES-1:0]  candidate_engine;
  logic                candidate_pending;
  logic                candidate_written;
  logic                launch;
  logic [7:0]          launch_count;

  assign candidate_pending = pending[candidate_stage][candidate_channel];
  assign candidate_written = event_valid && event_stage == candidate_stage && event_channel == candidate_channel;
  assign launch = candidate_valid & candidate_pending & ~candidate_written & cfg_chan_en[candidate_channel];
  assign launch_count = request_count[candidate_stage][candidate_channel];

  for (genvar e = 0; e < ENGINES; e++) begin : g_dispatch
    assign dispatch_valid[e] = launch & candidate_engine[e] & engine_free[e];
    assign dispatch_channel[e] = candidate_channel;
    assign dispatch_stage[e] = candidate_stage;
    assign dispatch_count[e] = launch_count;
    assign dispatch_live[e] = ~chan_change[candidate_channel];
  end

  // request queues
  for (genvar s = 0; s < STAGES; s++) begin : g_queue
    always_comb begin
      remove[s] = ~cfg_chan_en;
      if (drop && event_stage == 3'(s)) begin
        remove[s][event_channel] = 1'b1;
      end
      if ((|dispatch_valid) && candidate_stage == 3'(s)) begin
        remove[s][candidate_channel] = 1'b1;
      end
    end

    foa_scheduler_queue u_queue (
      .clk           (unit_clk),
      .rst_n         (rst_n),
      .raise         (raise[s]),
      .raise_channel (event_channel),
      .raise_count   (event_count),
      .remove        (remove[s]),
      .pending       (pending[s]),
      .oldest        (oldest[s]),
      .count         (request_count[s])
    );
  end

  // engine stall
  // A period that ends with a request pending and saw no dispatch means that
  // the engines are held, by results that are not taken. Guards are then
  // lifted until the next dispatch, so that writes drop their requests as at
  // any overload and the input keeps moving.
  logic dispatched;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatched <= 1'b0;
      stalled <= 1'b0;
    end else if (|dispatch_valid) begin
      dispatched <= 1'b1;
      stalled <= 1'b0;
    end else if (period_end) begin
      dispatched <= 1'b0;
      stalled <= (|pending) & ~dispatched;
    end
  end

  // guarded requests
  // A request raised while its channel catches up after a hold is guarded,
  // and so is every pending request of a channel that catches up. A write to
  // a guarded request waits for its load instead of dropping it.
  logic [STAGES-1:0][7:0] guarded;

  for (genvar s = 0; s < STAGES; s++) begin : g_guard
    logic [7:0] raise_guarded;

    always_comb begin
      raise_guarded = 8'd0;
      raise_guarded[event_channel] = raise[s] & catching_up[event_channel];
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        guarded[s] <= 8'd0;
      end else if (raise[s] || (|(guarded[s] & remove[s]))) begin
        guarded[s] <= (guarded[s] & ~remove[s]) | raise_guarded;
      end
    end

    assign guard[8 * s +: 8] = pending[s] & (guarded[s] | catching_up) & {8{~stalled}};
  end

  assign requests_waiting = pending[0] | pending[1] | pending[2] | pending[3] | pending[4];

  // loads in progress
  logic [ENGINES-1:0][2:0] loading_stage;
  logic [ENGINES-1:0][2:0] loading_channel;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_done_q <= '0;
    end else if ((|load_done) || (|load_done_q)) begin
      load_done_q <= load_done;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_loading
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        loading[e] <= 1'b0;
      end else if (dispatch_valid[e]) begin
        loading[e] <= 1'b1;
      end else if (load_done_q[e]) begin
        loading[e] <= 1'b0;
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        loading_stage[e] <= 3'd0;
        loading_channel[e] <= 3'd0;
      end else if (dispatch_valid[e]) begin
        loading_stage[e] <= candidate_stage;
        loading_channel[e] <= candidate_channel;
      end
    end
  end

  // Locks run from the candidate cycle, which is also the dispatch cycle, to
  // the cycle after load_done. A candidate that a write cancels holds that
  // channel's writes off for one cycle.
  always_comb begin
    lock = 40'd0;
    if (candidate_valid) begin
      lock[{candidate_stage, candidate_channel}] = 1'b1;
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (loading[e]) begin
        lock[{loading_stage[e], loading_channel[e]}] = 1'b1;
      end
    end
  end

  // choice of the next candidate
  logic [STAGES-1:0]  stage_busy;
  logic [STAGES-1:0]  stage_ready;
  logic [ENGINES-1:0] engine_open;
  logic [2:0]         pick_stage;
  logic [7:0]         pick_oldest;
  logic [2:0]         pick_channel;
  logic [ENGINES-1:0] pick_engine;
  logic               pick;

  always_comb begin
    stage_busy = '0;
    if (candidate_valid) begin
      stage_busy[candidate_stage] = 1'b1;
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (loading[e]) begin
        stage_busy[loading_stage[e]] = 1'b1;
      end
    end
  end

  // an engine never gets candidates in two cycles running
  assign engine_open = engine_free & ~(candidate_engine & {ENGINES{candidate_valid}});

  // The lowest stage with a request goes first, and while its frame buffer
  // is loading no engine takes a higher stage's request. Taken meanwhile, a
  // long frame of a higher stage could hold both engines past the lower
  // request's next sample, which drops it. The candidate's own request,
  // which dispatches in this cycle, holds nothing back.
  logic [STAGES-1:0][7:0] waiting;
  logic [STAGES-1:0]      lower_pending;

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      waiting[s] = pending[s];
      if (candidate_valid && candidate_stage == 3'(s)) begin
        waiting[s][candidate_channel] = 1'b0;
      end
    end
    lower_pending[0] = 1'b0;
    for (int s = 1; s < STAGES; s++) begin
      lower_pending[s] = lower_pending[s - 1] | (|waiting[s - 1]);
    end
    for (int s = 0; s < STAGES; s++) begin
      stage_ready[s] = (|pending[s]) & ~stage_busy[s] & ~lower_pending[s];
    end
  end

  // The age row is picked in the same loop as the stage, so that no index
  // can read past the five rows of oldest.
  always_comb begin
    pick_stage = 3'd0;
    pick_oldest = oldest[0];
    for (int s = STAGES - 1; s >= 0; s--) begin
      if (stage_ready[s]) begin
        pick_stage = 3'(s);
        pick_oldest = oldest[s];
      end
    end
  end

  always_comb begin
    pick_channel = 3'd0;
    for (int c = 0; c < 8; c++) begin
      if (pick_oldest[c]) begin
        pick_channel = 3'(c);
      end
    end
  end

  always_comb begin
    pick_engine = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_open[e]) begin
        pick_engine = '0;
        pick_engine[e] = 1'b1;
      end
    end
  end

  assign pick = (|stage_ready) & (|engine_open);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (pick || candidate_valid) begin
      candidate_valid <= pick;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_stage <= 3'd0;
      candidate_channel <= 3'd0;
      candidate_engine <= '0;
    end else if (pick) begin
      candidate_stage <= pick_stage;
      candidate_channel <= pick_channel;
      candidate_engine <= pick_engine;
    end
  end

  // drops
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else if (drop || drop_valid) begin
      drop_valid <= drop;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_stage <= 3'd0;
      drop_channel <= 3'd0;
    end else if (drop) begin
      drop_stage <= event_stage;
      drop_channel <= event_channel;
    end
  end

endmodule
