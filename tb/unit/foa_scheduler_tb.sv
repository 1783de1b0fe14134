// Unit testbench of the scheduler
`timescale 1ns/1ps

module foa_scheduler_tb;

  localparam int ENGINES = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // hops: stage 0 4, stage 1 8, stage 2 256, stage 3 32, stage 4 4
  localparam logic [19:0] HOPS = {4'd2, 4'd5, 4'd8, 4'd3, 4'd2};

  logic [7:0]              cfg_chan_en = '0;
  logic [19:0]             cfg_hop_log2 = HOPS;
  logic [15:0]             period;
  logic                    event_valid = 1'b0;
  logic [2:0]              event_stage = '0;
  logic [2:0]              event_channel = '0;
  logic [7:0]              event_count = '0;
  logic [ENGINES-1:0]      engine_free = '0;
  logic [ENGINES-1:0]      load_done = '0;
  logic [ENGINES-1:0]      dispatch_valid;
  logic [ENGINES-1:0][2:0] dispatch_channel;
  logic [ENGINES-1:0][2:0] dispatch_stage;
  logic [ENGINES-1:0][7:0] dispatch_count;
  logic [ENGINES-1:0]      dispatch_live;
  logic [39:0]             lock;
  logic [7:0]              chan_change;
  logic                    drop_valid;
  logic [2:0]              drop_stage;
  logic [2:0]              drop_channel;

  foa_scheduler #(
    .ENGINES (ENGINES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cfg_chan_en      (cfg_chan_en),
    .cfg_hop_log2     (cfg_hop_log2),
    .period           (period),
    .event_valid      (event_valid),
    .event_stage      (event_stage),
    .event_channel    (event_channel),
    .event_count      (event_count),
    .catching_up      (8'd0),
    .engine_free      (engine_free),
    .load_done        (load_done),
    .dispatch_valid   (dispatch_valid),
    .dispatch_channel (dispatch_channel),
    .dispatch_stage   (dispatch_stage),
    .dispatch_count   (dispatch_count),
    .dispatch_live    (dispatch_live),
    .lock             (lock),
    .guard            (),
    .requests_waiting (),
    .chan_change      (chan_change),
    .drop_valid       (drop_valid),
    .drop_stage       (drop_stage),
    .drop_channel     (drop_channel)
  );

  // one and three engines, only for the back-to-back dispatch test
  logic       small_event_valid = 1'b0;
  logic [2:0] small_event_stage = '0;
  logic [7:0] small_event_count = '0;
  logic       one_free = 1'b0;
  logic       one_dispatch;
  logic [2:0] three_free = '0;
  logic [2:0] three_dispatch;

  foa_scheduler #(
    .ENGINES (1)
  ) dut_one (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cfg_chan_en      (cfg_chan_en),
    .cfg_hop_log2     (cfg_hop_log2),
    .period           (),
    .event_valid      (small_event_valid),
    .event_stage      (small_event_stage),
    .event_channel    (3'd0),
    .event_count      (small_event_count),
    .catching_up      (8'd0),
    .engine_free      (one_free),
    .load_done        (1'b0),
    .dispatch_valid   (one_dispatch),
    .dispatch_channel (),
    .dispatch_stage   (),
    .dispatch_count   (),
    .dispatch_live    (),
    .lock             (),
    .guard            (),
    .requests_waiting (),
    .chan_change      (),
    .drop_valid       (),
    .drop_stage       (),
    .drop_channel     ()
  );

  foa_scheduler #(
    .ENGINES (3)
  ) dut_three (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cfg_chan_en      (cfg_chan_en),
    .cfg_hop_log2     (cfg_hop_log2),
    .period           (),
    .event_valid      (small_event_valid),
    .event_stage      (small_event_stage),
    .event_channel    (3'd0),
    .event_count      (small_event_count),
    .catching_up      (8'd0),
    .engine_free      (three_free),
    .load_done        (3'd0),
    .dispatch_valid   (three_dispatch),
    .dispatch_channel (),
    .dispatch_stage   (),
    .dispatch_count   (),
    .dispatch_live    (),
    .lock             (),
    .guard            (),
    .requests_waiting (),
    .chan_change      (),
    .drop_valid       (),
    .drop_stage       (),
    .drop_channel     ()
  );

  // checks
  int errors = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  typedef struct {
    int         cycle;
    int         engine;
    logic [2:0] stage;
    logic [2:0] channel;
    logic [7:0] count;
    logic       live;
  } dispatch_t;

  typedef struct {
    int         cycle;
    logic [2:0] stage;
    logic [2:0] channel;
  } drop_t;

  dispatch_t dispatches [$];
  drop_t     drops [$];
  int        one_dispatches [$];
  int        three_dispatches [$];

  // engine model: free falls after a dispatch; in automatic mode the load
  // ends three cycles later and the engine is free again after six
  bit                 automatic_engines = 1'b0;
  bit                 hold_free = 1'b0;
  int                 engine_timer [ENGINES];
  logic [ENGINES-1:0] dispatch_last = '0;
  logic               one_last = 1'b0;
  logic [2:0]         three_last = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (dispatch_valid[e]) begin
          check(engine_free[e], $sformatf("dispatch to engine %0d while not free", e));
          check(!dispatch_last[e], $sformatf("dispatch to engine %0d in two cycles running", e));
          dispatches.push_back('{cycle, e, dispatch_stage[e], dispatch_channel[e], dispatch_count[e], dispatch_live[e]});
          if (!hold_free) begin
            engine_free[e] <= 1'b0;
          end
          engine_timer[e] = 0;
        end else if (automatic_engines && !engine_free[e]) begin
          engine_timer[e]++;
          load_done[e] <= (engine_timer[e] == 3);
          if (engine_timer[e] == 6) begin
            engine_free[e] <= 1'b1;
          end
        end
      end
      dispatch_last = dispatch_valid;

      if (drop_valid) begin
        drops.push_back('{cycle, drop_stage, drop_channel});
      end

      if (one_dispatch) begin
        check(!one_last, "one engine: dispatch in two cycles running");
        one_dispatches.push_back(cycle);
      end
      one_last = one_dispatch;

      for (int e = 0; e < 3; e++) begin
        if (three_dispatch[e]) begin
          check(!three_last[e], $sformatf("three engines: dispatch to engine %0d in two cycles running", e));
          three_dispatches.push_back(e);
        end
      end
      three_last = three_dispatch;
    end
    cycle++;
  end

  // stimulus tasks
  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send(input int stage, input int channel, input int count);
    event_valid = 1'b1;
    event_stage = 3'(stage);
    event_channel = 3'(channel);
    event_count = 8'(count);
    next_cycle();
    event_valid = 1'b0;
  endtask

  task automatic finish_load(input int engine);
    load_done[engine] = 1'b1;
    next_cycle();
    load_done[engine] = 1'b0;
  endtask

  function automatic int phase_of(input int channel, input int stage);
    int hop;
    hop = 1 << HOPS[4 * stage +: 4];
    return (channel * hop) / 8;
  endfunction

  function automatic int hop_of(input int stage);
    return 1 << HOPS[4 * stage +: 4];
  endfunction

  // Expects exactly these dispatches (stage, channel, count) since the last call, in order.
  task automatic expect_dispatches(input string name, input int expected [$][3]);
    check(dispatches.size() == expected.size(),
          $sformatf("%s: %0d dispatches, expected %0d", name, dispatches.size(), expected.size()));
    for (int i = 0; i < expected.size() && i < dispatches.size(); i++) begin
      check(dispatches[i].stage == 3'(expected[i][0]) && dispatches[i].channel == 3'(expected[i][1]) &&
            dispatches[i].count == 8'(expected[i][2]),
            $sformatf("%s: dispatch %0d is stage %0d channel %0d count %0d, expected %0d %0d %0d", name, i,
                      dispatches[i].stage, dispatches[i].channel, dispatches[i].count,
                      expected[i][0], expected[i][1], expected[i][2]));
    end
    dispatches.delete();
  endtask

  task automatic expect_no_drops(input string name);
    check(drops.size() == 0, $sformatf("%s: %0d drops", name, drops.size()));
    drops.delete();
  endtask

  int expected [$][3];
  int released;
  int done_cycle;

  initial begin
    wait_cycles(3);
    rst_n = 1'b1;

    // P counts sample periods of 2,160 cycles from reset
    $display("test: period counter");
    released = cycle;
    check(period == 16'd0, "period after reset");
    wait_cycles(2159);
    check(period == 16'd0, $sformatf("period %0d in cycle 2159 after reset", period));
    next_cycle();
    check(period == 16'd1, $sformatf("period %0d in cycle 2160 after reset", period));
    wait_cycles(2160);
    check(period == 16'd2, $sformatf("period %0d in cycle 4320 after reset", period));

    // every channel enabled in one write, one change pulse each
    cfg_chan_en = 8'hff;
    #1;
    check(chan_change == 8'hff, $sformatf("change pulses %02h in the rise cycle", chan_change));
    next_cycle();
    check(chan_change == 8'h00, $sformatf("change pulses %02h after the rise cycle", chan_change));

    // phases: a request for each count n with n mod H = floor(c x H / 8)
    $display("test: phases at hops of 4, 8, 32 and 256");
    automatic_engines = 1'b1;
    engine_free = '1;
    for (int stage = 0; stage < 5; stage++) begin
      expected.delete();
      for (int channel = 0; channel < 8; channel++) begin
        for (int n = 0; n < 2 * hop_of(stage) && n < 256; n++) begin
          send(stage, channel, n);
          wait_cycles(3);
          if (n % hop_of(stage) == phase_of(channel, stage)) begin
            expected.push_back('{stage, channel, n});
          end
        end
      end
      wait_cycles(10);
      expect_dispatches($sformatf("phases of stage %0d", stage), expected);
      expect_no_drops($sformatf("phases of stage %0d", stage));
    end

    // spot checks of the phase table: hop 4 gives 0 0 1 1 2 2 3 3
    check(phase_of(3, 0) == 1 && phase_of(7, 0) == 3 && phase_of(5, 1) == 5 && phase_of(3, 2) == 96,
          "phase table");
    check(dispatches.size() == 0, "dispatches left over");
    wait_cycles(10);
    automatic_engines = 1'b0;

    // drops: a write to a pending request drops it, and may raise the next
    $display("test: drops");
    engine_free = '0;
    wait_cycles(2);
    send(0, 3, 5);
    send(0, 3, 6);
    next_cycle();
    check(drops.size() == 1, $sformatf("%0d drops after a write to a pending request", drops.size()));
    if (drops.size() == 1) begin
      check(drops[0].stage == 3'd0 && drops[0].channel == 3'd3, "drop stage and channel");
      check(drops[0].cycle == cycle - 1, $sformatf("drop in cycle %0d, event in %0d", drops[0].cycle, cycle - 2));
    end
    drops.delete();
    send(0, 3, 9);
    wait_cycles(2);
    check(drops.size() == 0, "drop from a write that only raised a request");
    send(0, 3, 13);
    wait_cycles(2);
    check(drops.size() == 1, "no drop from a write that drops and raises");
    drops.delete();
    engine_free[0] = 1'b1;
    wait_cycles(4);
    expected = '{'{0, 3, 13}};
    expect_dispatches("drop then raise", expected);
    finish_load(0);
    wait_cycles(2);

    // oldest first within a stage
    $display("test: oldest first");
    send(1, 5, 5);
    send(1, 2, 10);
    send(1, 7, 7);
    send(1, 0, 8);
    for (int i = 0; i < 4; i++) begin
      engine_free[1] = 1'b1;
      wait_cycles(3);
      finish_load(1);
      wait_cycles(2);
    end
    expected = '{'{1, 5, 5}, '{1, 2, 10}, '{1, 7, 7}, '{1, 0, 8}};
    expect_dispatches("oldest first", expected);

    // lowest stage first
    $display("test: lowest stage first");
    send(3, 0, 32);
    send(2, 1, 32);
    send(4, 7, 3);
    send(0, 4, 2);
    for (int i = 0; i < 4; i++) begin
      engine_free[1] = 1'b1;
      wait_cycles(3);
      finish_load(1);
      wait_cycles(2);
    end
    expected = '{'{0, 4, 2}, '{2, 1, 32}, '{3, 0, 32}, '{4, 7, 3}};
    expect_dispatches("lowest stage first", expected);

    // While the lowest stage with a request waits for its frame buffer's
    // load, a free engine takes no request of a higher stage.
    $display("test: busy frame buffer");
    send(0, 0, 4);
    engine_free[0] = 1'b1;
    wait_cycles(3);
    send(0, 1, 8);
    send(1, 0, 8);
    engine_free[1] = 1'b1;
    wait_cycles(10);
    expected = '{'{0, 0, 4}};
    expect_dispatches("stage 1 held behind stage 0's load", expected);
    done_cycle = cycle;
    finish_load(0);
    wait_cycles(4);
    check(dispatches.size() == 1 && dispatches[0].cycle == done_cycle + 3 && dispatches[0].engine == 1,
          "dispatch three cycles after load_done, to engine 1");
    expected = '{'{0, 1, 8}};
    expect_dispatches("after load_done", expected);
    finish_load(1);
    engine_free[0] = 1'b1;
    wait_cycles(4);
    expected = '{'{1, 0, 8}};
    expect_dispatches("stage 1 once stage 0 has no request", expected);
    finish_load(0);

    // locks: from the dispatch cycle to the cycle after load_done
    $display("test: locks");
    wait_cycles(2);
    check(lock == 40'd0, "locks left set");
    send(2, 5, 160);
    next_cycle();
    released = cycle;
    engine_free[0] = 1'b1;
    #1;
    check(lock == 40'd0, "lock before the candidate");
    next_cycle();
    #1;
    check(dispatch_valid == 2'b01, "dispatch in the cycle after the engine became free");
    check(lock == 40'd1 << (8 * 2 + 5), $sformatf("lock %010h in the dispatch cycle", lock));
    for (int i = 0; i < 20; i++) begin
      next_cycle();
      check(lock == 40'd1 << (8 * 2 + 5), $sformatf("lock %010h while loading", lock));
    end
    load_done[0] = 1'b1;
    next_cycle();
    load_done[0] = 1'b0;
    #1;
    check(lock == 40'd1 << (8 * 2 + 5), "lock fell in the cycle after load_done");
    next_cycle();
    check(lock == 40'd0, "lock still set two cycles after load_done");
    expected = '{'{2, 5, 160}};
    expect_dispatches("locks", expected);

    // a write reaching the candidate stops its dispatch
    $display("test: write against a dispatch");
    send(0, 0, 8);
    engine_free[1] = 1'b1;
    next_cycle();
    #1;
    check(dispatch_valid == 2'b10, "candidate not dispatched without a write");
    next_cycle();
    dispatches.delete();
    finish_load(1);
    wait_cycles(2);
    lock_and_write(0, 1, 4, 5);
    lock_and_write(4, 2, 9, 10);
    // event in the cycle the candidate is picked
    send(0, 6, 7);
    engine_free[1] = 1'b1;
    send(0, 6, 8);
    wait_cycles(4);
    check(dispatches.size() == 0, "dispatch of a request written in the pick cycle");
    check(drops.size() == 1 && drops[0].channel == 3'd6, "drop of a request written in the pick cycle");
    drops.delete();
    engine_free[1] = 1'b0;
    wait_cycles(2);

    // disable cancels without drops, and both edges pulse chan_change
    $display("test: disable, change pulses and the rise cycle");
    send(0, 6, 11);
    send(1, 6, 6);
    check(drops.size() == 0, "drops before the disable");
    cfg_chan_en[6] = 1'b0;
    #1;
    check(chan_change == 8'h40, $sformatf("change pulses %02h in the fall cycle of ch6", chan_change));
    wait_cycles(2);
    send(0, 6, 15);
    send(2, 6, 192);
    wait_cycles(2);
    check(drops.size() == 0, "drop from a disable");
    cfg_chan_en[6] = 1'b1;
    #1;
    check(chan_change == 8'h40, $sformatf("change pulses %02h in the second rise cycle of ch6", chan_change));
    send(0, 6, 19);
    check(chan_change == 8'h00, $sformatf("change pulses %02h after the second rise of ch6", chan_change));
    engine_free = '1;
    wait_cycles(6);
    check(dispatches.size() == 0, "dispatch after a disable or from the rise cycle");
    check(drops.size() == 0, "drop after a disable");
    send(0, 6, 23);
    wait_cycles(3);
    if (dispatches.size() == 1) begin
      check(dispatches[0].live, "dispatch after re-enable not live");
    end
    expected = '{'{0, 6, 23}};
    expect_dispatches("after re-enable", expected);
    finish_load(0);
    send(1, 3, 11);
    wait_cycles(3);
    if (dispatches.size() == 1) begin
      check(dispatches[0].live, "dispatch of a channel enabled once not live");
    end
    expected = '{'{1, 3, 11}};
    expect_dispatches("live dispatch of ch3", expected);
    finish_load(1);
    wait_cycles(6);
    engine_free = '0;

    // engines held free: dispatches alternate, never one engine twice running
    $display("test: back-to-back dispatches");
    hold_free = 1'b1;
    for (int stage = 0; stage < 4; stage++) begin
      send(stage, 0, 0);
      small_event_valid = 1'b1;
      small_event_stage = 3'(stage);
      small_event_count = 8'd0;
      next_cycle();
      small_event_valid = 1'b0;
    end
    engine_free = '1;
    one_free = 1'b1;
    three_free = '1;
    next_cycle();
    released = cycle;
    wait_cycles(10);
    check(dispatches.size() == 4, $sformatf("%0d dispatches with both engines held free", dispatches.size()));
    for (int i = 0; i < dispatches.size(); i++) begin
      check(dispatches[i].engine == i % 2 && dispatches[i].stage == 3'(i) && dispatches[i].cycle == released + i,
            $sformatf("held free: dispatch %0d to engine %0d stage %0d in cycle %0d", i, dispatches[i].engine,
                      dispatches[i].stage, dispatches[i].cycle - released));
    end
    dispatches.delete();
    check(one_dispatches.size() == 4, $sformatf("one engine: %0d dispatches", one_dispatches.size()));
    for (int i = 1; i < one_dispatches.size(); i++) begin
      check(one_dispatches[i] - one_dispatches[i - 1] == 2, "one engine: dispatches not every other cycle");
    end
    check(three_dispatches.size() == 4, $sformatf("three engines: %0d dispatches", three_dispatches.size()));
    if (three_dispatches.size() == 4) begin
      check(three_dispatches[0] == 0 && three_dispatches[1] == 1 && three_dispatches[2] == 0 && three_dispatches[3] == 1,
            $sformatf("three engines: dispatch order %0d %0d %0d %0d", three_dispatches[0], three_dispatches[1], three_dispatches[2], three_dispatches[3]));
    end
    hold_free = 1'b0;

    // results
    expect_no_drops("end");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Raises a request, frees engine 1 so that it becomes the candidate, and sends
  // a write event for it in the would-be dispatch cycle: no dispatch, a drop,
  // and a lock in that cycle only.
  task automatic lock_and_write(input int stage, input int channel, input int raise_count, input int write_count);
    send(stage, channel, raise_count);
    next_cycle();
    engine_free[1] = 1'b1;
    next_cycle();
    event_valid = 1'b1;
    event_stage = 3'(stage);
    event_channel = 3'(channel);
    event_count = 8'(write_count);
    #1;
    check(dispatch_valid == 2'b00, $sformatf("dispatch of stage %0d channel %0d against its write", stage, channel));
    check(lock == 40'd1 << (8 * stage + channel), $sformatf("lock %010h in the candidate cycle", lock));
    next_cycle();
    event_valid = 1'b0;
    #1;
    check(lock == 40'd0, $sformatf("lock %010h after the cancelled candidate", lock));
    check(drop_valid && drop_stage == 3'(stage) && drop_channel == 3'(channel), "drop of the cancelled candidate");
    wait_cycles(4);
    check(dispatches.size() == 0, "dispatch after the cancelled candidate");
    drops.delete();
    engine_free[1] = 1'b0;
    next_cycle();
  endtask

endmodule
