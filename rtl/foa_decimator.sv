// Sample input and zoom decimator. Each accepted sample goes to the stage 0
// frame buffer and into the delay line of filter A of transition 0. Every
// filter output is written into the delay line of the next filter, and each
// output of a filter B is also the next stage's sample. One multiply-accumulate
// serves all 64 lines, and the input register stays on the free clock so that
// a sample can be taken while the unit clock is off. A channel's first sample
// after its enable sets the positions of the channel's lines from the period
// in which the port's busy run that brought it began, so that every channel's
// filters follow the period counter however long the port was held.
module foa_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  cfg_chan_en,
  input  logic [7:0]  clearing,
  input  logic [15:0] period,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [26:0] smp_data,

  output logic        fb_write_valid,
  input  logic        fb_write_ready,
  output logic [2:0]  fb_write_stage,
  output logic [2:0]  fb_write_channel,
  output logic [23:0] fb_write_sample,

  output logic        align_valid,
  output logic [2:0]  align_channel,
  output logic [15:0] align_period,
  output logic [7:0]  catching_up,
  input  logic [7:0]  requests_waiting,

  output logic        hist_req,
  input  logic        hist_gnt,
  output logic        hist_we,
  output logic [9:0]  hist_addr,
  output logic [63:0] hist_wdata,
  output logic [63:0] hist_wmask,
  input  logic        hist_rvalid,
  input  logic [63:0] hist_rdata
);

  // channel enable changes
  // The flush of a channel's state runs a cycle after its enable changes, from
  // kill, which holds until the unit clock has ticked with it because the
  // gated state may be asleep. Only the frame buffer write and the input
  // register look at the change itself.
  logic [7:0] chan_en_seen;
  logic [7:0] change;
  logic [7:0] kill;
  logic       unit_enable;

  assign change = cfg_chan_en ^ chan_en_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_en_seen <= '0;
    end else if (|change) begin
      chan_en_seen <= cfg_chan_en;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kill <= '0;
    end else if ((|change) || (|kill)) begin
      kill <= change | (kill & {8{~unit_enable}});
    end
  end

  // input queue
  // Eight samples, a burst of every channel, wait here while a frame load
  // holds the stage 0 write, so that only a clear or a full queue holds the
  // port. smp_ready comes straight from a flop and is low while any channel is
  // being cleared, so it does not depend on smp_data. A sample of a channel
  // being cleared waits at the head until that clear ends, because
  // input_ready checks clearing. A sample of a disabled channel is not queued,
  // and a queued sample whose channel's enable changes is discarded.
  localparam int QUEUE_DEPTH = 8;

  logic        ready;
  logic        accept;
  logic        queue_push;
  logic        queue_pop;
  logic        head_dead;
  logic [2:0]  queue_read;
  logic [2:0]  queue_write;
  logic [3:0]  queue_count;
  logic [3:0]  queue_count_next;
  logic [QUEUE_DEPTH-1:0] queue_live;
  logic [2:0]  queue_channel [QUEUE_DEPTH];
  logic [23:0] queue_sample [QUEUE_DEPTH];
  logic [1:0]  queue_phase [QUEUE_DEPTH];
  logic        queue_unsure [QUEUE_DEPTH];
  logic        queue_backlog [QUEUE_DEPTH];
  logic        in_valid;
  logic [2:0]  in_channel;
  logic [23:0] in_sample;
  logic [1:0]  in_phase;
  logic        in_unsure;
  logic        in_backlog;
  logic        backlog_now;
  logic        take;
  logic        first_drop;
  logic [1:0]  start_phase;
  logic        start_unsure;
  logic        offered;
  logic [1:0]  offered_phase;
  logic        offered_unsure;
  logic [1:0]  offered_ends;
  logic [1:0]  queue_age [QUEUE_DEPTH];
  logic        in_late;
  logic        port_clk;

  assign smp_ready = ready;
  assign accept = smp_valid & ready;
  assign queue_push = accept & cfg_chan_en[smp_data[26:24]];
  assign head_dead = queue_count != 4'd0 && !queue_live[queue_read];
  assign queue_pop = head_dead | take | first_drop;
  assign queue_count_next = queue_count + {3'd0, queue_push} - {3'd0, queue_pop};

  assign in_valid = queue_count != 4'd0 && queue_live[queue_read];
  assign in_channel = queue_channel[queue_read];
  assign in_sample = queue_sample[queue_read];
  assign in_phase = queue_phase[queue_read];
  assign in_unsure = queue_unsure[queue_read];
  assign in_backlog = queue_backlog[queue_read];

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      ready <= queue_count_next < 4'(QUEUE_DEPTH) && !(|clearing);
      queue_count <= queue_count_next;
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_live <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (queue_push && queue_write == 3'(entry)) begin
          queue_live[entry] <= 1'b1;
        end else if ((queue_pop && queue_read == 3'(entry)) || change[queue_channel[entry]]) begin
          queue_live[entry] <= 1'b0;
        end
      end
    end
  end

  // The queue's storage is clocked only in a cycle that takes a sample. The
  // gate is held open during reset, as the unit gate below.
  logic queue_clk;

  foa_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_channel[entry] <= '0;
      end else if (queue_push && queue_write == 3'(entry)) begin
        queue_channel[entry] <= smp_data[26:24];
      end
    end

    always_ff @(posedge queue_clk) begin
      if (queue_push && queue_write == 3'(entry)) begin
        queue_sample[entry] <= smp_data[23:0];
        queue_phase[entry] <= offered ? offered_phase : start_phase;
        queue_unsure[entry] <= offered ? offered_unsure : start_unsure;
        queue_backlog[entry] <= backlog_now;
      end
    end
  end

  // period of the sample at the port
  // A busy run is a stretch of cycles in which smp_valid is never low for two
  // cycles in a row, so a burst at the port's full rate is one run. While the
  // block holds the port, the samples behind the one presented wait upstream,
  // so a sample in a run was made no earlier than the run began, and it
  // belongs to the period in which its run began. Once a hold has carried a
  // run over the end of a period, a sample presented after that end may have
  // been made in a later period than the run's. A channel waiting for its
  // first sample drops such a sample and waits for its next, and it does the
  // same while a clear has been under way in the run, or a channel has been
  // catching up, within the last three period ends, since a chain of clears
  // can hold the port for periods and the backlog behind it drains only as
  // fast as the engines take its frames. A run that goes on over three
  // period ends with neither in them is faster input, and its samples
  // belong to the period in which they are presented. A run that goes on
  // through a reset counts as held over a period end, because samples may
  // have queued upstream.
  logic [1:0] idle_cycles;
  logic       period_parity;
  logic       period_end;
  logic       run_open;
  logic [1:0] run_phase;
  logic [1:0] run_ends;
  logic       run_held;
  logic       run_cleared;
  logic       cleared_now;
  logic [8:0] run_length;
  logic [8:0] length_now;
  logic [8:0] run_hold_length;
  logic [8:0] hold_length_now;
  logic       run_expired;
  logic       expired_now;
  logic       catch_over;
  logic [1:0] run_quiet;
  logic [1:0] ends_now;
  logic       held_now;
  logic [1:0] quiet_now;
  logic       faster;
  logic [1:0] start_ends;
  logic [1:0] offered_ends_now;
  logic       reset_seen;
  logic       valid_seen;
  logic       through_reset;

  assign period_end = period[0] ^ period_parity;
  assign run_open = idle_cycles != 2'd2;
  assign ends_now = (run_ends == 2'd2 || !period_end) ? run_ends : run_ends + 2'd1;
  assign held_now = run_held | (smp_valid & ~ready);
  assign cleared_now = run_cleared | (smp_valid & ~ready & (|clearing));
  assign quiet_now = ((|clearing) || (|catching_up)) ? 2'd0 : (run_quiet == 2'd3 || !period_end) ? run_quiet : run_quiet + 2'd1;
  assign faster = ends_now == 2'd2 && quiet_now == 2'd3;
  assign start_phase = (run_open && !faster) ? run_phase : period[1:0];
  assign start_ends = (run_open && !faster) ? ends_now : 2'd0;
  assign through_reset = reset_seen & valid_seen;
  assign start_unsure = run_open ? !faster && (ends_now == 2'd2 || (ends_now == 2'd1 && held_now)) : through_reset;
  assign backlog_now = run_open ? cleared_now && ends_now != 2'd0 && !expired_now : through_reset;

  // A backlog that a hold of k periods left drains at the rated load within
  // about 2k period ends. A run that goes on past 4k + 4 is overload, and
  // its channels stop catching up, so that frames drop and count again and
  // the input keeps pace with the source.
  assign length_now = (run_length == 9'h1FF || !period_end) ? run_length : run_length + 9'd1;
  assign hold_length_now = (|clearing) ? length_now : run_hold_length;
  assign expired_now = run_expired | ({2'b00, length_now} > {hold_length_now, 2'b00} + 11'd4);
  assign catch_over = run_open & run_expired;
  assign offered_ends_now = (offered_ends == 2'd3 || !period_end) ? offered_ends : offered_ends + 2'd1;

  // port control clock
  // The queue's pointers, the run tracker and the unit enable are clocked only
  // while a run is open, a sample waits, a clear is under way, an enable
  // changes or the unit works, so that an idle decimator has no flop on the
  // free clock. period_parity is stale when a run opens, but period_end is not
  // used in that cycle.
  logic port_enable;
  logic activity;

  assign port_enable = smp_valid | run_open | (queue_count != 4'd0) | (|change) | (|clearing) | ~ready
                     | reset_seen | activity | unit_enable | ~rst_n;

  foa_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 2'd2;
      period_parity <= 1'b0;
      offered <= 1'b0;
      reset_seen <= 1'b1;
    end else begin
      if (smp_valid) begin
        idle_cycles <= '0;
      end else if (run_open) begin
        idle_cycles <= idle_cycles + 2'd1;
      end
      period_parity <= period[0];
      offered <= smp_valid & ~accept;
      reset_seen <= 1'b0;
    end
  end

  // no reset, so that it shows whether the source presented during the reset
  always_ff @(posedge port_clk) begin
    valid_seen <= smp_valid;
  end

  always_ff @(posedge port_clk) begin
    if (smp_valid && !run_open) begin
      run_phase <= period[1:0];
      run_ends <= through_reset ? 2'd1 : 2'd0;
      run_held <= through_reset;
      run_cleared <= through_reset;
      run_length <= through_reset ? 9'd1 : 9'd0;
      run_hold_length <= through_reset ? 9'd1 : 9'd0;
      run_expired <= 1'b0;
      run_quiet <= through_reset ? 2'd1 : 2'd0;
    end else if (run_open) begin
      run_ends <= ends_now;
      run_held <= held_now;
      run_cleared <= cleared_now;
      run_length <= length_now;
      run_hold_length <= hold_length_now;
      run_expired <= expired_now;
      run_quiet <= quiet_now;
    end
  end

  always_ff @(posedge port_clk) begin
    if (smp_valid && !offered) begin
      offered_phase <= start_phase;
      offered_unsure <= start_unsure;
      offered_ends <= start_ends;
    end else if (offered) begin
      offered_ends <= offered_ends_now;
    end
  end

  // Period ends since each queued sample's period, so that a first sample
  // that has waited three of them, at the port and in the queue, is dropped
  // rather than aligned to a wrong period.
  logic [1:0] head_age;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_age
    always_ff @(posedge port_clk) begin
      if (queue_push && queue_write == 3'(entry)) begin
        queue_age[entry] <= offered ? offered_ends_now : start_ends;
      end else if (period_end && queue_age[entry] != 2'd3) begin
        queue_age[entry] <= queue_age[entry] + 2'd1;
      end
    end
  end

  assign head_age = queue_age[queue_read];
  assign in_late = head_age == 2'd3 || (head_age == 2'd2 && period_end);

  // unit clock gate
  // The gate is held open during reset. In simulation a reset that is low from
  // the start has no falling edge, and the flops behind a closed gate would
  // then never take it.
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = unit_enable | ~rst_n;

  foa_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // delay lines and job picker
  logic [4:0]  out_valid;
  logic        input_open;
  logic [3:0]  input_position;
  logic        filter_write;
  logic [5:0]  dest_line;
  logic        job_done;
  logic [5:0]  job_line;
  logic        pick_valid;
  logic [5:0]  pick_line;
  logic [3:0]  pick_position;
  logic [3:0]  pick_dest_position;
  logic [63:0] pending;
  logic [7:0]  aligned;
  logic        first_sample;
  logic        align;
  logic [15:0] in_period;

  // line positions and counts of a new channel
  // The first sample waits a cycle in the input register while its channel's
  // lines take their positions from its period, and the frame buffer loads
  // the channel's counts from it in the same cycle, well before the write.
  assign in_period = period - {14'd0, period[1:0] - in_phase};
  assign first_sample = in_valid && unit_enable && !kill[in_channel] && !change[in_channel] && !clearing[in_channel]
                      && !aligned[in_channel];
  assign align = first_sample & ~in_unsure & ~in_late;
  assign first_drop = first_sample & (in_unsure | in_late);
  assign align_valid = align;
  assign align_channel = in_channel;
  assign align_period = in_period;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= '0;
    end else if ((|kill) || align) begin
      for (int c = 0; c < 8; c++) begin
        if (kill[c]) begin
          aligned[c] <= 1'b0;
        end else if (align && in_channel == 3'(c)) begin
          aligned[c] <= 1'b1;
        end
      end
    end
  end

  foa_decimator_lines u_lines (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .kill               (kill),
    .stage_full         (out_valid[4:1]),
    .align              (align),
    .align_period       (in_period[10:0]),
    .input_write        (take),
    .input_channel      (in_channel),
    .input_open         (input_open),
    .input_position     (input_position),
    .filter_write       (filter_write),
    .filter_line        (dest_line),
    .job_done           (job_done),
    .job_line           (job_line),
    .pick_valid         (pick_valid),
    .pick_line          (pick_line),
    .pick_position      (pick_position),
    .pick_dest_position (pick_dest_position),
    .pending            (pending)
  );

  // job control
  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_READ,
    JOB_WAIT,
    JOB_COMMIT,
    JOB_DRAIN
  } job_state_t;

  job_state_t  job_state;
  logic        settled;
  logic [2:0]  job_base;
  logic [3:0]  dest_position;
  logic [2:0]  read_count;
  logic [2:0]  outstanding;
  logic        job_start;
  logic        job_kill;
  logic [2:0]  job_channel;
  logic [1:0]  job_transition;
  logic        job_filter;
  logic        dest_is_line;
  logic        mac_result_valid;
  logic [23:0] mac_result;
  logic        mac_busy;
  logic        read_loaded;
  logic        commit_write;
  logic        commit_loaded;

  assign job_channel = job_line[5:3];
  assign job_transition = job_line[2:1];
  assign job_filter = job_line[0];
  assign dest_is_line = ~(job_filter & job_transition == 2'd3);
  assign dest_line = job_line + 6'd1;
  assign job_kill = kill[job_channel];

  // The picker looks at the line state one cycle late, so a job starts only
  // after a full idle cycle, when the last commit is visible to it.
  assign job_start = job_state == JOB_IDLE && settled && pick_valid && !kill[pick_line[5:3]];

  assign commit_write = job_state == JOB_COMMIT && !job_kill && dest_is_line;
  assign job_done = job_state == JOB_COMMIT && !job_kill && (commit_loaded || !dest_is_line);
  assign filter_write = commit_loaded;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_state <= JOB_IDLE;
      settled <= 1'b0;
      job_line <= '0;
      read_count <= '0;
    end else begin
      settled <= job_state == JOB_IDLE;
      case (job_state)
        JOB_IDLE: begin
          if (job_start) begin
            job_state <= JOB_READ;
            job_line <= pick_line;
            read_count <= '0;
          end
        end
        JOB_READ: begin
          if (job_kill) begin
            job_state <= JOB_DRAIN;
          end else if (read_loaded) begin
            read_count <= read_count + 3'd1;
            if (read_count == 3'd7) begin
              job_state <= JOB_WAIT;
            end
          end
        end
        JOB_WAIT: begin
          if (job_kill) begin
            job_state <= JOB_DRAIN;
          end else if (mac_result_valid) begin
            job_state <= JOB_COMMIT;
          end
        end
        JOB_COMMIT: begin
          if (job_kill || job_done) begin
            job_state <= JOB_IDLE;
          end
        end
        default: begin
          if (outstanding == 3'd0 && !mac_busy && !hist_rvalid) begin
            job_state <= JOB_IDLE;
          end
        end
      endcase
    end
  end

  // the newest odd sample sits in lane 1 of word (position >> 1) - 1
  always_ff @(posedge gated_clk) begin
    if (job_start) begin
      job_base <= pick_position[3:1] - 3'd1;
      dest_position <= pick_dest_position;
    end
  end

  // history request register
  logic        req_valid;
  logic        req_we;
  logic [9:0]  req_addr;
  logic [23:0] req_sample;
  logic        req_lane;
  logic        req_free;
  logic        input_ready;
  logic        read_ready;
  logic [2:0]  read_word;

  assign req_free = ~req_valid | hist_gnt | kill[req_addr[8:6]];
  assign input_ready = in_valid && unit_enable && !kill[in_channel] && !clearing[in_channel] && !out_valid[0] && input_open
                     && aligned[in_channel];
  assign read_ready = job_state == JOB_READ && !job_kill;

  assign commit_loaded = req_free & commit_write;
  assign take = req_free & input_ready & ~commit_write;
  assign read_loaded = req_free & read_ready & ~input_ready;

  // words 0, 7, 1, 6, 2, 5, 3, 4 back from the newest
  assign read_word = read_count[0] ? job_base + 3'd1 + {1'b0, read_count[2:1]} : job_base - {1'b0, read_count[2:1]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (req_free) begin
      req_valid <= commit_write | input_ready | read_ready;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (commit_loaded) begin
      req_we <= 1'b1;
      req_addr <= {1'b0, dest_line, dest_position[3:1]};
      req_sample <= mac_result;
      req_lane <= dest_position[0];
    end else if (take) begin
      req_we <= 1'b1;
      req_addr <= {1'b0, in_channel, 3'b000, input_position[3:1]};
      req_sample <= in_sample;
      req_lane <= input_position[0];
    end else if (read_loaded) begin
      req_we <= 1'b0;
      req_addr <= {1'b0, job_line, read_word};
    end
  end

  assign hist_req = req_valid;
  assign hist_we = req_we;
  assign hist_addr = req_addr;
  assign hist_wdata = {{8{req_sample[23]}}, req_sample, {8{req_sample[23]}}, req_sample};
  assign hist_wmask = !req_we ? 64'd0 : req_lane ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};

  // reads granted and not yet returned
  logic read_granted;

  assign read_granted = hist_gnt & ~req_we;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (read_granted != hist_rvalid) begin
      outstanding <= read_granted ? outstanding + 3'd1 : outstanding - 3'd1;
    end
  end

  // multiply-accumulate
  foa_decimator_mac u_mac (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .start        (job_start),
    .drop         (job_state == JOB_DRAIN),
    .read_valid   (hist_rvalid),
    .read_data    (hist_rdata),
    .result_valid (mac_result_valid),
    .result       (mac_result),
    .busy         (mac_busy)
  );

  // frame buffer writes, one register per stage
  logic [4:0][2:0]  out_channel;
  logic [4:0][23:0] out_sample;
  logic [2:0]       out_select;
  logic [2:0]       out_select_next;
  logic [2:0]       commit_stage;
  logic             out_accept;

  logic             offer_valid;

  assign commit_stage = 3'(job_transition) + 3'd1;

  always_comb begin
    offer_valid = 1'b0;
    fb_write_channel = '0;
    fb_write_sample = '0;
    for (int stage = 0; stage < 5; stage++) begin
      if (out_select == 3'(stage)) begin
        offer_valid = out_valid[stage];
        fb_write_channel = out_channel[stage];
        fb_write_sample = out_sample[stage];
      end
    end
  end

  assign fb_write_valid = offer_valid & ~kill[fb_write_channel] & ~change[fb_write_channel];
  assign fb_write_stage = out_select;
  assign out_accept = fb_write_valid & fb_write_ready;

  for (genvar stage = 0; stage < 5; stage++) begin : g_out
    logic load;

    if (stage == 0) begin : g_input
      assign load = take;
    end else begin : g_filter
      assign load = job_done && job_filter && commit_stage == 3'(stage);
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid[stage] <= 1'b0;
      end else if (load) begin
        out_valid[stage] <= 1'b1;
      end else if (kill[out_channel[stage]] || (out_accept && out_select == 3'(stage))) begin
        out_valid[stage] <= 1'b0;
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_channel[stage] <= '0;
      end else if (load) begin
        out_channel[stage] <= stage == 0 ? in_channel : job_channel;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (load) begin
        out_sample[stage] <= stage == 0 ? in_sample : mac_result;
      end
    end
  end

  // Offer the next waiting stage after the one offered now, so that a stage
  // whose frame buffer is locked by a load does not hold up the others.
  always_comb begin
    out_select_next = out_select;
    for (int from = 0; from < 5; from++) begin
      if (out_select == 3'(from)) begin
        for (int step = 5; step >= 1; step--) begin
          if (out_valid[from + step - ((from + step >= 5) ? 5 : 0)]) begin
            out_select_next = 3'(from + step - ((from + step >= 5) ? 5 : 0));
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_select <= '0;
    end else if (|out_valid) begin
      out_select <= out_select_next;
    end
  end

  // catch-up after a hold
  // A sample accepted in a busy run that a clear has held and that has
  // crossed a period end comes from a backlog upstream, and the samples of
  // its channel come faster than one a period until a sample of a new run is
  // taken. Meanwhile the channel's frame buffer writes wait for its pending
  // requests instead of dropping them, so that the backlog drains at the
  // engines' speed. The channel is on time again only once a new run's
  // sample finds none of its jobs, outputs or requests left from the
  // backlog, because those still come closer together than one a period.
  logic [7:0] channel_work;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      channel_work[c] = (|pending[8 * c +: 8]) | requests_waiting[c]
                      | (job_state != JOB_IDLE && job_channel == 3'(c));
      for (int stage = 0; stage < 5; stage++) begin
        if (out_valid[stage] && out_channel[stage] == 3'(c)) begin
          channel_work[c] = 1'b1;
        end
      end
    end
  end

  logic [7:0] catch_flag;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      catch_flag <= '0;
    end else if ((|kill) || take) begin
      for (int c = 0; c < 8; c++) begin
        if (kill[c]) begin
          catch_flag[c] <= 1'b0;
        end else if (take && in_channel == 3'(c)) begin
          catch_flag[c] <= in_backlog | (catch_flag[c] & channel_work[c] & ~catch_over);
        end
      end
    end
  end

  assign catching_up = catch_flag & {8{~catch_over}};

  // unit clock enable, a cycle ahead of the work
  assign activity = accept | in_valid | (|change) | (|kill) | (|pending) | pick_valid | job_state != JOB_IDLE
                  | (|outstanding) | mac_busy | (|out_valid) | req_valid;

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= activity;
    end
  end

endmodule
