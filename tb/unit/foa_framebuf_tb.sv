// Unit testbench of the frame buffers
`timescale 1ns/1ps

module foa_framebuf_tb;

  localparam int ENGINES = 2;
  localparam int STAGES = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [7:0]               cfg_chan_en = '0;
  logic [15:0]              period = '0;
  logic                     write_valid = 1'b0;
  logic                     write_ready;
  logic [2:0]               write_stage = '0;
  logic [2:0]               write_channel = '0;
  logic [23:0]              write_sample = '0;
  logic                     align_valid = 1'b0;
  logic [2:0]               align_channel = '0;
  logic [15:0]              align_period = '0;
  logic                     event_valid;
  logic [2:0]               event_stage;
  logic [2:0]               event_channel;
  logic [7:0]               event_count;
  logic [39:0]              lock = '0;
  logic [7:0]               clearing;
  logic [ENGINES-1:0]       load_req = '0;
  logic [ENGINES-1:0][2:0]  load_stage = '0;
  logic [ENGINES-1:0][9:0]  load_addr = '0;
  logic [ENGINES-1:0]       load_rvalid;
  logic [ENGINES-1:0][63:0] load_rdata;

  foa_framebuf #(
    .ENGINES (ENGINES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cfg_chan_en   (cfg_chan_en),
    .period        (period),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_stage   (write_stage),
    .write_channel (write_channel),
    .write_sample  (write_sample),
    .align_valid   (align_valid),
    .align_channel (align_channel),
    .align_period  (align_period),
    .event_valid   (event_valid),
    .event_stage   (event_stage),
    .event_channel (event_channel),
    .event_count   (event_count),
    .lock          (lock),
    .guard         (40'd0),
    .clearing      (clearing),
    .load_req      (load_req),
    .load_stage    (load_stage),
    .load_addr     (load_addr),
    .load_rvalid   (load_rvalid),
    .load_rdata    (load_rdata)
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

  // reference counts, loaded from the period that the decimator gives for a
  // channel's first sample, one step a write
  logic [7:0]  model_count [STAGES][8];

  typedef struct {
    int         due;
    logic [2:0] stage;
    logic [2:0] channel;
    logic [7:0] count;
  } event_t;

  typedef struct {
    int          due;
    logic [63:0] data;
  } read_t;

  event_t expected_events [$];
  read_t  expected_reads [ENGINES][$];
  int     fires = 0;
  int     last_fire = -1;
  int     last_event_count = -1;

  // monitor, sampling each cycle at its closing edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (align_valid) begin
        for (int s = 0; s < STAGES; s++) begin
          model_count[s][align_channel] = 8'(align_period >> (2 * s));
        end
      end

      if (write_valid && write_ready) begin
        model_count[write_stage][write_channel] = model_count[write_stage][write_channel] + 8'd1;
        expected_events.push_back('{cycle + 1, write_stage, write_channel, model_count[write_stage][write_channel]});
        fires++;
        last_fire = cycle;
      end

      if (event_valid) begin
        last_event_count = int'(event_count);
        if (expected_events.size() == 0) begin
          check(1'b0, "event without a write");
        end else begin
          check(expected_events[0].due == cycle, $sformatf("event in cycle %0d, due %0d", cycle, expected_events[0].due));
          check(event_stage == expected_events[0].stage && event_channel == expected_events[0].channel,
                $sformatf("event for stage %0d channel %0d, expected %0d %0d", event_stage, event_channel,
                          expected_events[0].stage, expected_events[0].channel));
          check(event_count == expected_events[0].count,
                $sformatf("event count %02h, expected %02h", event_count, expected_events[0].count));
          void'(expected_events.pop_front());
        end
      end

      for (int e = 0; e < ENGINES; e++) begin
        if (load_rvalid[e]) begin
          if (expected_reads[e].size() == 0) begin
            check(1'b0, $sformatf("engine %0d: read data without a request", e));
          end else begin
            check(expected_reads[e][0].due == cycle,
                  $sformatf("engine %0d: read data in cycle %0d, due %0d", e, cycle, expected_reads[e][0].due));
            check(load_rdata[e] == expected_reads[e][0].data,
                  $sformatf("engine %0d: read %016h, expected %016h", e, load_rdata[e], expected_reads[e][0].data));
            void'(expected_reads[e].pop_front());
          end
        end
      end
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

  // Holds one sample until the port takes it, and gives the number of cycles it waited.
  task automatic write(input int stage, input int channel, input logic [23:0] sample, output int waited);
    write_valid = 1'b1;
    write_stage = 3'(stage);
    write_channel = 3'(channel);
    write_sample = sample;
    waited = 0;
    #1;
    while (!write_ready) begin
      next_cycle();
      waited++;
      #1;
    end
    next_cycle();
    write_valid = 1'b0;
  endtask

  task automatic write_now(input int stage, input int channel, input logic [23:0] sample);
    int waited;
    write(stage, channel, sample, waited);
    check(waited == 0, $sformatf("write to stage %0d channel %0d waited %0d cycles", stage, channel, waited));
  endtask

  function automatic logic [9:0] word_of(input int channel, input int slot);
    return {3'(channel), 7'(slot >> 1)};
  endfunction

  function automatic logic [31:0] extend(input logic [23:0] sample);
    return {{8{sample[23]}}, sample};
  endfunction

  // Issues reads for the engines in this cycle and expects data four cycles later.
  task automatic read_pair(input bit read0, input int stage0, input logic [9:0] addr0, input logic [63:0] data0,
                           input bit read1, input int stage1, input logic [9:0] addr1, input logic [63:0] data1);
    load_req[0] = read0;
    load_stage[0] = 3'(stage0);
    load_addr[0] = addr0;
    load_req[1] = read1;
    load_stage[1] = 3'(stage1);
    load_addr[1] = addr1;
    if (read0) begin
      expected_reads[0].push_back('{cycle + 4, data0});
    end
    if (read1) begin
      expected_reads[1].push_back('{cycle + 4, data1});
    end
    next_cycle();
    load_req = '0;
  endtask

  task automatic read(input int engine, input int stage, input logic [9:0] addr, input logic [63:0] data);
    if (engine == 0) begin
      read_pair(1'b1, stage, addr, data, 1'b0, 0, '0, '0);
    end else begin
      read_pair(1'b0, 0, '0, '0, 1'b1, stage, addr, data);
    end
  endtask

  task automatic drain_reads();
    wait_cycles(6);
    for (int e = 0; e < ENGINES; e++) begin
      check(expected_reads[e].size() == 0, $sformatf("engine %0d: %0d reads never returned", e, expected_reads[e].size()));
      expected_reads[e].delete();
    end
  endtask

  // Gives, for each channel, the number of cycles its clearing bit stayed high after the rise.
  task automatic clear_lengths(input logic [7:0] channels, input int rise, output int length [8]);
    logic [7:0] open;
    open = channels;
    for (int c = 0; c < 8; c++) begin
      length[c] = 0;
    end
    while (open != 0 && cycle < rise + 5000) begin
      for (int c = 0; c < 8; c++) begin
        if (open[c] && !clearing[c]) begin
          length[c] = cycle - rise - 1;
          open[c] = 1'b0;
        end
      end
      next_cycle();
    end
  endtask

  // the decimator's count load for a channel's first sample
  task automatic align(input int channel, input logic [15:0] first_period);
    align_valid = 1'b1;
    align_channel = 3'(channel);
    align_period = first_period;
    next_cycle();
    align_valid = 1'b0;
  endtask

  int waited;
  int length [8];
  int rise_cycle;
  int fire_cycle;
  logic [63:0] word;

  initial begin
    for (int s = 0; s < STAGES; s++) begin
      for (int c = 0; c < 8; c++) begin
        model_count[s][c] = 8'd0;
      end
    end
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(2);

    // idle after reset
    check(clearing == 8'd0, "clearing after reset");
    check(event_valid == 1'b0, "event after reset");

    // enable ch0 and ch2 at P = 0x9999: the rise cycle holds writes, then
    // 128 clear cycles for each channel in turn
    $display("test: enable, counts and clears");
    period = 16'h9999;
    cfg_chan_en = 8'h05;
    rise_cycle = cycle;
    write_stage = 3'd0;
    write_channel = 3'd0;
    #1;
    check(write_ready == 1'b0, "write accepted in the rise cycle");
    check(clearing[0] == 1'b0, "clearing set in the rise cycle");
    next_cycle();
    check(clearing == 8'h05, $sformatf("clearing %02h the cycle after the rise", clearing));
    #1;
    check(write_ready == 1'b0, "write accepted while clearing");
    clear_lengths(8'h05, rise_cycle, length);
    check(length[0] == 128, $sformatf("ch0 clearing high for %0d cycles, expected 128", length[0]));
    check(length[2] == 256, $sformatf("ch2 clearing high for %0d cycles, expected 256", length[2]));

    // The counts come from the period of each channel's first sample, here
    // 0x1234, which the decimator gives before the write, and not from the
    // period of the enable. Every stage's first write then lands at slot
    // (0x1234 >> 2s) mod 256.
    period = 16'h1235;
    align(2, 16'h1234);
    align(0, 16'h1234);
    write_now(0, 2, 24'h000222);
    write_now(0, 0, 24'h800001);
    write_now(1, 0, 24'h7fffff);
    write_now(2, 0, 24'hffffff);
    write_now(3, 0, 24'h123456);
    write_now(4, 0, 24'habcdef);
    write_now(0, 0, 24'h000042);
    next_cycle();
    check(last_event_count == 'h36, $sformatf("last stage 0 event count %02h, expected 36", last_event_count));
    check(model_count[0][0] == 8'h36 && model_count[1][0] == 8'h8e && model_count[2][0] == 8'h24 &&
          model_count[3][0] == 8'h49 && model_count[4][0] == 8'h13, "reference counts after the first writes");

    // lanes: even slot in bits 31:0, odd slot in bits 63:32, sign extended
    $display("test: lanes and read latency");
    read(0, 0, word_of(0, 'h34), {extend(24'h000042), extend(24'h800001)});
    read(0, 1, word_of(0, 'h8d), {extend(24'h7fffff), 32'd0});
    read(0, 2, word_of(0, 'h23), {extend(24'hffffff), 32'd0});
    read(0, 3, word_of(0, 'h48), {32'd0, extend(24'h123456)});
    read(0, 4, word_of(0, 'h12), {32'd0, extend(24'habcdef)});
    drain_reads();

    // back-to-back reads, both engines in the same cycles on different SRAMs
    read_pair(1'b1, 0, word_of(0, 'h34), {extend(24'h000042), extend(24'h800001)},
              1'b1, 1, word_of(0, 'h8d), {extend(24'h7fffff), 32'd0});
    read_pair(1'b1, 0, word_of(0, 'h32), 64'd0,
              1'b1, 2, word_of(0, 'h23), {extend(24'hffffff), 32'd0});
    read_pair(1'b1, 0, word_of(0, 'h34), {extend(24'h000042), extend(24'h800001)},
              1'b1, 4, word_of(0, 'h12), {32'd0, extend(24'habcdef)});
    read_pair(1'b0, 0, '0, '0,
              1'b1, 3, word_of(0, 'h48), {32'd0, extend(24'h123456)});
    drain_reads();

    // write_ready follows the lock, the port and the channel
    $display("test: write_ready, locks and held writes");
    write_valid = 1'b0;
    write_stage = 3'd2;
    write_channel = 3'd0;
    lock = 40'd1 << (8 * 2 + 0);
    #1;
    check(write_ready == 1'b0, "write_ready with its lock bit set");
    lock = 40'd1 << (8 * 2 + 1);
    #1;
    check(write_ready == 1'b1, "write_ready low for another channel's lock");
    lock = 40'd1 << (8 * 1 + 0);
    #1;
    check(write_ready == 1'b1, "write_ready low for another stage's lock");
    lock = '0;
    load_req[1] = 1'b1;
    load_stage[1] = 3'd2;
    load_addr[1] = word_of(5, 0);
    #1;
    check(write_ready == 1'b0, "write_ready while a load reads the same SRAM");
    load_stage[1] = 3'd3;
    #1;
    check(write_ready == 1'b1, "write_ready low while a load reads another SRAM");
    load_req[1] = 1'b0;
    write_stage = 3'd5;
    #1;
    check(write_ready == 1'b0, "write_ready for stage 5");
    next_cycle();
    drain_reads();

    // a locked write waits, then lands with its event a cycle later
    lock = 40'd1 << (8 * 2 + 0);
    write_valid = 1'b1;
    write_stage = 3'd2;
    write_channel = 3'd0;
    write_sample = 24'h00beef;
    fire_cycle = fires;
    wait_cycles(5);
    check(fires == fire_cycle, "write taken while locked");
    lock = '0;
    #1;
    check(write_ready == 1'b1, "write_ready after the lock fell");
    next_cycle();
    write_valid = 1'b0;
    check(fires == fire_cycle + 1 && last_fire == cycle - 1, "held write not taken in the cycle the lock fell");
    next_cycle();
    check(last_event_count == 'h25, $sformatf("held write event count %02h, expected 25", last_event_count));
    read(0, 2, word_of(0, 'h24), {32'd0, extend(24'h00beef)});
    drain_reads();

    // valid held across writes: two samples, the second held by a load read
    fire_cycle = fires;
    write_valid = 1'b1;
    write_stage = 3'd1;
    write_channel = 3'd0;
    write_sample = 24'h000011;
    next_cycle();
    write_sample = 24'h000022;
    load_req[0] = 1'b1;
    load_stage[0] = 3'd1;
    load_addr[0] = word_of(0, 'h8e);
    expected_reads[0].push_back('{cycle + 4, {32'd0, extend(24'h000011)}});
    next_cycle();
    load_addr[0] = word_of(0, 'h8c);
    expected_reads[0].push_back('{cycle + 4, {extend(24'h7fffff), 32'd0}});
    next_cycle();
    load_req[0] = 1'b0;
    next_cycle();
    write_valid = 1'b0;
    wait_cycles(3);
    check(fires == fire_cycle + 2, $sformatf("%0d writes taken with valid held, expected 2", fires - fire_cycle));
    read(1, 1, word_of(0, 'h8e), {extend(24'h000022), extend(24'h000011)});
    drain_reads();

    // re-enable ch0 with ch1: the second queues, loads delay the stage 0 clear,
    // and a sample write to another channel goes ahead of the clear
    $display("test: queued clears, loads and writes during a clear");
    for (int i = 0; i < 256; i++) begin
      write_now(3, 0, 24'(i + 1));
    end
    for (int i = 0; i < 256; i++) begin
      write_now(0, 0, 24'(-i - 1));
    end
    cfg_chan_en = 8'h04;
    wait_cycles(2);
    period = 16'h0100;
    cfg_chan_en = 8'h07;
    rise_cycle = cycle;
    next_cycle();
    period = 16'h7777;
    check(clearing == 8'h03, $sformatf("clearing %02h after enabling ch0 and ch1 again", clearing));
    wait_cycles(19);
    for (int i = 0; i < 10; i++) begin
      read(0, 0, word_of(0, 2 * i), 64'd0);
    end
    write_now(3, 2, 24'h000555);
    clear_lengths(8'h03, rise_cycle, length);
    check(length[0] == 138, $sformatf("ch0 clearing high for %0d cycles, expected 138", length[0]));
    check(length[1] == 266, $sformatf("ch1 clearing high for %0d cycles, expected 266", length[1]));
    drain_reads();

    // cleared words read 0, and the new counts come from the first sample's
    // period, 0x0100
    for (int k = 0; k < 128; k++) begin
      read_pair(1'b1, 0, word_of(0, 2 * k), 64'd0, 1'b1, 3, word_of(0, 2 * k), 64'd0);
    end
    read(1, 2, word_of(0, 'h23), 64'd0);
    read(0, 3, word_of(2, 'h48), {32'd0, extend(24'h000555)});
    drain_reads();
    align(0, 16'h0100);
    write_now(0, 0, 24'h000001);
    write_now(1, 0, 24'h000002);
    write_now(2, 0, 24'h000003);
    write_now(3, 0, 24'h000004);
    write_now(4, 0, 24'h000005);
    next_cycle();
    check(model_count[0][0] == 8'h01 && model_count[1][0] == 8'h41 && model_count[2][0] == 8'h11 &&
          model_count[3][0] == 8'h05 && model_count[4][0] == 8'h02, "counts after a first sample of P = 0100");
    read(0, 1, word_of(0, 'h40), {32'd0, extend(24'h000002)});
    read(0, 4, word_of(0, 'h01), {extend(24'h000005), 32'd0});
    drain_reads();

    // a channel enabled during another's pass waits for the pass to end
    $display("test: enable during a clear pass");
    cfg_chan_en = 8'h27;
    rise_cycle = cycle;
    wait_cycles(40);
    cfg_chan_en = 8'h37;
    clear_lengths(8'h20, rise_cycle, length);
    check(length[5] == 128, $sformatf("ch5 clearing high for %0d cycles, expected 128", length[5]));
    clear_lengths(8'h10, rise_cycle + 40, length);
    check(length[4] == 216, $sformatf("ch4 clearing high for %0d cycles, expected 216", length[4]));

    // a write held by its lock keeps the clear of its SRAM waiting
    $display("test: held write during a clear");
    cfg_chan_en = 8'h77;
    rise_cycle = cycle;
    next_cycle();
    lock = 40'd1 << (8 * 0 + 0);
    write_valid = 1'b1;
    write_stage = 3'd0;
    write_channel = 3'd0;
    write_sample = 24'h000777;
    wait_cycles(20);
    lock = '0;
    next_cycle();
    write_valid = 1'b0;
    clear_lengths(8'h40, rise_cycle, length);
    check(length[6] == 149, $sformatf("ch6 clearing high for %0d cycles, expected 149", length[6]));

    // the count wraps from 255 to 0
    $display("test: count wrap");
    period = 16'h00fe;
    cfg_chan_en = 8'h7f;
    next_cycle();
    align(3, 16'h00fe);
    write(0, 3, 24'h0000aa, waited);
    check(waited == 127, $sformatf("first write of ch3 waited %0d cycles, expected 127", waited));
    write_now(0, 3, 24'h0000bb);
    write_now(0, 3, 24'h0000cc);
    next_cycle();
    check(last_event_count == 'h01, $sformatf("count after wrap %02h, expected 01", last_event_count));
    read(0, 0, word_of(3, 'hfe), {extend(24'h0000bb), extend(24'h0000aa)});
    read(1, 0, word_of(3, 'h00), {32'd0, extend(24'h0000cc)});
    drain_reads();

    // results
    check(expected_events.size() == 0, $sformatf("%0d events never came", expected_events.size()));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
