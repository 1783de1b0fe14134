`timescale 1ns/1ps
// Muroran-FOA top-level testbench, one run per +test=NAME
module foa_tb;

  localparam int CASE_WORDS = 1 << 17;
  localparam int PARAM_BASE = 8;
  localparam int CONFIG_BASE = 'h20;
  localparam int CONFIG_WORDS = 8;
  localparam int BLOCK_BASE = 'h120;
  localparam int BLOCK_WORDS = 4;
  localparam longint ANY_PERIOD = 'hFFFF;
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] MAGIC = 64'h464F4142454E4348;

  localparam longint PERIOD = 2160;
  localparam real REG_PERIOD_NS = 20.833;
  localparam real RESET_NS = 100.0;    // shortest reset of either domain
  localparam int IGNORE_ALL = 255;

  localparam int MAIN_RESET = 1;
  localparam int REG_RESET = 2;
  localparam int BOTH_RESETS = 3;

  // register map
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CHAN_EN = 8'h04;
  localparam logic [7:0] IRQ_EN = 8'h08;
  localparam logic [7:0] IRQ_STATUS = 8'h0C;
  localparam logic [7:0] STAGE_CFG = 8'h10;
  localparam logic [7:0] STATUS = 8'h24;
  localparam logic [7:0] DROPS = 8'h28;
  localparam logic [7:0] FRAMES = 8'h40;
  localparam logic [7:0] ENGINE_CYCLES = 8'h58;
  localparam logic [7:0] ENGINE_FRAMES = 8'h5C;
  localparam logic [31:0] STAGE_RESET = 32'h0000_0006;

  // clocks
  real clk_period_ns;
  logic clk = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 9.042;
    end
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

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

  foa dut (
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

  // sample source
  logic        source_start = 1'b0;
  logic        source_abort = 1'b0;
  logic [31:0] source_first = '0;
  logic [31:0] source_count = '0;
  logic [31:0] source_lateness_from = '0;
  logic        source_busy;
  logic [31:0] source_accepted;
  logic [31:0] source_max_lateness;
  logic [31:0] source_stalls;

  foa_tb_source #(
    .CASE_WORDS (CASE_WORDS)
  ) u_source (
    .clk           (clk),
    .start         (source_start),
    .abort         (source_abort),
    .first         (source_first),
    .count         (source_count),
    .lateness_from (source_lateness_from),
    .busy          (source_busy),
    .accepted      (source_accepted),
    .max_lateness  (source_max_lateness),
    .stall_cycles  (source_stalls),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data)
  );

  // record checker
  logic         checker_armed = 1'b0;
  logic         checker_flush = 1'b0;
  logic         checker_forbid = 1'b0;
  logic         ready_random = 1'b0;
  logic         stall = 1'b0;
  logic [63:0]  channel_sets = '0;
  logic [7:0]   restart = '0;
  logic         checker_measure = 1'b0;
  logic         checker_finish = 1'b0;
  logic [7:0]   checker_done;
  logic [31:0]  checker_errors;
  logic [31:0]  checker_records;
  logic [159:0] matched_by_stage;
  logic [159:0] missing_by_stage;
  logic [159:0] reported_by_stage;

  foa_tb_checker #(
    .CASE_WORDS (CASE_WORDS)
  ) u_checker (
    .clk               (clk),
    .armed             (checker_armed),
    .flush             (checker_flush),
    .forbid            (checker_forbid),
    .ready_random      (ready_random),
    .stall             (stall),
    .channel_sets      (channel_sets),
    .restart           (restart),
    .measure           (checker_measure),
    .finish            (checker_finish),
    .res_valid         (res_valid),
    .res_last          (res_last),
    .res_data          (res_data),
    .res_ready         (res_ready),
    .done              (checker_done),
    .errors            (checker_errors),
    .records           (checker_records),
    .matched_by_stage  (matched_by_stage),
    .missing_by_stage  (missing_by_stage),
    .reported_by_stage (reported_by_stage)
  );

  // case file
  logic [63:0] case_words [CASE_WORDS];
  string test_name;
  int seed;

  function automatic longint param(input int index);
    return longint'(case_words[PARAM_BASE + index]);
  endfunction

  // errors
  int errors = 0;
  bit finishing = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL: %s (at %0t)", message, $realtime);
    end
  endfunction

  function automatic void note(input string message);
    $display("bench: %s", message);
  endfunction

  function automatic void figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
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

  function automatic longint slot(input longint period, input longint offset);
    return period * PERIOD + offset;
  endfunction

  function automatic longint now_ns();
    return longint'($realtime);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(input longint target);
    while (since_release() < target) begin
      @(posedge clk);
    end
  endtask

  // no transfer while a domain is in reset, nor in the two cycles its synchroniser
  // takes to release
  int main_low = 0;
  int main_high = 0;
  int reg_low = 0;
  int reg_high = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (main_low > 0 && smp_ready) begin
        fail("smp_ready high while the main domain is in reset");
      end
      if (main_low > 0 && res_valid) begin
        fail("res_valid high while the main domain is in reset");
      end
      main_low <= main_low + 1;
      main_high <= 0;
      checker_armed <= 1'b1;
    end else begin
      if (main_low > 0 && main_high < 2 && smp_ready) begin
        fail("smp_ready high before the main reset's synchroniser released");
      end
      if (main_low > 0 && main_high < 2 && res_valid) begin
        fail("res_valid high before the main reset's synchroniser released");
      end
      if (main_high < 1000) begin
        main_high <= main_high + 1;
      end
    end
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      if (reg_low > 0 && reg_ack) begin
        fail("reg_ack high while the register domain is in reset");
      end
      reg_low <= reg_low + 1;
      reg_high <= 0;
    end else begin
      if (reg_low > 0 && reg_high < 2 && reg_ack) begin
        fail("reg_ack high before the register reset's synchroniser released");
      end
      if (reg_high < 1000) begin
        reg_high <= reg_high + 1;
      end
    end
  end

  // register port host
  int ack_edges = 0;
  longint last_ack_cycle = 0;
  logic [31:0] shadow_chan_en = '0;
  logic [31:0] shadow_stage [5];

  // The host drives the port and looks at it on the falling edge of clk_reg, half a
  // cycle away from the rising edge that the design acts on.
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int edges;
    @(posedge clk_reg);
    @(negedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    edges = 0;
    forever begin
      @(posedge clk_reg);
      edges++;
      @(negedge clk_reg);
      if (reg_ack) begin
        break;
      end
      if (edges > 400) begin
        fail($sformatf("no reg_ack for %s of address %02h", write ? "a write" : "a read", address));
        break;
      end
    end
    result = reg_rdata;
    ack_edges = edges;
    last_ack_cycle = cycle;
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    @(posedge clk_reg);
    @(negedge clk_reg);
    if (reg_ack) begin
      fail($sformatf("reg_ack longer than one cycle at address %02h", address));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
    if (address == CHAN_EN) begin
      shadow_chan_en = data;
    end
    if (address >= STAGE_CFG && address < STAGE_CFG + 20) begin
      shadow_stage[(address - STAGE_CFG) / 4] = data;
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  function automatic void forget_registers();
    shadow_chan_en = '0;
    for (int s = 0; s < 5; s++) begin
      shadow_stage[s] = STAGE_RESET;
    end
  endfunction

  // polls a register until it reads the value, since status crosses with a lag
  task automatic await_reg(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                           input int polls, input string what);
    logic [31:0] value;
    for (int poll = 0; poll < polls; poll++) begin
      reg_read(address, value);
      if ((value & mask) == expected) begin
        return;
      end
      wait_cycles(100);
    end
    fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h",
                   what, address, value, expected, mask));
  endtask

  // configurations
  int applied_period = 0;

  task automatic write_stages(input logic [31:0] values [5]);
    for (int s = 0; s < 5; s++) begin
      if (values[s] !== shadow_stage[s]) begin
        reg_write(STAGE_CFG + 8'(4 * s), values[s]);
      end
    end
  endtask

  // A configuration names the period counter value that its enables must see. We
  // write CHAN_EN early in that period, and the main domain has it within a
  // handshake round trip, far less than a period.
  task automatic apply_config(input int index);
    int entry;
    longint period;
    longint offset;
    logic [31:0] stages [5];
    entry = CONFIG_BASE + index * CONFIG_WORDS;
    period = longint'(case_words[entry + 6]);
    offset = longint'(case_words[entry + 7]);
    for (int s = 0; s < 5; s++) begin
      stages[s] = case_words[entry + 1 + s][31:0];
    end
    if (period != ANY_PERIOD) begin
      if (since_release() > slot(period, offset) + 300) begin
        fail($sformatf("configuration %0d is due in period %0d but the run is in period %0d",
                       index, period, since_release() / PERIOD));
      end
      wait_until(slot(period, offset));
    end else begin
      while (since_release() % PERIOD < 100 || since_release() % PERIOD > 1500) begin
        @(posedge clk);
      end
    end
    write_stages(stages);
    if (case_words[entry][31:0] !== shadow_chan_en) begin
      reg_write(CHAN_EN, case_words[entry][31:0]);
    end
    applied_period = int'(since_release() / PERIOD);
    if (since_release() % PERIOD > 1800 || (period != ANY_PERIOD && longint'(applied_period) != period)) begin
      fail($sformatf("configuration %0d landed at period %0d offset %0d", index, applied_period,
                     since_release() % PERIOD));
    end
  endtask

  // checker bindings: set number, or IGNORE_ALL
  task automatic bind_channels(input logic [7:0] mask, input int set);
    @(negedge clk);
    for (int c = 0; c < 8; c++) begin
      if (mask[c]) begin
        channel_sets[8 * c +: 8] = (set == IGNORE_ALL) ? 8'd255 : 8'(set + 1);
      end
    end
    restart = mask;
    @(negedge clk);
    restart = '0;
  endtask

  task automatic unbind_channels(input logic [7:0] mask);
    @(negedge clk);
    for (int c = 0; c < 8; c++) begin
      if (mask[c]) begin
        channel_sets[8 * c +: 8] = 8'd0;
      end
    end
    restart = mask;
    @(negedge clk);
    restart = '0;
  endtask

  // sample blocks
  longint block_start_cycle = 0;

  function automatic void load_block(input int index, input int count_limit);
    int entry;
    entry = BLOCK_BASE + index * BLOCK_WORDS;
    source_first = case_words[entry][31:0];
    source_count = case_words[entry + 1][31:0];
    if (count_limit >= 0 && count_limit < source_count) begin
      source_count = count_limit;
    end
  endfunction

  task automatic start_block(input int index, input int count_limit);
    int entry;
    entry = BLOCK_BASE + index * BLOCK_WORDS;
    wait_until(slot(longint'(case_words[entry + 2]), longint'(case_words[entry + 3])));
    @(negedge clk);
    load_block(index, count_limit);
    source_start = 1'b1;
    block_start_cycle = cycle;
    @(negedge clk);
    source_start = 1'b0;
  endtask

  task automatic finish_block();
    @(posedge clk);
    while (source_busy) begin
      @(posedge clk);
    end
  endtask

  task automatic await_records(input logic [7:0] mask, input longint limit, input string what);
    longint waited;
    waited = 0;
    while ((checker_done & mask) != mask && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if ((checker_done & mask) != mask) begin
      fail($sformatf("%s: records still missing %0d cycles after the input ended", what, limit));
    end
  endtask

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
  endtask

  task automatic measure_checker();
    @(negedge clk);
    checker_measure = 1'b1;
    @(negedge clk);
    checker_measure = 1'b0;
    @(negedge clk);
  endtask

  // resets
  // Both resets start high and fall just after time zero. A reset that is low from
  // the start gives the design no falling edge to act on.
  initial begin
    #1;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
  end

  task automatic main_reset(input real length_ns, input int first_block);
    @(negedge clk);
    checker_flush = 1'b1;
    source_abort = 1'b1;
    rst_n = 1'b0;
    #(length_ns);
    source_abort = 1'b0;
    if (first_block >= 0) begin
      load_block(first_block, -1);
      source_start = 1'b1;
    end
    rst_n = 1'b1;
    @(posedge clk);
    release_cycle = cycle;
    checker_flush = 1'b0;
    @(negedge clk);
    source_start = 1'b0;
  endtask

  task automatic register_reset(input real length_ns);
    rst_reg_n = 1'b0;
    #(length_ns);
    rst_reg_n = 1'b1;
    forget_registers();
  endtask

  task automatic both_resets(input real length_ns);
    @(negedge clk);
    checker_flush = 1'b1;
    source_abort = 1'b1;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    #(length_ns);
    source_abort = 1'b0;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    forget_registers();
    fork
      begin
        @(posedge clk);
        release_cycle = cycle;
        checker_flush = 1'b0;
      end
    join_none
  endtask

  // a sample in the first cycle after the main reset must be taken once the
  // synchroniser releases
  task automatic expect_first_sample(input string what);
    wait_cycles(64);
    if (source_accepted != 1) begin
      fail($sformatf("%s: the sample offered in the first cycle after the main reset was not taken", what));
    end
  endtask

  task automatic power_up();
    logic [31:0] value;
    #(2 * RESET_NS);
    rst_reg_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    release_cycle = cycle;
    forget_registers();
    reg_read(ID, value);
    if (value[31:8] !== 24'h464F01) begin
      fail($sformatf("ID reads %08h", value));
    end
    if (value[7:0] < 8'd2 || value[7:0] > 8'd3) begin
      fail($sformatf("ID gives %0d engines; the cases assume 2 or 3 (hop 4 allowed)", value[7:0]));
    end
  endtask

  // counters against a run without drops
  task automatic check_counters(output longint engine_cycles, output longint engine_frames);
    logic [31:0] value;
    await_reg(ENGINE_FRAMES, 32'hFFFF_FFFF, 32'(param(5)), 60, "frames whose last bin left an engine");
    reg_read(ENGINE_CYCLES, value);
    engine_cycles = longint'(value);
    reg_read(ENGINE_FRAMES, value);
    engine_frames = longint'(value);
    for (int s = 0; s < 5; s++) begin
      expect_reg(FRAMES + 8'(4 * s), 32'(param(s)), $sformatf("frames averaged in stage %0d", s));
      expect_reg(DROPS + 8'(4 * s), 32'd0, $sformatf("drops in stage %0d", s));
    end
    expect_reg(IRQ_STATUS, 32'd0, "sticky drop flags");
    reg_read(STATUS, value);
    if (value[8:0] !== 9'h100) begin
      fail($sformatf("STATUS reads %08h after the run, expected running with no clear", value));
    end
    if (reg_irq) begin
      fail("reg_irq high with no drop");
    end
  endtask

  // counters against a run that may drop: every frame either arrived or is counted
  task automatic check_drop_counters(input string what, output longint total_drops);
    logic [31:0] drops_value;
    logic [31:0] frames_value;
    logic [31:0] flags;
    longint matched;
    longint missing;
    longint reported;
    measure_checker();
    total_drops = 0;
    reg_read(IRQ_STATUS, flags);
    for (int s = 0; s < 5; s++) begin
      matched = longint'(matched_by_stage[32 * s +: 32]);
      missing = longint'(missing_by_stage[32 * s +: 32]);
      reported = longint'(reported_by_stage[32 * s +: 32]);
      reg_read(DROPS + 8'(4 * s), drops_value);
      reg_read(FRAMES + 8'(4 * s), frames_value);
      note($sformatf("%s stage %0d: %0d records match frames of the model, %0d frames missing, DROPS %0d, FRAMES %0d, headers report %0d",
                     what, s, matched, missing, drops_value, frames_value, reported));
      if (longint'(drops_value) != missing) begin
        fail($sformatf("%s stage %0d: %0d frames missing but DROPS%0d reads %0d", what, s, missing, s, drops_value));
      end
      if (longint'(frames_value) != matched) begin
        fail($sformatf("%s stage %0d: %0d frames averaged but FRAMES%0d reads %0d", what, s, matched, s, frames_value));
      end
      if (flags[s] != (drops_value != 0)) begin
        fail($sformatf("%s stage %0d: sticky drop flag %0d with DROPS %0d", what, s, flags[s], drops_value));
      end
      total_drops += longint'(drops_value);
    end
  endtask

  // runs

  task automatic run_workload();
    longint hold_min;
    longint hold_max;
    longint frame_limit;
    longint first_steady;
    longint enable_ack;
    longint hold;
    longint engine_cycles;
    longint engine_frames;
    logic [31:0] value;
    longint dropped;

    hold_min = param(6);
    hold_max = param(7);
    frame_limit = param(8);
    first_steady = param(9);
    apply_config(0);
    enable_ack = last_ack_cycle;
    bind_channels(8'hFF, 0);
    source_lateness_from = 32'(first_steady);
    start_block(0, -1);

    // the first sample of every channel waits for the clears of all eight
    while (source_accepted < 8) begin
      @(posedge clk);
    end
    hold = cycle - enable_ack;
    note($sformatf("smp_ready held the first round of samples for %0d cycles after the enable write", hold));
    if (hold < hold_min || hold > hold_max) begin
      fail($sformatf("clear after enabling all channels took %0d cycles, expected %0d to %0d",
                     hold, hold_min, hold_max));
    end

    while (source_accepted < first_steady + 1) begin
      @(posedge clk);
    end
    figure("workload_start_ns", now_ns());
    finish_block();
    figure("workload_end_ns", now_ns());
    note($sformatf("latest real-time sample was taken %0d cycles after it was due", source_max_lateness));

    await_records(8'hFF, 40000, "workload");
    check_counters(engine_cycles, engine_frames);
    if (engine_frames > 0) begin
      figure("frame_cycles", (engine_cycles + engine_frames / 2) / engine_frames);
      if (engine_cycles > frame_limit * engine_frames) begin
        fail($sformatf("mean frame time %0d cycles is over the limit of %0d",
                       engine_cycles / engine_frames, frame_limit));
      end
    end
    dropped = 0;
    for (int s = 0; s < 5; s++) begin
      reg_read(DROPS + 8'(4 * s), value);
      dropped += longint'(value);
    end
    figure("dropped_frames", dropped);
  endtask

  task automatic run_idle();
    longint start;
    longint length;
    start = param(0);
    length = param(1);
    wait_until(start);
    figure("idle_start_ns", now_ns());
    wait_until(start + length);
    figure("idle_end_ns", now_ns());
    expect_reg(CHAN_EN, 32'd0, "idle");
    await_reg(STATUS, 32'h1FF, 32'h100, 20, "idle status");
    expect_reg(ENGINE_FRAMES, 32'd0, "idle engine frames");
    expect_reg(DROPS, 32'd0, "idle drops");
  endtask

  // every configuration at its period, its new channels bound to set 0
  task automatic run_strict(input string window);
    longint window_start;
    longint window_length;
    longint engine_cycles;
    longint engine_frames;
    logic [7:0] enabled;
    logic [7:0] mask;

    apply_config(0);
    enabled = case_words[CONFIG_BASE][7:0];
    bind_channels(enabled, 0);
    start_block(0, -1);
    for (int index = 1; index < int'(case_words[1]); index++) begin
      apply_config(index);
      mask = case_words[CONFIG_BASE + index * CONFIG_WORDS][7:0];
      bind_channels(mask & ~enabled, 0);
      enabled = enabled | mask;
    end
    if (window != "") begin
      window_start = block_start_cycle - release_cycle + param(8);
      window_length = param(9);
      wait_until(window_start);
      figure({window, "_start_ns"}, now_ns());
      wait_until(window_start + window_length);
      figure({window, "_end_ns"}, now_ns());
    end
    finish_block();
    await_records(enabled, 40000, test_name);
    check_counters(engine_cycles, engine_frames);
    if (engine_frames > 0) begin
      note($sformatf("mean frame time %0d cycles over %0d frames", engine_cycles / engine_frames, engine_frames));
    end
  endtask

  // output stalls make the engines wait, and the input must go on meanwhile
  longint stall_windows [4];

  always @(posedge clk) begin
    stall <= (cycle >= stall_windows[0] && cycle < stall_windows[1])
          || (cycle >= stall_windows[2] && cycle < stall_windows[3]);
  end

  task automatic run_backpressure();
    longint dropped;
    reg_write(IRQ_EN, 32'h1F);
    apply_config(0);
    bind_channels(8'hFF, 0);
    source_lateness_from = 32'd8;
    ready_random = 1'b1;
    start_block(0, -1);

    // two long stalls and random ready around them
    stall_windows[0] = block_start_cycle + param(0);
    stall_windows[1] = block_start_cycle + param(0) + param(1);
    stall_windows[2] = block_start_cycle + param(2);
    stall_windows[3] = block_start_cycle + param(2) + param(3);
    finish_block();
    note($sformatf("latest sample was taken %0d cycles after it was due", source_max_lateness));
    if (source_max_lateness > 600) begin
      fail($sformatf("input held off for %0d cycles while results stalled", source_max_lateness));
    end
    ready_random = 1'b0;
    await_quiet(15000, 100000);
    wait_cycles(600);
    check_drop_counters("backpressure", dropped);
    if (dropped == 0) begin
      fail("the stalls caused no drop, so nothing was tested");
    end
    if (!reg_irq) begin
      fail("reg_irq low with drops flagged and enabled");
    end
    reg_write(IRQ_STATUS, 32'h1F);
    expect_reg(IRQ_STATUS, 32'd0, "flags after clearing");
    @(posedge clk_reg);
    if (reg_irq) begin
      fail("reg_irq still high after the flags were cleared");
    end
  endtask

  task automatic run_fast_input();
    longint dropped;
    longint drops_before;
    longint stage4_before;
    longint taken_cycles;
    apply_config(0);
    bind_channels(8'hC0, 0);
    start_block(0, -1);
    finish_block();
    taken_cycles = cycle - block_start_cycle;
    note($sformatf("%0d samples in %0d cycles, %0d cycles waiting on smp_ready",
                   source_accepted, taken_cycles, source_stalls));
    if (source_stalls == 0) begin
      fail("smp_ready never held the input back");
    end
    await_quiet(15000, 100000);
    wait_cycles(600);
    check_drop_counters("fast_input", dropped);
    for (int s = 0; s < 4; s++) begin
      if (matched_by_stage[32 * s +: 32] == 0) begin
        fail($sformatf("no record of stage %0d arrived", s));
      end
    end

    // channels 1, 5 and 4 behind a result stall, so that the stage 4 requests of
    // channels 5 and 4 wait together
    stage4_before = longint'(matched_by_stage[32 * 4 +: 32]);
    drops_before = dropped;
    apply_config(1);
    bind_channels(8'h32, 1);
    stall_windows[0] = cycle;
    stall_windows[1] = FOREVER;
    start_block(1, -1);
    finish_block();
    wait_cycles(int'(param(10)));
    stall_windows[1] = cycle;
    await_quiet(15000, 100000);
    wait_cycles(600);
    check_drop_counters("fast_input after the stall", dropped);
    if (dropped == drops_before) begin
      fail("no frame was dropped behind the result stall");
    end
    if (longint'(matched_by_stage[32 * 4 +: 32]) != stage4_before + param(11)) begin
      fail("the stage 4 frames of channels 4 and 5 did not both arrive");
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] id;
    logic [31:0] drops_before;
    logic [31:0] stages [5];
    int latency;
    longint dropped;
    logic [7:0] unmapped [7];

    // register domain out of reset first, with an access in its first cycle
    #(2 * RESET_NS);
    rst_reg_n = 1'b1;
    forget_registers();
    reg_read(ID, id);
    if (id[31:8] !== 24'h464F01 || id[7:0] < 8'd1 || id[7:0] > 8'd3) begin
      fail($sformatf("ID reads %08h in the first access after the register reset", id));
    end

    // reset values, with the main domain still in reset
    reg_read(ID, value);
    latency = ack_edges;
    note($sformatf("reg_ack is seen %0d clk_reg edges after the request is raised", latency));
    expect_reg(ID, id, "ID");
    expect_reg(CHAN_EN, 32'd0, "reset value");
    expect_reg(IRQ_EN, 32'd0, "reset value");
    expect_reg(IRQ_STATUS, 32'd0, "reset value");
    for (int s = 0; s < 5; s++) begin
      expect_reg(STAGE_CFG + 8'(4 * s), STAGE_RESET, "reset value");
    end
    expect_reg(STATUS, 32'd0, "reset value with the main domain in reset");
    for (int s = 0; s < 5; s++) begin
      expect_reg(DROPS + 8'(4 * s), 32'd0, "reset value");
      expect_reg(FRAMES + 8'(4 * s), 32'd0, "reset value");
    end
    expect_reg(ENGINE_CYCLES, 32'd0, "reset value");
    expect_reg(ENGINE_FRAMES, 32'd0, "reset value");
    if (ack_edges != latency) begin
      fail($sformatf("reg_ack latency changed from %0d to %0d edges", latency, ack_edges));
    end

    // read-write fields and the hop clamp
    reg_write(CHAN_EN, 32'hFFFF_FFFF);
    expect_reg(CHAN_EN, 32'h0000_00FF, "CHAN_EN keeps bits 7:0");
    reg_write(IRQ_EN, 32'hFFFF_FFFF);
    expect_reg(IRQ_EN, 32'h0000_001F, "IRQ_EN keeps bits 4:0");
    for (int s = 0; s < 5; s++) begin
      reg_write(STAGE_CFG + 8'(4 * s), 32'hFFFF_FFFF);
      expect_reg(STAGE_CFG + 8'(4 * s), 32'h000F_0F08, "hop_log2 15 is stored as 8");
      reg_write(STAGE_CFG + 8'(4 * s), 32'h0000_0000);
      expect_reg(STAGE_CFG + 8'(4 * s), 32'h0000_0002, "hop_log2 0 is stored as 2");
      reg_write(STAGE_CFG + 8'(4 * s), 32'h0000_0001);
      expect_reg(STAGE_CFG + 8'(4 * s), 32'h0000_0002, "hop_log2 1 is stored as 2");
      reg_write(STAGE_CFG + 8'(4 * s), 32'h0000_0009);
      expect_reg(STAGE_CFG + 8'(4 * s), 32'h0000_0008, "hop_log2 9 is stored as 8");
    end
    for (int s = 0; s < 5; s++) begin
      stages[s] = 32'(s + 3) | 32'(s + 1) << 8 | 32'(15 - 2 * s) << 16;
      reg_write(STAGE_CFG + 8'(4 * s), stages[s] | 32'hF0F0_F0F0);
    end
    for (int s = 0; s < 5; s++) begin
      expect_reg(STAGE_CFG + 8'(4 * s), stages[s], "stage fields");
    end

    // read-only registers ignore writes
    reg_write(CHAN_EN, 32'h0000_005A);
    reg_write(IRQ_EN, 32'h0000_000A);
    reg_write(ID, 32'hFFFF_FFFF);
    expect_reg(ID, id, "ID after a write");
    for (int a = 8'h24; a <= 8'h5C; a += 4) begin
      if (a != 8'h3C && a != 8'h54) begin
        reg_write(8'(a), 32'hFFFF_FFFF);
        expect_reg(8'(a), 32'd0, "read-only register after a write");
      end
    end

    // unmapped addresses read 0, ignore writes and are acknowledged
    unmapped = '{8'h3C, 8'h54, 8'h60, 8'h64, 8'h80, 8'hC0, 8'hFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'd0, "unmapped address");
    end
    expect_reg(CHAN_EN, 32'h0000_005A, "CHAN_EN after writes elsewhere");
    expect_reg(IRQ_EN, 32'h0000_000A, "IRQ_EN after writes elsewhere");
    for (int s = 0; s < 5; s++) begin
      expect_reg(STAGE_CFG + 8'(4 * s), stages[s], "stage fields after writes elsewhere");
    end

    // address bits 1:0 are ignored
    reg_write(8'h0B, 32'h0000_0015);
    expect_reg(8'h08, 32'h0000_0015, "write to 0x0B");
    expect_reg(8'h09, 32'h0000_0015, "read of 0x09");
    expect_reg(8'h02, id, "read of 0x02");

    // back to reset values before the main domain starts
    reg_write(CHAN_EN, 32'd0);
    reg_write(IRQ_EN, 32'd0);
    for (int s = 0; s < 5; s++) begin
      reg_write(STAGE_CFG + 8'(4 * s), STAGE_RESET);
    end
    expect_reg(STATUS, 32'd0, "no status snapshot while the main domain is in reset");

    // main domain out of reset, with a sample for a disabled channel in its first cycle
    @(negedge clk);
    load_block(1, -1);
    source_start = 1'b1;
    rst_n = 1'b1;
    @(posedge clk);
    release_cycle = cycle;
    @(negedge clk);
    source_start = 1'b0;
    expect_first_sample("register run");
    await_reg(STATUS, 32'h1FF, 32'h100, 40, "STATUS after the main domain started");

    // drops from a lone channel at hop 4 fed as fast as it is taken, interrupt masked
    apply_config(0);
    bind_channels(8'h01, 0);
    start_block(0, -1);
    finish_block();
    await_reg(IRQ_STATUS, 32'h1F, 32'h01, 60, "stage 0 drop flag");
    if (reg_irq) begin
      fail("reg_irq high with IRQ_EN clear");
    end
    await_quiet(8000, 40000);
    wait_cycles(600);
    check_drop_counters("registers", dropped);
    if (dropped == 0) begin
      fail("no drop, so the sticky flag was not tested");
    end
    reg_read(DROPS, drops_before);

    // W1C and the interrupt
    reg_write(IRQ_STATUS, 32'h0000_001E);
    expect_reg(IRQ_STATUS, 32'h0000_0001, "writing 0 to a flag");
    reg_write(IRQ_EN, 32'h0000_0001);
    repeat (2) @(posedge clk_reg);
    if (!reg_irq) begin
      fail("reg_irq low with the stage 0 flag set and enabled");
    end
    reg_write(IRQ_STATUS, 32'h0000_0001);
    expect_reg(IRQ_STATUS, 32'd0, "writing 1 to a flag");
    repeat (2) @(posedge clk_reg);
    if (reg_irq) begin
      fail("reg_irq high after the flag was cleared");
    end
    wait_cycles(2000);
    expect_reg(IRQ_STATUS, 32'd0, "flag stays clear while DROPS does not change");

    // register reset alone, with a write in its first cycle
    register_reset(RESET_NS);
    reg_write(IRQ_EN, 32'h0000_0015);
    expect_reg(IRQ_EN, 32'h0000_0015, "write in the first cycle after the register reset");
    expect_reg(CHAN_EN, 32'd0, "after the register reset");
    expect_reg(IRQ_STATUS, 32'd0, "after the register reset");
    for (int s = 0; s < 5; s++) begin
      expect_reg(STAGE_CFG + 8'(4 * s), STAGE_RESET, "after the register reset");
    end
    await_reg(STATUS, 32'h100, 32'h100, 40, "STATUS bit 8 after the register reset");
    expect_reg(DROPS, drops_before, "DROPS0 lives in the main domain");

    // main reset alone clears the counters
    unbind_channels(8'h01);
    main_reset(RESET_NS, 1);
    expect_first_sample("register run, second main reset");
    await_reg(DROPS, 32'hFFFF_FFFF, 32'd0, 40, "DROPS0 after the main reset");
    expect_reg(FRAMES, 32'd0, "FRAMES0 after the main reset");
    expect_reg(ENGINE_FRAMES, 32'd0, "ENGINE_FRAMES after the main reset");
    expect_reg(IRQ_EN, 32'h0000_0015, "IRQ_EN lives in the register domain");
    reg_read(IRQ_STATUS, value);
    note($sformatf("IRQ_STATUS after DROPS0 went back to 0 in the main reset: %08h", value));
  endtask

  task automatic run_config();
    longint engine_cycles;
    longint engine_frames;
    logic [31:0] drops_before;
    logic [31:0] drops_after;

    apply_config(0);
    bind_channels(8'h21, 0);
    start_block(0, -1);
    finish_block();

    // hop, length and shift change
    apply_config(1);
    start_block(1, -1);
    finish_block();
    start_block(2, -1);
    finish_block();

    // channel 5 off and on again while its last frame is in an engine
    start_block(3, -1);
    finish_block();
    apply_config(2);
    bind_channels(8'h20, 1);
    apply_config(3);
    start_block(4, -1);
    finish_block();

    // length change back to 2^2
    apply_config(4);
    start_block(5, -1);
    finish_block();

    await_records(8'h21, 40000, "config");
    check_counters(engine_cycles, engine_frames);

    // channel 6 off and on again while the decimator is busy with it, then it
    // drops stage 4 frames behind a result stall and goes off in the middle of
    // its block
    reg_read(DROPS + 8'd16, drops_before);
    bind_channels(8'h40, IGNORE_ALL);
    apply_config(5);
    stall_windows[0] = cycle;
    stall_windows[1] = FOREVER;
    start_block(6, -1);
    for (int toggle = 1; toggle <= int'(param(12)); toggle++) begin
      while (source_accepted < toggle * param(13) && source_busy) begin
        @(posedge clk);
      end
      reg_write(CHAN_EN, shadow_chan_en & ~32'hC0);
      wait_cycles(100);
      reg_write(CHAN_EN, shadow_chan_en | 32'hC0);
    end
    while (source_accepted < param(10) && source_busy) begin
      @(posedge clk);
    end
    reg_write(CHAN_EN, shadow_chan_en & ~32'h40);
    if (!source_busy) begin
      fail("channel 6 went off after its block had ended");
    end
    finish_block();
    stall_windows[1] = cycle;
    await_quiet(6000, 40000);
    reg_read(DROPS + 8'd16, drops_after);
    if (drops_after == drops_before) begin
      fail("channel 6 dropped no stage 4 frame before it went off");
    end

    // on again, its frames start from cleared state and its headers report no old drop
    bind_channels(8'h40, 2);
    apply_config(6);
    start_block(7, -1);
    finish_block();
    await_quiet(15000, 100000);
    measure_checker();
    if (matched_by_stage[32 * 3 +: 32] != 32'(param(11)) || matched_by_stage[32 * 4 +: 32] != 1) begin
      fail("the stage 3 and 4 frames of channel 6 did not all arrive after it was enabled again");
    end
  endtask

  task automatic run_resets();
    longint records_before;

    reg_write(IRQ_EN, 32'h1F);
    apply_config(0);
    bind_channels(8'h0F, 0);
    start_block(0, -1);

    // main reset alone in mid-traffic
    wait_until(slot(param(0), param(1)));
    records_before = checker_records;
    main_reset(RESET_NS, 3);
    bind_channels(8'h0F, 1);
    expect_first_sample("resets run");
    note($sformatf("%0d records before the main reset", records_before));
    if (records_before == 0) begin
      fail("no record before the main reset");
    end
    expect_reg(CHAN_EN, case_words[CONFIG_BASE][31:0], "CHAN_EN after the main reset");
    for (int s = 0; s < 5; s++) begin
      expect_reg(STAGE_CFG + 8'(4 * s), case_words[CONFIG_BASE + 1 + s][31:0], "stage after the main reset");
    end
    expect_reg(IRQ_EN, 32'h1F, "IRQ_EN after the main reset");
    wait_until(slot(0, 1500));
    for (int s = 0; s < 5; s++) begin
      expect_reg(FRAMES + 8'(4 * s), 32'd0, "FRAMES after the main reset");
      expect_reg(DROPS + 8'(4 * s), 32'd0, "DROPS after the main reset");
    end
    expect_reg(ENGINE_FRAMES, 32'd0, "ENGINE_FRAMES after the main reset");

    // the configuration came back on its own, so traffic resumes
    start_block(1, -1);
    wait_until(slot(param(2), param(3)));
    records_before = checker_records;

    // register reset alone in mid-traffic, with a write in its first cycle
    register_reset(RESET_NS);
    reg_write(IRQ_EN, 32'h0000_0015);
    expect_reg(IRQ_EN, 32'h0000_0015, "write in the first cycle after the register reset");
    expect_reg(CHAN_EN, 32'd0, "CHAN_EN after the register reset");
    expect_reg(IRQ_STATUS, 32'd0, "IRQ_STATUS after the register reset");
    for (int s = 0; s < 5; s++) begin
      expect_reg(STAGE_CFG + 8'(4 * s), STAGE_RESET, "stage after the register reset");
    end

    // channels then go off, and records stop once the FIFO has drained
    wait_cycles(1000);
    checker_forbid = 1'b1;
    finish_block();
    await_reg(STATUS, 32'h100, 32'h100, 40, "STATUS bit 8 after the register reset");
    wait_cycles(2000);
    checker_forbid = 1'b0;
    note($sformatf("%0d records between the resets", records_before));

    // enabled again by software
    apply_config(1);
    bind_channels(8'h0F, 2);
    start_block(2, -1);
    finish_block();
    await_records(8'h0F, 40000, "resets");
    for (int s = 0; s < 5; s++) begin
      expect_reg(DROPS + 8'(4 * s), 32'd0, "no drop in the resets run");
    end
    expect_reg(IRQ_STATUS, 32'd0, "no drop flag in the resets run");
  endtask

  task automatic run_reset_sweep();
    int probe;
    int config_b;
    int config_probe;
    int steps;
    int hop;
    int variant;
    int kind;
    int offset;
    logic [63:0] step;
    logic [63:0] fields;
    logic [31:0] stages [5];
    logic [31:0] b_stage0;
    string what;

    probe = int'(param(0));
    config_b = int'(param(1));
    config_probe = int'(param(2));
    steps = int'(param(3));
    hop = int'(param(4));
    b_stage0 = case_words[CONFIG_BASE + config_b * CONFIG_WORDS + 1][31:0];

    for (int index = 0; index < steps; index++) begin
      step = case_words[param(5) + 2 * index];
      fields = case_words[param(5) + 2 * index + 1];
      kind = int'(step[7:0]);
      offset = int'(step[15:8]);
      what = $sformatf("sweep step %0d (%s reset %0d cycles after the write)", index,
                       kind == MAIN_RESET ? "main" : kind == REG_RESET ? "register" : "both", offset);

      // a random configuration in force, then the probe configuration written
      for (int s = 0; s < 5; s++) begin
        stages[s] = 32'(fields[12 * s +: 4]) | 32'(fields[12 * s + 4 +: 4]) << 8 | 32'(fields[12 * s + 8 +: 4]) << 16;
      end
      write_stages(stages);
      reg_write(CHAN_EN, 32'(step[23:16]));
      wait_cycles(150);
      apply_config(config_b);

      if (kind == REG_RESET) begin
        repeat (offset) @(posedge clk_reg);
        register_reset(RESET_NS);
      end else begin
        repeat (offset) @(posedge clk);
        if (kind == MAIN_RESET) begin
          main_reset(RESET_NS, -1);
        end else begin
          both_resets(RESET_NS);
        end
      end

      if (kind == MAIN_RESET) begin
        // the main domain takes the whole written configuration again
        bind_channels(8'(1 << probe), 0);
        expect_reg(CHAN_EN, 32'(1 << probe), what);
        expect_reg(STAGE_CFG, b_stage0, what);
        wait_until(slot(0, 600));
        start_block(0, -1);
      end else begin
        // reset values everywhere, then software enables the probe channel alone
        expect_reg(CHAN_EN, 32'd0, what);
        expect_reg(STAGE_CFG, STAGE_RESET, what);
        wait_cycles(200);
        apply_config(config_probe);
        variant = applied_period % hop;
        bind_channels(8'(1 << probe), 1 + variant);
        wait_cycles(400);
        start_block(1, int'(case_words[param(6) + variant]));
      end
      await_records(8'(1 << probe), 6000, what);

      reg_write(CHAN_EN, 32'd0);
      bind_channels(8'(1 << probe), IGNORE_ALL);
      wait_cycles(1500);
      if (errors + int'(checker_errors) > 0) begin
        note($sformatf("stopping the sweep after %s", what));
        break;
      end
    end
  endtask

  // summary and verdict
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
    errors += int'(checker_errors);
    note($sformatf("run %s: %0d records checked, %0d samples taken, %0d errors, %0d us simulated",
                   test_name, checker_records, source_accepted, errors, now_ns() / 1000));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    stall_windows = '{default: 0};
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({"tests/cases/bench/", test_name, ".hex"}, case_words);
    if (case_words[0] !== MAGIC) begin
      fail($sformatf("no case file for run %s", test_name));
      finish_run();
    end
  end

  // watchdog
  initial begin
    @(posedge clk);
    repeat (case_words[4]) @(posedge clk);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, case_words[4]));
    finish_run();
  end

  initial begin
    forget_registers();
    @(posedge clk);
    if (test_name == "registers") begin
      run_registers();
    end else begin
      power_up();
      case (test_name)
        "workload": run_workload();
        "idle": run_idle();
        "two_channels": run_strict("two_channels");
        "bunched", "staggered", "extremes": run_strict("");
        "backpressure": run_backpressure();
        "fast_input": run_fast_input();
        "config": run_config();
        "resets": run_resets();
        "reset_sweep": run_reset_sweep();
        default: fail($sformatf("no run called %s", test_name));
      endcase
    end
    finish_run();
  end

endmodule
