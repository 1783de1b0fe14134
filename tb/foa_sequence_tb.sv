`timescale 1ns/1ps
// Muroran-FOA sequence testbench: enables, disables and stalls at chosen moments, one run per +test=NAME
module foa_sequence_tb;

  // engines of the block, 2 unless a run defines another count
`ifdef SEQUENCE_ENGINES
  localparam int ENGINES = `SEQUENCE_ENGINES;
`else
  localparam int ENGINES = 2;
`endif

  localparam int CASE_WORDS = 1 << 17;
  localparam int PARAM_BASE = 8;
  localparam int CONFIG_BASE = 'h20;
  localparam int CONFIG_WORDS = 8;
  localparam int BLOCK_BASE = 'h120;
  localparam int BLOCK_WORDS = 4;
  localparam int SET_BASE = 'h200;
  localparam int SET_WORDS = 48;
  localparam logic [63:0] MAGIC = 64'h464F4142454E4348;
  localparam longint NO_ENTRY = 'hFFFF;
  // a first sample that may come in any period
  localparam longint ANY_PERIOD = 'hFFFF;
  // The checker takes channel set 255 as records that it lets pass unchecked.
  localparam int IGNORED_SET = 254;

  // case parameters
  localparam int STALL_START = 5;
  localparam int STALL_LENGTH = 6;
  localparam int EXPECTED_DROPS = 19;
  localparam int FIRST_SAMPLES = 20;
  localparam int EPISODES = 21;
  localparam int EPISODE_COUNT = 22;
  localparam int CADENCE = 23;
  localparam int CHAIN_WRITES = 7;
  localparam int CHAIN_WRITE_COUNT = 8;
  localparam int SLOW_FROM = 9;
  localparam int SLOW_TO = 10;
  localparam int SLOW_EVERY = 11;
  localparam int DROP_BY = 12;
  localparam int RUN_END_BY = 13;
  localparam int RUN_FROM = 14;
  localparam int HOLD_ENDS = 15;

  localparam real REG_PERIOD_NS = 20.833;
  localparam real RESET_NS = 100.0;
  // The period counter starts a few cycles after the bench's count, so a first
  // sample this near a period boundary has no certain period.
  localparam int EDGE_MARGIN = 20;
  localparam int RECORD_WAIT = 60000;
  localparam longint NO_DEADLINE = 64'h7FFF_FFFF_FFFF_FFFF;

  // STATUS reads after each CHAN_EN write. A write reaches the main domain
  // within two handshakes (480 ns) and a read shows a snapshot at most 1 us
  // old, so a read that starts 2 us after an enable sees its clear if the
  // clear is still waiting or running.
  localparam real CLEAR_WATCH_NS = 3000.0;
  localparam real CLEAR_SETTLE_NS = 2000.0;
  localparam real READ_NS = 200.0;
  localparam int READ_GAP = 8;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CHAN_EN = 8'h04;
  localparam logic [7:0] STAGE_CFG = 8'h10;
  localparam logic [7:0] STATUS = 8'h24;
  localparam logic [7:0] DROPS = 8'h28;
  localparam logic [7:0] FRAMES = 8'h40;

  // run settings, case file and clocks
  string test_name;
  string case_folder;
  int period;
  real clk_period_ns;
  logic [63:0] case_words [CASE_WORDS];
  logic clk = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases/bench/";
    end
    if (!$value$plusargs("period=%d", period)) begin
      period = 2160;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 9.042;
    end
    $readmemh({case_folder, test_name, ".hex"}, case_words);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  function automatic longint param(input int index);
    return longint'(case_words[PARAM_BASE + index]);
  endfunction

  // design
  logic        rst_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        smp_valid;
  logic        smp_ready;
  logic [26:0] smp_data;
  logic        res_valid;
  logic        res_ready;
  logic        res_last;
  logic [63:0] res_data;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [7:0]  scan_out;

  // The engine count is given only when a run sets it, because the mutant
  // builds of sign-off take the design without its parameter.
`ifdef SEQUENCE_ENGINES
  foa #(
    .ENGINES (ENGINES)
  ) dut (
`else
  foa dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_data  (smp_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_last  (res_last),
    .res_data  (res_data),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // sample source and record checker of the top-level testbench
  logic         source_start = 1'b0;
  logic [31:0]  source_first = '0;
  logic [31:0]  source_count = '0;
  logic         source_busy;
  logic         checker_armed = 1'b0;
  logic         checker_finish = 1'b0;
  logic         stall;
  logic [63:0]  channel_sets = '0;
  logic [7:0]   restart = '0;
  logic [7:0]   checker_done;
  logic [31:0]  checker_errors;
  logic [31:0]  checker_records;

  foa_tb_source #(
    .CASE_WORDS (CASE_WORDS)
  ) u_source (
    .clk           (clk),
    .start         (source_start),
    .abort         (1'b0),
    .first         (source_first),
    .count         (source_count),
    .lateness_from (32'd0),
    .busy          (source_busy),
    .accepted      (),
    .max_lateness  (),
    .stall_cycles  (),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data)
  );

  foa_tb_checker #(
    .CASE_WORDS (CASE_WORDS)
  ) u_checker (
    .clk               (clk),
    .armed             (checker_armed),
    .flush             (1'b0),
    .forbid            (1'b0),
    .ready_random      (1'b0),
    .stall             (stall),
    .channel_sets      (channel_sets),
    .restart           (restart),
    .measure           (1'b0),
    .finish            (checker_finish),
    .res_valid         (res_valid),
    .res_last          (res_last),
    .res_data          (res_data),
    .res_ready         (res_ready),
    .done              (checker_done),
    .errors            (checker_errors),
    .records           (checker_records),
    .matched_by_stage  (),
    .missing_by_stage  (),
    .reported_by_stage ()
  );

  // errors
  int errors = 0;
  bit finishing = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL: %s (at %0t)", message, $realtime);
    end
  endfunction

  // time
  longint cycle = 0;
  longint release_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic longint since_release();
    return cycle - release_cycle;
  endfunction

  function automatic longint slot(input longint number, input longint offset);
    return number * period + offset;
  endfunction

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(input longint target);
    while (since_release() < target) begin
      @(posedge clk);
    end
  endtask

  function automatic longint ns_cycles(input real ns);
    return longint'(ns / clk_period_ns);
  endfunction

  // register port host, with reg_req low for one cycle between accesses
  logic [7:0] shadow_chan_en = '0;
  logic [7:0] awaiting = '0;
  logic [7:0] clear_allowed = '0;
  longint enabled_at [8] = '{default: 0};

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    @(negedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do begin
      @(negedge clk_reg);
    end while (!reg_ack);
    result = reg_rdata;
    reg_req <= 1'b0;
    reg_we <= 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
    if (address == CHAN_EN) begin
      for (int c = 0; c < 8; c++) begin
        if (data[c] && !shadow_chan_en[c]) begin
          clear_allowed[c] = 1'b1;
          enabled_at[c] = cycle;
        end
      end
      awaiting = (awaiting | (data[7:0] & ~shadow_chan_en)) & data[7:0];
      shadow_chan_en = data[7:0];
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  // Clears seen in STATUS. Only a write that enables a channel starts its
  // clear, so a channel's bit may read 1 from its enable until a read that
  // starts CLEAR_SETTLE_NS later shows it 0. The reads end before the
  // deadline, so that the next write keeps its cycle.
  int status_reads = 0;

  task automatic watch_clears(input longint deadline);
    logic [31:0] value;
    longint issued;
    longint watch_end;
    int reads;
    watch_end = since_release() + ns_cycles(CLEAR_WATCH_NS);
    if (deadline < watch_end) begin
      watch_end = deadline;
    end
    reads = 0;
    while (since_release() + ns_cycles(READ_NS) <= watch_end) begin
      // the gap only goes before another read, so that a close deadline keeps its cycle
      if (reads > 0) begin
        repeat (READ_GAP) @(negedge clk_reg);
        if (since_release() + ns_cycles(READ_NS) > watch_end) begin
          break;
        end
      end
      issued = cycle;
      reg_read(STATUS, value);
      reads++;
      for (int c = 0; c < 8; c++) begin
        if (value[c] && !clear_allowed[c]) begin
          fail($sformatf("STATUS reads %03h with CHAN_EN at %02h, a clear of channel %0d that no enable started",
                         value[8:0], shadow_chan_en, c));
        end else if (!value[c] && issued - enabled_at[c] >= ns_cycles(CLEAR_SETTLE_NS)) begin
          clear_allowed[c] = 1'b0;
        end
      end
    end
    if (reads == 0) begin
      fail($sformatf("no time to read STATUS before cycle %0d", deadline));
    end
    status_reads += reads;
  endtask

  // First sample of each enable against the period that the case expects. The
  // case's table holds {period, channel} in the order of the enables, and ends
  // at channel 8'hFF.
  int enables_seen [8] = '{default: 0};
  int first_samples = 0;
  logic held = 1'b0;

  function automatic longint expected_period(input int channel, input int enable);
    logic [63:0] entry;
    int seen;
    seen = 0;
    for (int index = 0; index < 64; index++) begin
      entry = case_words[param(FIRST_SAMPLES) + index];
      if (entry[7:0] == 8'hFF) begin
        break;
      end
      if (int'(entry[7:0]) == channel) begin
        if (seen == enable) begin
          return longint'(entry[23:8]);
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int table_length();
    for (int index = 0; index < 64; index++) begin
      if (case_words[param(FIRST_SAMPLES) + index][7:0] == 8'hFF) begin
        return index;
      end
    end
    return 64;
  endfunction

  function automatic void check_first_sample(input int channel);
    longint number;
    longint offset;
    longint expected;
    number = since_release() / period;
    offset = since_release() % period;
    expected = expected_period(channel, enables_seen[channel]);
    awaiting[channel] = 1'b0;
    enables_seen[channel]++;
    first_samples++;
    if (expected < 0) begin
      fail($sformatf("channel %0d: the case names no first sample for its enable number %0d", channel,
                     enables_seen[channel]));
    end else if (expected == ANY_PERIOD) begin
      return;
    end else if (offset < EDGE_MARGIN || offset > period - EDGE_MARGIN) begin
      fail($sformatf("channel %0d: first sample presented %0d cycles into period %0d, too near its edge",
                     channel, offset, number));
    end else if (number != expected) begin
      fail($sformatf("channel %0d: first sample presented in period %0d, the case expects %0d",
                     channel, number, expected));
    end
  endfunction

  longint samples_taken = 0;
  longint block_started = 0;
  longint late_from = NO_DEADLINE;
  longint late_to = NO_DEADLINE;
  longint latest = 0;

  // Lateness is measured only in runs that play block 0 alone, from the sample's
  // due time in it.
  always @(posedge clk) begin
    longint lateness;
    if (smp_valid && !held && awaiting[smp_data[26:24]]) begin
      check_first_sample(int'(smp_data[26:24]));
    end
    held <= smp_valid && !smp_ready;
    if (smp_valid && smp_ready) begin
      if (since_release() >= late_from && since_release() < late_to) begin
        lateness = cycle - block_started - longint'(case_words[case_words[BLOCK_BASE][31:0] + samples_taken][63:32]);
        if (lateness > latest) begin
          latest = lateness;
        end
      end
      samples_taken++;
    end
  end

  // busy runs of the port, stretches in which smp_valid is never low for two cycles
  longint run_from = 0;
  int run_idle = 2;

  always @(posedge clk) begin
    if (smp_valid) begin
      if (run_idle == 2) begin
        run_from <= since_release();
      end
      run_idle <= 0;
    end else if (run_idle < 2) begin
      run_idle <= run_idle + 1;
      if (run_idle == 1 && since_release() - run_from > longint'(period)) begin
        $display("bench: busy run from cycle %0d of period %0d to cycle %0d of period %0d", run_from % period,
                 run_from / period, since_release() % period, since_release() / period);
      end
    end
  end

  // frames and drops that the records carried, records of each channel, and the header now on res_data
  longint carried [5] = '{default: 0};
  longint reported [5] = '{default: 0};
  longint channel_records [8] = '{default: 0};
  int word_index = 0;

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      if (word_index == 0 && res_data[6:4] < 3'd5) begin
        carried[res_data[6:4]] += longint'(res_data[39:24]);
        reported[res_data[6:4]] += longint'(res_data[55:40]);
        channel_records[res_data[2:0]]++;
      end
      word_index <= res_last ? 0 : word_index + 1;
    end
  end

  // waits while the block plays and then at most RECORD_WAIT cycles
  task automatic await_header(input logic [2:0] channel, input logic [2:0] stage, input logic [15:0] number);
    longint waited;
    waited = 0;
    while (!(res_valid && word_index == 0 && res_data[2:0] == channel && res_data[6:4] == stage
             && res_data[23:8] == number) && waited < RECORD_WAIT) begin
      @(posedge clk);
      if (!source_busy) begin
        waited++;
      end
    end
    if (waited >= RECORD_WAIT) begin
      fail($sformatf("no header of ch %0d stage %0d record %0d came", channel, stage, number));
    end
  endtask

  // result stall window, and a slow window with ready in one cycle of slow_every, in cycles of the bench's count
  longint stall_from = 0;
  longint stall_to = 0;
  longint slow_from = 0;
  longint slow_to = 0;
  longint slow_every = 1;

  always @(posedge clk) begin
    stall <= (cycle >= stall_from && cycle < stall_to)
          || (cycle >= slow_from && cycle < slow_to && cycle % slow_every != 0);
  end

  // configurations, blocks and checker bindings
  function automatic longint block_due(input int index);
    return slot(longint'(case_words[BLOCK_BASE + index * BLOCK_WORDS + 2]),
                longint'(case_words[BLOCK_BASE + index * BLOCK_WORDS + 3]));
  endfunction

  function automatic logic [7:0] set_mask(input int set);
    return case_words[SET_BASE + set * SET_WORDS + 1][7:0];
  endfunction

  function automatic longint config_due(input int index);
    int entry;
    entry = CONFIG_BASE + index * CONFIG_WORDS;
    return slot(longint'(case_words[entry + 6]), longint'(case_words[entry + 7]));
  endfunction

  function automatic longint next_config_due(input int index);
    return index + 1 < int'(case_words[1]) ? config_due(index + 1) : NO_DEADLINE;
  endfunction

  // channels that every configuration after index keeps enabled
  function automatic logic [7:0] kept_after(input int index);
    logic [7:0] kept;
    kept = 8'hFF;
    for (int later = index + 1; later < int'(case_words[1]); later++) begin
      kept &= case_words[CONFIG_BASE + later * CONFIG_WORDS][7:0];
    end
    return kept;
  endfunction

  // The cases keep the stage settings of their first configuration, which
  // power_up writes, so a configuration here is its CHAN_EN write alone.
  task automatic apply_config(input int index);
    longint due;
    due = config_due(index);
    if (since_release() > due) begin
      fail($sformatf("configuration %0d is due at cycle %0d, the run is at %0d", index, due, since_release()));
    end
    wait_until(due);
    reg_write(CHAN_EN, case_words[CONFIG_BASE + index * CONFIG_WORDS][31:0]);
  endtask

  task automatic bind_channels(input logic [7:0] mask, input int set);
    @(negedge clk);
    for (int c = 0; c < 8; c++) begin
      if (mask[c]) begin
        channel_sets[8 * c +: 8] = 8'(set + 1);
      end
    end
    restart = mask;
    @(negedge clk);
    restart = '0;
  endtask

  task automatic start_block(input int index);
    int entry;
    entry = BLOCK_BASE + index * BLOCK_WORDS;
    if (since_release() > block_due(index) + 10) begin
      fail($sformatf("block %0d is due at cycle %0d, the run is at %0d", index, block_due(index), since_release()));
    end
    wait_until(block_due(index));
    @(negedge clk);
    source_first = case_words[entry][31:0];
    source_count = case_words[entry + 1][31:0];
    source_start = 1'b1;
    block_started = cycle;
    @(negedge clk);
    source_start = 1'b0;
  endtask

  task automatic finish_block();
    @(posedge clk);
    while (source_busy) begin
      @(posedge clk);
    end
  endtask

  task automatic await_records(input logic [7:0] mask);
    longint waited;
    waited = 0;
    while ((checker_done & mask) != mask && waited < RECORD_WAIT) begin
      @(posedge clk);
      waited++;
    end
    if ((checker_done & mask) != mask) begin
      fail($sformatf("records still missing %0d cycles after the input ended", RECORD_WAIT));
    end
  endtask

  // runs

  // Block 0 plays while every configuration enables its channels at its own cycle.
  // Set 0 holds the records of all of them. A channel that a later configuration
  // disables again is bound only at its last enable, because the checker takes a
  // new binding as the end of the one before, and until then it must give no record.
  bit block_done = 1'b0;

  task automatic run_enables();
    fork
      begin
        start_block(0);
        if (param(STALL_LENGTH) > 0) begin
          stall_from = cycle + param(STALL_START);
          stall_to = stall_from + param(STALL_LENGTH);
        end
        finish_block();
        block_done = 1'b1;
      end
    join_none
    for (int index = 0; index < int'(case_words[1]); index++) begin
      logic [7:0] previous;
      previous = shadow_chan_en;
      apply_config(index);
      bind_channels(shadow_chan_en & ~previous & kept_after(index), 0);
      watch_clears(next_config_due(index));
    end
    wait (block_done);
    await_records(shadow_chan_en);
  endtask

  // first due cycle of an episode
  function automatic longint episode_due(input int episode);
    int entry;
    if (episode >= int'(param(EPISODE_COUNT))) begin
      return NO_DEADLINE;
    end
    entry = int'(param(EPISODES)) + 5 * episode;
    if (case_words[entry] != NO_ENTRY) begin
      return config_due(int'(case_words[entry]));
    end
    return block_due(episode) - 20;
  endfunction

  // Each episode plays one block against its own set. Its writes follow the
  // header of a chosen record, and the next episode's block starts at a period
  // of its own. An episode is five words: the configuration (or NO_ENTRY), the
  // record {channel, number} that sets off the writes (or NO_ENTRY), the delay
  // after its header in clk cycles, the gap between writes in clk_reg cycles,
  // and the CHAN_EN values {..., second, first, count} a byte each.
  task automatic run_episodes();
    int entry;
    logic [63:0] trigger;
    logic [63:0] writes;
    for (int episode = 0; episode < int'(param(EPISODE_COUNT)); episode++) begin
      entry = int'(param(EPISODES)) + 5 * episode;
      if (case_words[entry] != NO_ENTRY) begin
        apply_config(int'(case_words[entry]));
        watch_clears(block_due(episode) - 20);
      end
      wait_until(block_due(episode) - 20);
      bind_channels(set_mask(episode), episode);
      start_block(episode);
      trigger = case_words[entry + 1];
      if (trigger != NO_ENTRY) begin
        await_header(trigger[18:16], 3'd0, trigger[15:0]);
        wait_cycles(longint'(case_words[entry + 2]));
        writes = case_words[entry + 4];
        for (int w = 0; w < int'(writes[7:0]); w++) begin
          if (w > 0) begin
            repeat (case_words[entry + 3]) @(negedge clk_reg);
          end
          reg_write(CHAN_EN, 32'(writes[8 + 8 * w +: 8]));
        end
        $display("bench: episode %0d: CHAN_EN written %0d cycles into period %0d", episode,
                 since_release() % period, since_release() / period);
        watch_clears(episode_due(episode + 1));
      end
      finish_block();
    end
    await_records(set_mask(int'(param(EPISODE_COUNT)) - 1));
  endtask

  // Block 0 plays under a result stall, and the configurations after the first
  // disable and enable its channels again while frames wait behind the stall.
  // Set 0 holds every record formed before the last enable, so the channels
  // move to set 1, the records of block 1, only once set 0 is complete.
  task automatic run_held_reenables();
    fork
      begin
        start_block(0);
        stall_from = cycle + param(STALL_START);
        stall_to = stall_from + param(STALL_LENGTH);
        finish_block();
      end
    join_none
    apply_config(0);
    bind_channels(shadow_chan_en, 0);
    watch_clears(next_config_due(0));
    for (int index = 1; index < int'(case_words[1]); index++) begin
      apply_config(index);
      watch_clears(next_config_due(index));
    end
    await_records(set_mask(0));
    bind_channels(set_mask(1), 1);
    start_block(1);
    finish_block();
    await_records(set_mask(1));
  endtask

  // Block 0 plays while configuration 0 enables the channels of set 0, and a
  // chain of CHAN_EN writes from the case's table toggles the others, a word
  // {cycle, value} each. The channels that the chain leaves on start wherever
  // the backlog after it lets them, so their records pass unchecked.
  function automatic longint chain_due(input int index);
    return index < int'(param(CHAIN_WRITE_COUNT)) ? longint'(case_words[param(CHAIN_WRITES) + index][63:8])
                                                  : NO_DEADLINE;
  endfunction

  // longest stretch of smp_ready low after the release
  longint low_from = -1;
  longint held_from = 0;
  longint held_to = 0;

  always @(posedge clk) begin
    if (checker_armed && !smp_ready && low_from < 0) begin
      low_from <= since_release();
    end else if (smp_ready && low_from >= 0) begin
      low_from <= -1;
      if (since_release() - low_from > held_to - held_from) begin
        held_from <= low_from;
        held_to <= since_release();
      end
    end
  end

  // channels that the chain's last write enabled
  logic [7:0] chain_started = '0;

  task automatic play_chain();
    logic [7:0] previous;
    longint due;
    fork
      begin
        start_block(0);
        finish_block();
        block_done = 1'b1;
      end
    join_none
    apply_config(0);
    bind_channels(shadow_chan_en, 0);
    watch_clears(chain_due(0));
    for (int index = 0; index < int'(param(CHAIN_WRITE_COUNT)); index++) begin
      due = chain_due(index);
      if (since_release() > due) begin
        fail($sformatf("chain write %0d is due at cycle %0d, the run is at %0d", index, due, since_release()));
      end
      wait_until(due);
      previous = shadow_chan_en;
      reg_write(CHAN_EN, 32'(case_words[param(CHAIN_WRITES) + index][7:0]));
      if (index == int'(param(CHAIN_WRITE_COUNT)) - 1) begin
        chain_started = shadow_chan_en & ~previous;
        bind_channels(chain_started, IGNORED_SET);
      end
      watch_clears(chain_due(index + 1));
    end
  endtask

  task automatic run_chain();
    play_chain();
    wait (block_done);
    await_records(set_mask(0));
    $display("bench: smp_ready low from cycle %0d of period %0d to cycle %0d of period %0d", held_from % period,
             held_from / period, held_to % period, held_to / period);
  endtask

  // records stop for quiet cycles
  task automatic await_quiet(input longint quiet, input longint limit);
    longint last_count;
    longint last_change;
    longint waited;
    last_count = longint'(checker_records);
    last_change = cycle;
    waited = 0;
    while (cycle - last_change < quiet && waited < limit) begin
      @(posedge clk);
      waited++;
      if (longint'(checker_records) != last_count) begin
        last_count = longint'(checker_records);
        last_change = cycle;
      end
    end
    if (waited >= limit) begin
      fail($sformatf("records still coming %0d cycles after the input ended", limit));
    end
  endtask

  // every channel that the chain left on has given a record
  function automatic void check_started();
    for (int c = 0; c < 8; c++) begin
      if (chain_started[c] && channel_records[c] == 0) begin
        fail($sformatf("no record of channel %0d came by period %0d, so it has not started since the chain", c,
                       since_release() / period));
      end
    end
  endfunction

  // The chain of run_chain, and from the period in which its hold ends a
  // consumer that takes one result word in SLOW_EVERY cycles, too few for the
  // running channels. Frames may drop, so set 0 is tolerant. The case gives
  // the period in which the held run began, the period ends of its hold and
  // the deadlines of the bound on catch-up: DROPS0 nonzero by DROP_BY, the
  // held run over by RUN_END_BY, and every sample after that taken within a
  // period of its due time until the consumer speeds up at SLOW_TO. Where the
  // run goes on, the source would never finish, so the bench ends the run at
  // RUN_END_BY.
  task automatic run_overload();
    logic [31:0] value;
    longint read_at;
    longint start;
    longint hold;
    start = param(RUN_FROM);
    hold = param(HOLD_ENDS);
    slow_from = release_cycle + param(SLOW_FROM);
    slow_to = release_cycle + param(SLOW_TO);
    slow_every = param(SLOW_EVERY);
    play_chain();

    // first drop
    value = 0;
    read_at = 0;
    while (value == 0 && since_release() < param(DROP_BY)) begin
      read_at = since_release();
      reg_read(DROPS, value);
      if (value == 0) begin
        wait_cycles(period / 8);
      end
    end
    if (value == 0) begin
      fail($sformatf("DROPS0 still reads 0 at cycle %0d of period %0d, the run from period %0d with a hold of %0d period ends is overload after %0d",
                     read_at % period, read_at / period, start, hold, 4 * hold + 4));
    end else begin
      $display("bench: DROPS0 reads %0d at cycle %0d of period %0d", value, read_at % period, read_at / period);
    end

    // end of the held run, and the input's pace after it
    late_from = param(RUN_END_BY);
    late_to = param(SLOW_TO);
    wait_until(param(RUN_END_BY));
    if (run_idle != 2 && since_release() - run_from > longint'(period)) begin
      fail($sformatf("the busy run from cycle %0d of period %0d still goes on at period %0d, %0d samples behind",
                     run_from % period, run_from / period, since_release() / period,
                     case_sample_count(since_release()) - samples_taken));
    end
    if (errors > 0) begin
      check_started();
      $display("bench: run %s ends at period %0d, where the source can no longer catch up", test_name,
               since_release() / period);
      finish_run();
    end
    wait_until(param(SLOW_TO));
    if (latest >= longint'(period)) begin
      fail($sformatf("a sample taken %0d cycles after it was due between periods %0d and %0d", latest,
                     param(RUN_END_BY) / period, param(SLOW_TO) / period));
    end
    $display("bench: samples taken at most %0d cycles late from period %0d to %0d", latest,
             param(RUN_END_BY) / period, param(SLOW_TO) / period);
    wait (block_done);
    await_quiet(6000, RECORD_WAIT);
    check_started();
  endtask

  // power-up, checks after the run and the verdict
  task automatic power_up();
    logic [31:0] value;
    #1;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    #(2 * RESET_NS);
    rst_reg_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    release_cycle = cycle;
    checker_armed = 1'b1;
    reg_read(ID, value);
    if (value[31:16] !== 16'h464F || value[7:0] < case_words[5][7:0]) begin
      fail($sformatf("ID reads %08h, the case is made for %0d engines or more", value, case_words[5]));
    end
    if (case_words[5] != 64'(ENGINES) || value[7:0] != 8'(ENGINES)) begin
      fail($sformatf("ID reads %08h and the case is made for %0d engines, the bench builds the block with %0d",
                     value, case_words[5], ENGINES));
    end
    for (int s = 0; s < 5; s++) begin
      reg_write(STAGE_CFG + 8'(4 * s), case_words[CONFIG_BASE + 1 + s][31:0]);
    end
    watch_clears(config_due(0));
  endtask

  // frames of a stage that set 0 expects, partial averages included
  function automatic longint set_frames(input int stage);
    longint total;
    total = 0;
    for (int c = 0; c < 8; c++) begin
      total += longint'(case_words[SET_BASE + 8 + 5 * c + stage][63:48]);
    end
    return total;
  endfunction

  // Drops only where the case expects them in stage 0, and FRAMES counts
  // exactly the frames that the records carried. Where set 0 has linear
  // averages, the frames of averages still open at the end are in no record,
  // so FRAMES is held to the frames that the set expects instead.
  task automatic check_counters();
    logic [31:0] value;
    longint dropped;
    longint expected;
    bit averaged;
    wait_cycles(3000);
    dropped = 0;
    averaged = case_words[SET_BASE + 3] != 0;
    for (int s = 0; s < 5; s++) begin
      reg_read(DROPS + 8'(4 * s), value);
      dropped += longint'(value);
      expected = s == 0 ? param(EXPECTED_DROPS) : 0;
      if (longint'(value) != expected) begin
        fail($sformatf("DROPS%0d reads %0d, the run expects %0d", s, value, expected));
      end
      reg_read(FRAMES + 8'(4 * s), value);
      if (averaged && longint'(value) != set_frames(s)) begin
        fail($sformatf("FRAMES%0d reads %0d, the case expects %0d frames of stage %0d", s, value, set_frames(s), s));
      end else if (!averaged && longint'(value) != carried[s]) begin
        fail($sformatf("FRAMES%0d reads %0d, the records carried %0d frames of stage %0d", s, value, carried[s], s));
      end
    end
    $display("FIGURE dropped_frames %0d", dropped);
  endtask

  // samples of block 0 due by a cycle after the release
  function automatic longint case_sample_count(input longint at);
    longint address;
    longint count;
    address = longint'(case_words[BLOCK_BASE][31:0]);
    count = 0;
    while (count < longint'(case_words[BLOCK_BASE + 1][31:0])
           && block_started - release_cycle + longint'(case_words[address + count][63:32]) <= at) begin
      count++;
    end
    return count;
  endfunction

  // With drops allowed, FRAMES counts the frames that the records carried, and
  // DROPS at least the drops that they reported, as a drop after a (channel,
  // stage)'s last record is in no header.
  task automatic check_overload_counters();
    logic [31:0] value;
    longint dropped;
    wait_cycles(3000);
    dropped = 0;
    for (int s = 0; s < 5; s++) begin
      reg_read(DROPS + 8'(4 * s), value);
      dropped += longint'(value);
      if (longint'(value) < reported[s]) begin
        fail($sformatf("DROPS%0d reads %0d, the records reported %0d drops", s, value, reported[s]));
      end
      if (s == 0 && value == 0) begin
        fail("DROPS0 reads 0 after the overload");
      end
      reg_read(FRAMES + 8'(4 * s), value);
      if (longint'(value) != carried[s]) begin
        fail($sformatf("FRAMES%0d reads %0d, the records carried %0d frames of stage %0d", s, value, carried[s], s));
      end
    end
    $display("FIGURE dropped_frames %0d", dropped);
  endtask

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    @(negedge clk);
    checker_finish = 1'b1;
    @(negedge clk);
    checker_finish = 1'b0;
    @(negedge clk);
    for (int c = 0; c < 8; c++) begin
      if (awaiting[c]) begin
        fail($sformatf("channel %0d was enabled, but no sample of it came", c));
      end
    end
    if (first_samples != table_length()) begin
      fail($sformatf("%0d first samples came, the case names %0d", first_samples, table_length()));
    end
    errors += int'(checker_errors);
    $display("bench: run %s: %0d records checked, %0d samples taken, %0d first samples, %0d STATUS reads, %0d errors, %0d us simulated",
             test_name, checker_records, samples_taken, first_samples, status_reads, errors,
             longint'($realtime) / 1000);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    @(posedge clk);
    if (case_words[0] !== MAGIC) begin
      fail($sformatf("no case file %s%s.hex", case_folder, test_name));
      finish_run();
    end
    // the source and checker read their case folder of their own
    for (int index = 0; index < SET_BASE; index++) begin
      if (u_source.case_words[index] !== case_words[index] || u_checker.case_words[index] !== case_words[index]) begin
        fail($sformatf("the source or checker read another case file than %s%s.hex", case_folder, test_name));
        finish_run();
      end
    end
    if (param(CADENCE) != period) begin
      fail($sformatf("the case is made for %0d cycles a sample period, the run has +period=%0d",
                     param(CADENCE), period));
      finish_run();
    end
    fork
      begin
        repeat (case_words[4]) @(posedge clk);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, case_words[4]));
        finish_run();
      end
    join_none
    power_up();
    case (test_name)
      "enable_phase_spread", "enable_phase_bunched", "enable_phase_directed", "enable_phase_clear_edge",
        "enable_phase_rated", "enable_phase_chain", "enable_phase_chain_rated", "stall_order": run_enables();
      "reenable_in_record", "disable_in_record": run_episodes();
      "reenable_while_held": run_held_reenables();
      "chain_hold", "chain_hold_one_engine", "chain_hold_long": run_chain();
      "chain_hold_overload": run_overload();
      default: fail($sformatf("no run called %s", test_name));
    endcase
    if (test_name == "chain_hold_overload") begin
      check_overload_counters();
    end else begin
      check_counters();
    end
    finish_run();
  end

endmodule
