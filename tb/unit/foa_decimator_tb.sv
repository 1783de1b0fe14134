// Decimator unit testbench: plays the history SRAM and the frame buffer write port
`timescale 1ns / 1ps

module foa_decimator_tb;

  localparam int WORDS_MAX = 1 << 15;
  localparam int QUEUES = 40;
  localparam int DRAIN_LIMIT = 400000;

  localparam logic [3:0] OP_SAMPLE = 4'd1;
  localparam logic [3:0] OP_ENABLE = 4'd2;
  localparam logic [3:0] OP_RESET = 4'd3;
  localparam logic [3:0] OP_END = 4'd4;
  localparam logic [3:0] OP_CONFIG = 4'd5;

  // clock
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // unit ports
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  cfg_chan_en = '0;
  logic [7:0]  clearing;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [26:0] smp_data = '0;
  logic        fb_write_valid;
  logic        fb_write_ready;
  logic [2:0]  fb_write_stage;
  logic [2:0]  fb_write_channel;
  logic [23:0] fb_write_sample;
  logic        hist_req;
  logic        hist_gnt;
  logic        hist_we;
  logic [9:0]  hist_addr;
  logic [63:0] hist_wdata;
  logic [63:0] hist_wmask;
  logic        hist_rvalid;
  logic [63:0] hist_rdata;

  foa_decimator dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_chan_en      (cfg_chan_en),
    .clearing         (clearing),
    .period           (16'd0),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_data         (smp_data),
    .fb_write_valid   (fb_write_valid),
    .fb_write_ready   (fb_write_ready),
    .fb_write_stage   (fb_write_stage),
    .fb_write_channel (fb_write_channel),
    .fb_write_sample  (fb_write_sample),
    .requests_waiting (8'd0),
    .hist_req         (hist_req),
    .hist_gnt         (hist_gnt),
    .hist_we          (hist_we),
    .hist_addr        (hist_addr),
    .hist_wdata       (hist_wdata),
    .hist_wmask       (hist_wmask),
    .hist_rvalid      (hist_rvalid),
    .hist_rdata       (hist_rdata)
  );

  // random numbers (xorshift, the same on every simulator)
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(input int share, input int scale);
    return (random_next() % scale) < share;
  endfunction

  // errors
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // case settings
  int grant_pct = 100;
  int ready_pct = 100;
  int lock_rate = 0;
  int load_rate = 0;

  // enable edges, as the other units see them
  logic [7:0] enable_seen;
  logic [7:0] rise;
  logic [7:0] change;
  logic [7:0] change_last;

  assign rise = cfg_chan_en & ~enable_seen;
  assign change = cfg_chan_en ^ enable_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= '0;
      change_last <= '0;
    end else begin
      enable_seen <= cfg_chan_en;
      change_last <= change;
    end
  end

  // history SRAM with its clears and a three-cycle read
  logic [63:0] memory [1024];
  logic [7:0]  hist_clear_pending;
  logic        hist_clear_busy;
  logic [2:0]  hist_clear_channel;
  int          hist_clear_word;
  logic        grant_roll;
  logic [1:0]  read_valid_pipe;
  logic [63:0] read_data_pipe [2];

  assign hist_gnt = hist_req && !hist_clear_busy && grant_roll;

  function automatic logic [2:0] lowest(input logic [7:0] mask);
    for (int c = 0; c < 8; c++) begin
      if (mask[c]) begin
        return 3'(c);
      end
    end
    return 3'd0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_clear_pending <= '0;
      hist_clear_busy <= 1'b0;
      hist_clear_word <= 0;
      read_valid_pipe <= '0;
      hist_rvalid <= 1'b0;
    end else begin
      logic [7:0] waiting;
      waiting = hist_clear_pending | rise;
      if (hist_clear_busy) begin
        if (rise[hist_clear_channel]) begin
          hist_clear_word <= 0;
        end else begin
          if (hist_clear_word < 64) begin
            memory[{1'b0, hist_clear_channel, 6'(hist_clear_word)}] <= '0;
          end
          if (hist_clear_word == 123) begin
            waiting[hist_clear_channel] = 1'b0;
            hist_clear_busy <= 1'b0;
          end else begin
            hist_clear_word <= hist_clear_word + 1;
          end
        end
      end else if (|waiting) begin
        hist_clear_busy <= 1'b1;
        hist_clear_channel <= lowest(waiting);
        hist_clear_word <= 0;
      end
      hist_clear_pending <= waiting;

      read_valid_pipe[0] <= hist_gnt && !hist_we;
      read_data_pipe[0] <= memory[hist_addr];
      read_valid_pipe[1] <= read_valid_pipe[0];
      read_data_pipe[1] <= read_data_pipe[0];
      hist_rvalid <= read_valid_pipe[1];
      hist_rdata <= read_valid_pipe[1] ? read_data_pipe[1] : {random_next(), random_next()};

      if (hist_gnt && hist_we) begin
        memory[hist_addr] <= (memory[hist_addr] & ~hist_wmask) | (hist_wdata & hist_wmask);
      end
    end
  end

  always @(posedge clk) begin
    grant_roll <= chance(grant_pct, 100);
  end

  // frame buffer clears, locks and load reads
  logic [7:0] fb_clear_pending;
  logic       fb_clear_busy;
  logic [2:0] fb_clear_channel;
  int         fb_clear_word;
  int         lock_left [5][8];
  int         load_left [5];
  logic       ready_roll;

  assign clearing = hist_clear_pending | fb_clear_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_clear_pending <= '0;
      fb_clear_busy <= 1'b0;
      fb_clear_word <= 0;
    end else begin
      logic [7:0] waiting;
      waiting = fb_clear_pending | rise;
      if (fb_clear_busy) begin
        if (rise[fb_clear_channel]) begin
          fb_clear_word <= 0;
        end else if (fb_clear_word == 127) begin
          waiting[fb_clear_channel] = 1'b0;
          fb_clear_busy <= 1'b0;
        end else begin
          fb_clear_word <= fb_clear_word + 1;
        end
      end else if (|waiting) begin
        fb_clear_busy <= 1'b1;
        fb_clear_channel <= lowest(waiting);
        fb_clear_word <= 0;
      end
      fb_clear_pending <= waiting;
    end
  end

  always @(posedge clk) begin
    ready_roll <= chance(ready_pct, 100);
    for (int s = 0; s < 5; s++) begin
      if (load_left[s] > 0) begin
        load_left[s] <= load_left[s] - 1;
      end else if (chance(load_rate, 10000)) begin
        load_left[s] <= 128;
      end
      for (int c = 0; c < 8; c++) begin
        if (lock_left[s][c] > 0) begin
          lock_left[s][c] <= lock_left[s][c] - 1;
        end else if (chance(lock_rate, 10000)) begin
          lock_left[s][c] <= 100 + int'(random_next() % 200);
        end
      end
    end
  end

  always_comb begin
    fb_write_ready = 1'b0;
    if (fb_write_stage < 3'd5) begin
      fb_write_ready = ready_roll && lock_left[fb_write_stage][fb_write_channel] == 0 && load_left[fb_write_stage] == 0
                       && !clearing[fb_write_channel] && !rise[fb_write_channel];
    end
  end

  // expected frame buffer writes, one queue per (stage, channel) kept in
  // order inside one array, from queue_head[q] up to queue_end[q]
  logic [63:0] queued [WORDS_MAX];
  int          queue_head [QUEUES];
  int          queue_end [QUEUES];
  int          epoch [8];
  int          writes_checked = 0;
  int          writes_cut = 0;

  function automatic int queue_of(input logic [2:0] stage, input logic [2:0] channel);
    return int'(stage) * 8 + int'(channel);
  endfunction

  function automatic logic queue_empty(input int q);
    return queue_head[q] == queue_end[q];
  endfunction

  function automatic int head_epoch(input int q);
    return int'(queued[queue_head[q]][47:32]);
  endfunction

  // entries of an epoch that has ended may be cut short
  function automatic void skip_stale(input int q);
    while (!queue_empty(q) && head_epoch(q) < epoch[q % 8]) begin
      queue_head[q]++;
      writes_cut++;
    end
  endfunction

  function automatic logic drained(input logic [7:0] mask);
    for (int c = 0; c < 8; c++) begin
      for (int s = 0; s < 5; s++) begin
        skip_stale(s * 8 + c);
        if (mask[c] && !queue_empty(s * 8 + c) && head_epoch(s * 8 + c) == epoch[c]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (rst_n && fb_write_valid && fb_write_ready) begin
      int q;
      q = queue_of(fb_write_stage, fb_write_channel);
      if (!cfg_chan_en[fb_write_channel]) begin
        fail($sformatf("write to stage %0d of disabled channel %0d", fb_write_stage, fb_write_channel));
      end
      skip_stale(q);
      if (queue_empty(q) || head_epoch(q) != epoch[fb_write_channel]) begin
        fail($sformatf("unexpected write stage %0d channel %0d sample %06x", fb_write_stage, fb_write_channel,
                       fb_write_sample));
      end else begin
        if (queued[queue_head[q]][23:0] !== fb_write_sample) begin
          fail($sformatf("stage %0d channel %0d: sample %06x, expected %06x", fb_write_stage, fb_write_channel,
                         fb_write_sample, queued[queue_head[q]][23:0]));
        end
        queue_head[q]++;
        writes_checked++;
      end
    end
  end

  // port rules
  logic [7:0]  last_clearing = '0;
  logic        held_req = 1'b0;
  logic        held_change;
  logic [74:0] held_fields;
  logic [63:0] sign_lanes;

  assign sign_lanes = {{8{hist_wdata[55]}}, hist_wdata[55:32], {8{hist_wdata[23]}}, hist_wdata[23:0]};

  always @(posedge clk) begin
    logic accept;
    accept = smp_valid && smp_ready;
    if (!rst_n) begin
      if (smp_ready || fb_write_valid || hist_req) begin
        fail("a port is active in reset");
      end
    end else begin
      if ($isunknown({smp_ready, fb_write_valid, hist_req})
          || (fb_write_valid && $isunknown({fb_write_stage, fb_write_channel, fb_write_sample}))
          || (hist_req && $isunknown({hist_we, hist_addr, hist_wdata, hist_wmask}))) begin
        fail("unknown value on a port");
      end
      // smp_ready is a flop, low after any cycle in which a channel was cleared
      if (smp_ready && |last_clearing) begin
        fail($sformatf("smp_ready high after a cycle that cleared channels %02x", last_clearing));
      end
      if (accept && dut.queue_count == 4'd8) begin
        fail("sample taken with the input queue full");
      end
      if (held_req && !held_change && !(hist_req && {hist_we, hist_addr, hist_wdata} == held_fields)) begin
        fail("history request changed before its grant");
      end
      if (hist_gnt) begin
        if (hist_addr[9]) begin
          fail($sformatf("history access above the delay lines at %03x", hist_addr));
        end
        if (clearing[hist_addr[8:6]]) begin
          fail($sformatf("history access to channel %0d while it is cleared", hist_addr[8:6]));
        end
        if (!cfg_chan_en[hist_addr[8:6]] && !change[hist_addr[8:6]] && !change_last[hist_addr[8:6]]) begin
          fail($sformatf("history access to disabled channel %0d", hist_addr[8:6]));
        end
        if (hist_we && hist_wmask != {32'hFFFF_FFFF, 32'd0} && hist_wmask != {32'd0, 32'hFFFF_FFFF}) begin
          fail($sformatf("history write mask %016x is not one lane", hist_wmask));
        end
        if (hist_we && ((hist_wdata ^ sign_lanes) & hist_wmask) != 64'd0) begin
          fail($sformatf("history write data %016x is not sign-extended", hist_wdata));
        end
      end
      if (!dut.unit_enable && (dut.req_valid || (|dut.out_valid) || (|dut.pending) || dut.job_state != 0
                               || dut.outstanding != 0 || dut.mac_busy)) begin
        fail("unit clock is off while the unit has work");
      end
    end
    last_clearing = rst_n ? clearing : '0;
    held_req = rst_n && hist_req && !hist_gnt;
    held_change = change[hist_addr[8:6]] | change_last[hist_addr[8:6]];
    held_fields = {hist_we, hist_addr, hist_wdata};
  end

  // figures
  longint cycles;
  longint enabled_cycles;
  longint outputs;
  longint grants;
  longint reads;
  int     most_pending;
  int     longest_wait;
  int     wait_now;
  int     accepted;
  int     jobs_killed;
  int     commits_killed;
  int     outputs_flushed;
  int     requests_dropped;
  int     taken_at_change;
  int     taken_in_clear;

  task automatic clear_figures();
    cycles = 0;
    enabled_cycles = 0;
    outputs = 0;
    grants = 0;
    reads = 0;
    most_pending = 0;
    longest_wait = 0;
    wait_now = 0;
    accepted = 0;
    jobs_killed = 0;
    commits_killed = 0;
    outputs_flushed = 0;
    requests_dropped = 0;
    taken_at_change = 0;
    taken_in_clear = 0;
    writes_checked = 0;
    writes_cut = 0;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;
      if (dut.unit_enable) begin
        enabled_cycles++;
        if (dut.job_done) begin
          outputs++;
        end
        if ((dut.job_state == 1 || dut.job_state == 2) && dut.job_kill) begin
          jobs_killed++;
        end
        if (dut.job_state == 3 && dut.job_kill) begin
          commits_killed++;
        end
        for (int st = 0; st < 5; st++) begin
          if (dut.out_valid[st] && dut.kill[dut.out_channel[st]]) begin
            outputs_flushed++;
          end
        end
        if (dut.req_valid && !hist_gnt && dut.kill[dut.req_addr[8:6]]) begin
          requests_dropped++;
        end
      end
      if (hist_gnt) begin
        grants++;
        if (!hist_we) begin
          reads++;
        end
      end
      if ($countones(dut.pending) > most_pending) begin
        most_pending = $countones(dut.pending);
      end
      if (smp_valid && !smp_ready && !(|clearing) && !(|last_clearing)) begin
        wait_now++;
        if (wait_now > longest_wait) begin
          longest_wait = wait_now;
        end
      end else begin
        wait_now = 0;
      end
      if (smp_valid && smp_ready) begin
        accepted++;
        if (change[smp_data[26:24]]) begin
          taken_at_change++;
        end
        if (clearing[smp_data[26:24]]) begin
          taken_in_clear++;
        end
      end
    end
  end

  task automatic report_figures(input string name);
    $display("FIGURE %s writes_checked %0d", name, writes_checked);
    $display("FIGURE %s writes_cut %0d", name, writes_cut);
    $display("FIGURE %s samples_accepted %0d", name, accepted);
    $display("FIGURE %s cycles_per_sample %.1f", name, real'(cycles) / real'(accepted));
    $display("FIGURE %s filter_outputs %0d", name, outputs);
    $display("FIGURE %s history_grants %0d (reads %0d)", name, grants, reads);
    if (outputs > 0) begin
      $display("FIGURE %s history_cycles_per_output %.2f", name, real'(grants) / real'(outputs));
    end
    $display("FIGURE %s most_pending_jobs %0d", name, most_pending);
    $display("FIGURE %s longest_sample_wait %0d", name, longest_wait);
    $display("FIGURE %s unit_clock_on_pct %.1f", name, 100.0 * real'(enabled_cycles) / real'(cycles));
    $display("FIGURE %s flushes jobs %0d commits %0d outputs %0d requests %0d", name, jobs_killed, commits_killed,
             outputs_flushed, requests_dropped);
    $display("FIGURE %s samples_taken_as_enable_changes %0d", name, taken_at_change);
    $display("FIGURE %s samples_taken_as_clear_starts %0d", name, taken_in_clear);
  endtask

  // stimulus
  logic [63:0] stimulus [WORDS_MAX];
  logic [63:0] expect_words [WORDS_MAX];
  string       directory;
  int          corrupt = -1;
  int          checked_total = 0;

  task automatic wait_drained(input logic [7:0] mask);
    int waited;
    waited = 0;
    while (!drained(mask) && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!drained(mask)) begin
      fail($sformatf("writes of channels %02x did not all arrive", mask));
    end
  endtask

  task automatic offer(input logic [2:0] channel, input logic [23:0] value, input int gap);
    logic took;
    int waited;
    repeat (gap) @(negedge clk);
    smp_valid = 1'b1;
    smp_data = {channel, value};
    took = 1'b0;
    waited = 0;
    while (!took) begin
      #1;
      took = smp_ready;
      @(negedge clk);
      waited++;
      if (waited == DRAIN_LIMIT) begin
        fail($sformatf("sample of channel %0d not taken in %0d cycles", channel, DRAIN_LIMIT));
        finish_bench();
      end
    end
    smp_valid = 1'b0;
  endtask

  // With together set, the next sample is offered in the cycle of the change,
  // one idle cycle after the last transfer so that smp_ready can be high.
  task automatic set_enables(input logic [7:0] mask, input logic together);
    if (together) begin
      @(negedge clk);
    end
    for (int c = 0; c < 8; c++) begin
      if (mask[c] && !cfg_chan_en[c]) begin
        epoch[c]++;
      end
    end
    cfg_chan_en = mask;
    if (!together) begin
      @(negedge clk);
    end
  endtask

  task automatic run_case(input string name);
    int index;
    int loaded;
    logic [63:0] word;
    logic done;
    string path;

    $display("case %s", name);
    clear_figures();
    for (int i = 0; i < WORDS_MAX; i++) begin
      stimulus[i] = '0;
      expect_words[i] = '0;
    end
    path = {directory, "/", name, ".stim"};
    $readmemh(path, stimulus);
    path = {directory, "/", name, ".expect"};
    $readmemh(path, expect_words);

    for (int c = 0; c < 8; c++) begin
      epoch[c] = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      queue_end[q] = 0;
    end
    loaded = 0;
    for (int i = 0; i < WORDS_MAX && expect_words[i][63:60] == 4'd1; i++) begin
      queue_end[queue_of(expect_words[i][58:56], expect_words[i][54:52])]++;
      loaded++;
    end
    for (int q = 1; q < QUEUES; q++) begin
      queue_end[q] += queue_end[q - 1];
    end
    for (int q = 0; q < QUEUES; q++) begin
      queue_head[q] = queue_end[q];
    end
    for (int i = loaded - 1; i >= 0; i--) begin
      int q;
      word = expect_words[i];
      if (i == corrupt) begin
        word[0] = ~word[0];
      end
      q = queue_of(word[58:56], word[54:52]);
      queue_head[q]--;
      queued[queue_head[q]] = word;
    end
    $display("  %0d expected writes", loaded);
    if (loaded == 0) begin
      fail($sformatf("no vectors for case %s in %s", name, directory));
    end

    index = 0;
    done = 1'b0;
    while (!done) begin
      word = stimulus[index];
      index++;
      case (word[63:60])
        OP_CONFIG: begin
          grant_pct = int'(word[7:0]);
          ready_pct = int'(word[15:8]);
          lock_rate = int'(word[31:16]);
          load_rate = int'(word[47:32]);
        end
        OP_SAMPLE: begin
          offer(word[42:40], word[23:0], int'(word[59:44]));
        end
        OP_ENABLE: begin
          if (word[59]) begin
            wait_drained(cfg_chan_en & ~word[7:0]);
          end
          set_enables(word[7:0], word[58]);
        end
        OP_RESET: begin
          rst_n = 1'b0;
          cfg_chan_en = '0;
          repeat (int'(word[15:0])) @(negedge clk);
          rst_n = 1'b1;
        end
        OP_END: begin
          done = 1'b1;
        end
        default: begin
          fail($sformatf("bad stimulus word %016x at %0d", word, index - 1));
          done = 1'b1;
        end
      endcase
    end

    // drain, then the unit clock must stop
    wait_drained(cfg_chan_en);
    repeat (100) @(negedge clk);
    if (dut.unit_enable) begin
      fail("unit clock still on after the work ended");
    end
    for (int q = 0; q < QUEUES; q++) begin
      while (!queue_empty(q)) begin
        if (cfg_chan_en[q % 8] && head_epoch(q) == epoch[q % 8]) begin
          fail($sformatf("missing write stage %0d channel %0d sample %06x", q / 8, q % 8,
                         queued[queue_head[q]][23:0]));
        end else begin
          writes_cut++;
        end
        queue_head[q]++;
      end
    end

    report_figures(name);
    checked_total += writes_checked;

    // back to reset for the next case
    smp_valid = 1'b0;
    cfg_chan_en = '0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic finish_bench();
    if (errors == 0 && checked_total > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "decimator bench failed");
    end
  endtask

  initial begin
    string only;
    int seed;

    for (int i = 0; i < 1024; i++) begin
      memory[i] = {random_next(), random_next()};
    end
    for (int s = 0; s < 5; s++) begin
      load_left[s] = 0;
      for (int c = 0; c < 8; c++) begin
        lock_left[s][c] = 0;
      end
    end
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = "tests/cases/unit/decimator";
    end
    void'($value$plusargs("corrupt=%d", corrupt));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545_F491 ^ seed;
    end

    // reset falls just after time zero, so that the unit sees a falling edge
    #1;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    if ($value$plusargs("case=%s", only)) begin
      run_case(only);
    end else begin
      run_case("realtime");
      run_case("fast");
      run_case("epochs");
    end

    finish_bench();
  end

endmodule
