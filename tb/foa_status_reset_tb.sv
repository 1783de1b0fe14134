`timescale 1ns/1ps
// Main resets of the minimum length in every cycle of a status transfer
module foa_status_reset_tb;

  localparam real CLK_HALF_NS = 4.521;
  localparam real REG_HALF_NS = 10.4165;
  localparam int PHASES = 4;
  localparam real REG_PHASES_NS [PHASES] = '{3.1, 5.4, 7.7, 0.8};
  localparam real RESET_NS = 100.0;
  localparam real STATUS_AGE_NS = 1000.0;
  localparam real SETTLE_NS = 10000.0;
  localparam int ENGINE_FRAME_CYCLES = 1081;
  localparam int FAST_SAMPLES = 120;
  localparam int PROBE_SAMPLES = 8;
  localparam int PROBE_GAP = 100;
  localparam int REPORT_LIMIT = 40;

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

  // Channels 0 and 3 run, samples go to channel 0 only. Stage 0 has a hop of 4 and two frames
  // a record, the other stages a hop of 256, so that a short run makes frames in stage 0 alone.
  localparam logic [31:0] CHANNELS = 32'h0000_0009;
  localparam logic [31:0] STAGE0_SETTING = 32'h0002_0102;
  localparam logic [31:0] UPPER_SETTING = 32'h0000_0008;
  localparam logic [31:0] DROP_FLAGS = 32'h0000_001F;
  localparam int LINEAR_FRAMES = 2;

  // status registers, the ones that move first
  localparam int STATUS_WORDS = 14;
  localparam int POLLED_WORDS = 6;
  localparam logic [7:0] STATUS_ADDRESSES [STATUS_WORDS] = '{
    FRAMES, DROPS, ENGINE_FRAMES, ENGINE_CYCLES, STATUS, IRQ_STATUS,
    FRAMES + 8'd4, DROPS + 8'd4, FRAMES + 8'd8, DROPS + 8'd8,
    FRAMES + 8'd12, DROPS + 8'd12, FRAMES + 8'd16, DROPS + 8'd16
  };

  function automatic string register_name(input logic [7:0] address);
    case (address)
      CHAN_EN: return "CHAN_EN";
      IRQ_EN: return "IRQ_EN";
      IRQ_STATUS: return "IRQ_STATUS";
      STATUS: return "STATUS";
      ENGINE_CYCLES: return "ENGINE_CYCLES";
      ENGINE_FRAMES: return "ENGINE_FRAMES";
      default: begin
        if (address >= DROPS && address < DROPS + 8'd20) begin
          return $sformatf("DROPS%0d", (address - DROPS) / 4);
        end
        if (address >= FRAMES && address < FRAMES + 8'd20) begin
          return $sformatf("FRAMES%0d", (address - FRAMES) / 4);
        end
        if (address >= STAGE_CFG && address < STAGE_CFG + 8'd20) begin
          return $sformatf("STAGE%0d_CFG", (address - STAGE_CFG) / 4);
        end
        return $sformatf("register %02h", address);
      end
    endcase
  endfunction

  // clocks, stopped and started again in the same phase for every position
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  bit clocks_on = 1'b0;
  event clocks_start;
  real reg_phase_ns = 3.1;

  always begin
    @(clocks_start);
    while (clocks_on) begin
      clk = 1'b1;
      #(CLK_HALF_NS);
      clk = 1'b0;
      #(CLK_HALF_NS);
    end
  end

  always begin
    @(clocks_start);
    #(reg_phase_ns);
    while (clocks_on) begin
      clk_reg = 1'b1;
      #(REG_HALF_NS);
      clk_reg = 1'b0;
      #(REG_HALF_NS);
    end
  end

  // design
  logic        rst_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [26:0] smp_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b1;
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

  // errors
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
    end
  endfunction

  function automatic void note(input string message);
    $display("bench: %s", message);
  endfunction

  // ports in reset
  realtime reset_start = 0.0;
  realtime reset_end = 0.0;
  bit irq_watch = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && $realtime - reset_start > 1.0) begin
      if (smp_ready !== 1'b0) begin
        fail("smp_ready is not low while rst_n is low");
      end
      if (res_valid !== 1'b0) begin
        fail("res_valid is not low while rst_n is low");
      end
    end
  end

  // drop flags were cleared before the reset and nothing after it may set them
  always @(posedge clk_reg) begin
    if (irq_watch && reg_irq !== 1'b0) begin
      fail("reg_irq rises after a main reset with no drop");
      irq_watch = 1'b0;
    end
  end

  // records
  int record_words = 0;
  int records = 0;
  logic [63:0] record_header = '0;
  logic [63:0] last_header = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      record_words = 0;
    end else if (res_valid && res_ready) begin
      if (record_words == 0) begin
        record_header = res_data;
      end
      record_words++;
      if (res_last) begin
        if (record_words != 1 + 2 * int'(record_header[59:56])) begin
          fail($sformatf("record of %0d words with %0d bands", record_words, record_header[59:56]));
        end
        last_header = record_header;
        records++;
        record_words = 0;
      end
    end
  end

  // register port host
  // The host drives the port on the falling edge of clk_reg and looks at it on the next one.
  // A read takes its data on the rising edge after which reg_ack is high (read_edge).
  realtime read_edge = 0.0;
  realtime reg_edge = 0.0;
  realtime reg_period = 2.0 * REG_HALF_NS;

  always @(posedge clk_reg) begin
    reg_period = $realtime - reg_edge;
    reg_edge = $realtime;
  end

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int edges;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    edges = 0;
    forever begin
      @(posedge clk_reg);
      edges++;
      @(negedge clk_reg);
      if (reg_ack === 1'b1 || edges == 8) begin
        break;
      end
    end
    if (edges != 3 || reg_ack !== 1'b1) begin
      fail($sformatf("reg_ack for %s after %0d edges, expected after the third", register_name(address), edges));
    end
    result = reg_rdata;
    read_edge = reg_edge;
    reg_req = 1'b0;
    reg_we = 1'b0;
    @(posedge clk_reg);
    @(negedge clk_reg);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack longer than one cycle at %s", register_name(address)));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: %s reads %08h, expected %08h", what, register_name(address), value, expected));
    end
  endtask

  // samples
  int sample_index = 0;

  function automatic logic [23:0] sample_value(input int index);
    logic [31:0] mixed;
    mixed = 32'(index) * 32'h9E37_79B1;
    return mixed[31:8];
  endfunction

  task automatic feed_samples(input int count, input int gap);
    int waited;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_data = {3'd0, sample_value(sample_index)};
      sample_index++;
      waited = 0;
      forever begin
        @(posedge clk);
        if (smp_ready === 1'b1) begin
          break;
        end
        waited++;
        if (waited == 100000) begin
          fail($sformatf("sample %0d not taken in %0d cycles", sample_index - 1, waited));
          break;
        end
      end
      if (gap > 0 || i == count - 1) begin
        @(negedge clk);
        smp_valid = 1'b0;
        repeat (gap) @(posedge clk);
      end
    end
  endtask

  // Every position starts from the same state: both domains reset with the clocks stopped, the
  // clocks started in the same phase, and the same writes and samples.
  logic [31:0] start_values [STATUS_WORDS];

  task automatic start_from_reset();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    reset_start = $realtime;
    clocks_on = 1'b0;
    #(50.0);
    clocks_on = 1'b1;
    -> clocks_start;
    #(2.0 * RESET_NS);
    @(negedge clk);
    rst_reg_n = 1'b1;
    rst_n = 1'b1;
    reset_end = $realtime;
    sample_index = 0;
    records = 0;
    repeat (4) @(posedge clk_reg);
    @(negedge clk_reg);
  endtask

  // CHAN_EN through the reset: the channels stay on, or the host turns them off once the counts
  // are built, so that no clear follows the reset
  logic [31:0] channels_held = CHANNELS;

  task automatic build_counts();
    logic [31:0] value;
    logic [31:0] again;

    reg_read(ID, value);
    if (value[31:8] !== 24'h464F01 || value[7:0] < 8'd2) begin
      fail($sformatf("ID reads %08h, the hop of 4 needs two engines or more", value));
    end
    reg_write(STAGE_CFG, STAGE0_SETTING);
    for (int s = 1; s < 5; s++) begin
      reg_write(STAGE_CFG + 8'(4 * s), UPPER_SETTING);
    end
    reg_write(IRQ_EN, DROP_FLAGS);
    reg_write(CHAN_EN, CHANNELS);
    #(5000.0);
    @(negedge clk_reg);
    expect_reg(STATUS, 32'h0000_0100, "clears before the samples");

    // faster than two engines can take, so that stage 0 drops frames
    feed_samples(FAST_SAMPLES, 0);
    #(40000.0);
    @(negedge clk_reg);

    for (int w = 0; w < STATUS_WORDS; w++) begin
      reg_read(STATUS_ADDRESSES[w], start_values[w]);
    end
    if (start_values[0] == 0 || start_values[1] == 0 || start_values[2] == 0 || start_values[3] == 0) begin
      fail($sformatf("no counts to clear: FRAMES0 %0d, DROPS0 %0d, ENGINE_FRAMES %0d, ENGINE_CYCLES %0d",
                     start_values[0], start_values[1], start_values[2], start_values[3]));
    end
    if (start_values[5] !== 32'h1 || reg_irq !== 1'b1) begin
      fail($sformatf("drop flags %08h and reg_irq %b after drops in stage 0", start_values[5], reg_irq));
    end
    reg_write(IRQ_STATUS, DROP_FLAGS);
    if (channels_held != CHANNELS) begin
      reg_write(CHAN_EN, channels_held);
    end
    #(2000.0);
    @(negedge clk_reg);
    for (int w = 0; w < STATUS_WORDS; w++) begin
      reg_read(STATUS_ADDRESSES[w], again);
      if (STATUS_ADDRESSES[w] == IRQ_STATUS) begin
        start_values[w] = again;
      end else if (again !== start_values[w]) begin
        fail($sformatf("%s moved from %08h to %08h with no input", register_name(STATUS_ADDRESSES[w]), start_values[w], again));
      end
    end
    if (start_values[5] !== 32'h0 || reg_irq !== 1'b0) begin
      fail($sformatf("drop flags %08h and reg_irq %b after the host cleared them", start_values[5], reg_irq));
    end
  endtask

  // values that software may see
  function automatic bit status_allowed(input int word, input logic [31:0] value, input bit settled);
    logic [7:0] address;
    address = STATUS_ADDRESSES[word];
    if (address == STATUS) begin
      return value[31:9] == 0 && value[8] == 1'b1 && (value[7:0] & ~channels_held[7:0]) == 0;
    end
    if (address == IRQ_STATUS) begin
      return value == 0;
    end
    return value == 0 || (!settled && value == start_values[word]);
  endfunction

  // transfer found in the run without a reset
  int request_cycles = 0;
  int round_cycles = 0;
  int ack_cycles = 0;
  int ack_rise_cycle = 0;
  realtime probe_request_rise = 0.0;

  localparam int AT_REQUEST = 1;
  localparam int AT_ACK = 2;

  task automatic find_transfer(output realtime request_rise);
    @(posedge dut.u_regs.transfer_req);
    request_rise = $realtime;
  endtask

  task automatic measure_transfer();
    realtime request_rise;
    find_transfer(request_rise);
    probe_request_rise = request_rise - reset_end;
    fork
      begin
        request_cycles = 0;
        round_cycles = 0;
        @(negedge clk_reg);
        while (dut.u_regs.transfer_req === 1'b1) begin
          request_cycles++;
          @(negedge clk_reg);
        end
        round_cycles = request_cycles;
        while (dut.u_regs.transfer_req !== 1'b1) begin
          round_cycles++;
          @(negedge clk_reg);
        end
      end
      begin
        ack_rise_cycle = 0;
        @(negedge clk_reg);
        while (dut.u_regs.transfer_ack !== 1'b1) begin
          ack_rise_cycle++;
          @(negedge clk_reg);
        end
      end
      begin
        @(posedge dut.u_regs.transfer_ack);
        ack_cycles = 0;
        @(negedge clk);
        while (dut.u_regs.transfer_ack === 1'b1) begin
          ack_cycles++;
          @(negedge clk);
        end
      end
    join
    note($sformatf("transfer: request high in clk_reg cycles 0 to %0d of a round trip of %0d, acknowledge seen from cycle %0d and high for %0d clk cycles",
                   request_cycles - 1, round_cycles, ack_rise_cycle, ack_cycles));
  endtask

  // reset of exactly the minimum length, in the middle of the chosen cycle
  realtime request_rise_ns = 0.0;

  task automatic place_reset(input int kind, input int cycle);
    realtime request_rise;
    find_transfer(request_rise);
    request_rise_ns = request_rise;
    if (request_rise - reset_end - probe_request_rise > 0.001 || probe_request_rise - (request_rise - reset_end) > 0.001) begin
      fail($sformatf("the transfer rose %0.3f ns after the start, %0.3f ns in the run without a reset",
                     request_rise - reset_end, probe_request_rise));
    end
    if (kind == AT_REQUEST) begin
      repeat (cycle) @(posedge clk_reg);
      @(negedge clk_reg);
    end else begin
      @(posedge dut.u_regs.transfer_ack);
      repeat (cycle) @(posedge clk);
      @(negedge clk);
    end
    rst_n = 1'b0;
    reset_start = $realtime;
    irq_watch = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    reset_end = $realtime;
  endtask

  // Reads run back to back from the first falling edge of clk_reg after rst_n rises. The interface
  // bounds only the age of a status value (a microsecond), so until a read takes its data that long
  // after the reset started it may show the count from before the reset. The first read at that
  // bound must find every count cleared.
  realtime first_read_ns;
  realtime last_old_ns;
  realtime first_clear_ns;
  realtime bound_read_ns;
  string first_read_kind;

  task automatic read_after_reset(input string what);
    logic [31:0] value;
    realtime bound;
    int word;
    bit first;

    bound = reset_start + STATUS_AGE_NS;
    first = 1'b1;
    word = 0;
    last_old_ns = -1.0;
    first_clear_ns = -1.0;
    @(negedge clk_reg);
    forever begin
      if (reg_edge + 3.0 * reg_period >= bound) begin
        break;
      end
      if (reg_edge + 6.0 * reg_period < bound) begin
        reg_read(STATUS_ADDRESSES[word], value);
        if (!status_allowed(word, value, 1'b0)) begin
          fail($sformatf("%s: %s reads %08h %0.1f ns after the reset started (before it %08h)",
                         what, register_name(STATUS_ADDRESSES[word]), value, read_edge - reset_start, start_values[word]));
        end
        if (word < 4 && start_values[word] != 0) begin
          if (value == start_values[word]) begin
            last_old_ns = read_edge - reset_start;
          end else if (first_clear_ns < 0.0) begin
            first_clear_ns = read_edge - reset_start;
          end
        end
        if (first) begin
          first_read_ns = read_edge - reset_start;
          first_read_kind = "cleared";
          if (value == start_values[word] && start_values[word] != 0) begin
            first_read_kind = "old";
          end
          first = 1'b0;
        end
        word = (word + 1) % POLLED_WORDS;
      end else begin
        @(negedge clk_reg);
      end
    end

    for (int w = 0; w < STATUS_WORDS; w++) begin
      reg_read(STATUS_ADDRESSES[w], value);
      if (w == 0) begin
        bound_read_ns = read_edge - reset_start;
        if (read_edge < bound) begin
          fail($sformatf("%s: the first settled read took its data %0.3f ns before the bound", what, bound - read_edge));
        end
      end
      if (!status_allowed(w, value, 1'b1)) begin
        if (value == start_values[w]) begin
          fail($sformatf("%s: %s keeps its value from before the reset (%08h) %0.1f ns after the reset started",
                         what, register_name(STATUS_ADDRESSES[w]), value, read_edge - reset_start));
        end else begin
          fail($sformatf("%s: %s reads %08h %0.1f ns after the reset started (before it %08h)",
                         what, register_name(STATUS_ADDRESSES[w]), value, read_edge - reset_start, start_values[w]));
        end
      end
    end
  endtask

  // the reset clears every count, sets no flag, and the configuration comes back on its own
  task automatic check_after_reset(input string what);
    #(SETTLE_NS);
    @(negedge clk_reg);
    for (int w = 0; w < STATUS_WORDS; w++) begin
      expect_reg(STATUS_ADDRESSES[w], STATUS_ADDRESSES[w] == STATUS ? 32'h0000_0100 : 32'd0, what);
    end
    expect_reg(CHAN_EN, channels_held, what);
    expect_reg(IRQ_EN, DROP_FLAGS, what);
    expect_reg(STAGE_CFG, STAGE0_SETTING, what);
    for (int s = 1; s < 5; s++) begin
      expect_reg(STAGE_CFG + 8'(4 * s), UPPER_SETTING, what);
    end

    if (channels_held != CHANNELS) begin
      reg_write(CHAN_EN, CHANNELS);
      #(5000.0);
      @(negedge clk_reg);
    end

    // eight samples, slow enough that no request waits: two frames, one record
    records = 0;
    feed_samples(PROBE_SAMPLES, PROBE_GAP);
    repeat (4 * ENGINE_FRAME_CYCLES) @(posedge clk);
    if (records != 1) begin
      fail($sformatf("%s: %0d records from %0d samples, expected one", what, records, PROBE_SAMPLES));
    end else if (last_header[2:0] != 3'd0 || last_header[6:4] != 3'd0 || last_header[23:8] != 16'd0
                 || last_header[39:24] != 16'(LINEAR_FRAMES) || last_header[55:40] != 16'd0
                 || last_header[59:56] != 4'd8) begin
      fail($sformatf("%s: record header %016h, expected channel 0, stage 0, record 0, %0d frames, no drop, 8 bands",
                     what, last_header, LINEAR_FRAMES));
    end
    @(negedge clk_reg);
    expect_reg(FRAMES, 32'(LINEAR_FRAMES), what);
    expect_reg(ENGINE_FRAMES, 32'(LINEAR_FRAMES), what);
    expect_reg(ENGINE_CYCLES, 32'(LINEAR_FRAMES * ENGINE_FRAME_CYCLES), what);
    for (int s = 0; s < 5; s++) begin
      expect_reg(DROPS + 8'(4 * s), 32'd0, what);
    end
    for (int s = 1; s < 5; s++) begin
      expect_reg(FRAMES + 8'(4 * s), 32'd0, what);
    end
    expect_reg(IRQ_STATUS, 32'd0, what);
    expect_reg(STATUS, 32'h0000_0100, what);
    irq_watch = 1'b0;
  endtask

  // one position
  int failed_positions = 0;
  int positions = 0;

  // +only=NAME runs one position, +only=p1.disabled. every position of that pass
  string only = "";

  function automatic bit chosen(input string name);
    if (only == "" || only == name) begin
      return 1'b1;
    end
    return only[only.len() - 1] == "." && name.len() >= only.len() && name.substr(0, only.len() - 1) == only;
  endfunction

  function automatic string offset_text(input realtime offset);
    if (offset < 0.0) begin
      return "none";
    end
    return $sformatf("+%0.0f ns", offset);
  endfunction

  task automatic run_position(input int phase, input int kind, input int cycle);
    string what;
    string where;
    string anchor;
    string held;
    string verdict;
    int errors_before;

    anchor = "ack";
    if (kind == AT_REQUEST) begin
      anchor = "request";
    end
    held = "disabled";
    if (channels_held == CHANNELS) begin
      held = "enabled";
    end
    what = $sformatf("p%0d.%s.%s+%0d", phase, held, anchor, cycle);
    if (!chosen(what)) begin
      return;
    end
    if (kind == AT_ACK) begin
      where = "acknowledge high";
    end else if (cycle < request_cycles) begin
      where = "request high";
    end else if (cycle == request_cycles) begin
      where = "status loaded, request low";
    end else begin
      where = "between transfers";
    end
    errors_before = errors;
    start_from_reset();
    build_counts();
    place_reset(kind, cycle);
    read_after_reset(what);
    check_after_reset(what);
    positions++;
    if (errors != errors_before) begin
      failed_positions++;
    end
    verdict = "PASS";
    if (errors != errors_before) begin
      verdict = $sformatf("FAIL (%0d errors)", errors - errors_before);
    end
    $display("position %s (%s): reset %0.1f ns after the request rose; first read +%0.0f ns (%s), last old %s, first cleared %s, bound read +%0.0f ns: %s",
             what, where, reset_start - request_rise_ns, first_read_ns, first_read_kind, offset_text(last_old_ns),
             offset_text(first_clear_ns), bound_read_ns, verdict);
  endtask

  // a run with no reset, to measure the transfer
  task automatic run_probe();
    start_from_reset();
    build_counts();
    measure_transfer();
    #(SETTLE_NS);
    @(negedge clk_reg);
    for (int w = 0; w < STATUS_WORDS; w++) begin
      expect_reg(STATUS_ADDRESSES[w], start_values[w], "without a reset");
    end
  endtask

  // watchdog
  initial begin
    #(80.0e6);
    fail("watchdog: the run is still going after 80 ms");
    $fatal(1, "foa_status_reset_tb watchdog");
  end

  initial begin
    string pass_name;
    string held_name;
    void'($value$plusargs("only=%s", only));

    for (int phase = 0; phase < PHASES; phase++) begin
      for (int held = 0; held < 2; held++) begin
        reg_phase_ns = REG_PHASES_NS[phase];
        channels_held = CHANNELS;
        held_name = "enabled";
        if (held == 1) begin
          channels_held = 32'd0;
          held_name = "disabled";
        end
        pass_name = $sformatf("p%0d.%s.", phase, held_name);
        if (!chosen(pass_name) && (only.len() < pass_name.len() || only.substr(0, pass_name.len() - 1) != pass_name)) begin
          continue;
        end
        note($sformatf("phase %0d: clk_reg starts %0.1f ns after clk, CHAN_EN %02h through the reset",
                       phase, reg_phase_ns, channels_held));
        run_probe();
        if (request_cycles == 0 || ack_cycles == 0) begin
          fail("no status transfer found");
        end
        for (int cycle = 0; cycle < round_cycles; cycle++) begin
          run_position(phase, AT_REQUEST, cycle);
        end
        for (int cycle = 0; cycle < ack_cycles; cycle++) begin
          run_position(phase, AT_ACK, cycle);
        end
      end
    end

    note($sformatf("%0d of %0d reset positions failed, %0d errors, %0.0f us simulated",
                   failed_positions, positions, errors, $realtime / 1000.0));
    if (errors == 0 && positions > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d reset positions failed", failed_positions, positions);
      $fatal(1, "foa_status_reset_tb failed");
    end
    $finish;
  end

endmodule
