// Unit testbench for the register block and its clock-domain crossings
module foa_regs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int ENGINES = 2;

  localparam int STAGES = 5;
  localparam real CLK_HALF = 4.521;
  localparam real CLK_REG_HIGH = 10.416;
  localparam real CLK_REG_LOW = 10.417;
  localparam real RESET_NS = 100.0;
  localparam logic [3:0] HOP_MIN = (ENGINES == 1) ? 4'd3 : 4'd2;
  localparam logic [31:0] ID_VALUE = {16'h464F, 8'h01, 8'(ENGINES)};

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CHAN_EN = 8'h04;
  localparam logic [7:0] ADDR_IRQ_EN = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_STAGE_CFG = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h24;
  localparam logic [7:0] ADDR_DROPS = 8'h28;
  localparam logic [7:0] ADDR_FRAMES = 8'h40;
  localparam logic [7:0] ADDR_ENGINE_CYCLES = 8'h58;
  localparam logic [7:0] ADDR_ENGINE_FRAMES = 8'h5C;

  localparam logic [67:0] RESET_CONFIG = {8'h00, {STAGES{4'h6}}, 20'h0, 20'h0};

  // clocks and resets
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_pin_n = 1'b1;
  logic rst_reg_pin_n = 1'b1;
  logic main_rst_n;
  logic reg_rst_n;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3.1;
    forever begin
      clk_reg = 1'b1;
      #(CLK_REG_HIGH);
      clk_reg = 1'b0;
      #(CLK_REG_LOW);
    end
  end

  foa_reset_sync u_main_reset (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (main_rst_n)
  );

  foa_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_pin_n),
    .test_mode (1'b0),
    .rst_out_n (reg_rst_n)
  );

  // device under test
  logic               reg_req = 1'b0;
  logic               reg_we = 1'b0;
  logic [7:0]         reg_addr = '0;
  logic [31:0]        reg_wdata = '0;
  logic               reg_ack;
  logic [31:0]        reg_rdata;
  logic               reg_irq;
  logic [7:0]         cfg_chan_en;
  logic [19:0]        cfg_hop_log2;
  logic [19:0]        cfg_lin_log2;
  logic [19:0]        cfg_exp_shift;
  logic [7:0]         clearing = '0;
  logic               drop_valid = 1'b0;
  logic [2:0]         drop_stage = '0;
  logic               frame_valid = 1'b0;
  logic [2:0]         frame_stage = '0;
  logic [ENGINES-1:0] engine_busy = '0;
  logic [ENGINES-1:0] engine_done = '0;

  foa_regs #(
    .ENGINES (ENGINES)
  ) dut (
    .clk_reg       (clk_reg),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (1'b0),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .clk           (clk),
    .main_rst_n    (main_rst_n),
    .cfg_chan_en   (cfg_chan_en),
    .cfg_hop_log2  (cfg_hop_log2),
    .cfg_lin_log2  (cfg_lin_log2),
    .cfg_exp_shift (cfg_exp_shift),
    .clearing      (clearing),
    .drop_valid    (drop_valid),
    .drop_stage    (drop_stage),
    .frame_valid   (frame_valid),
    .frame_stage   (frame_stage),
    .engine_busy   (engine_busy),
    .engine_done   (engine_done)
  );

  int errors = 0;
  bit powered_up = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  function automatic int count_ones(input logic [ENGINES-1:0] bits);
    count_ones = 0;
    for (int e = 0; e < ENGINES; e++) begin
      count_ones += int'(bits[e]);
    end
  endfunction

  // register model
  logic [7:0]             model_chan_en;
  logic [4:0]             model_irq_en;
  logic [4:0]             model_irq_status;
  logic [STAGES-1:0][3:0] model_hop;
  logic [STAGES-1:0][3:0] model_lin;
  logic [STAGES-1:0][3:0] model_exp;

  function automatic logic [3:0] clamp_hop(input logic [3:0] value);
    if (value < HOP_MIN) begin
      return HOP_MIN;
    end
    if (value > 4'd8) begin
      return 4'd8;
    end
    return value;
  endfunction

  function automatic logic [67:0] model_config();
    return {model_chan_en, model_hop, model_lin, model_exp};
  endfunction

  task automatic model_reset();
    model_chan_en = '0;
    model_irq_en = '0;
    model_irq_status = '0;
    model_hop = {STAGES{4'h6}};
    model_lin = '0;
    model_exp = '0;
  endtask

  always @(negedge reg_rst_n) begin
    model_reset();
  end

  task automatic model_write(input logic [7:0] address, input logic [31:0] data);
    int word;
    word = int'(address[7:2]);
    case (word)
      1: model_chan_en = data[7:0];
      2: model_irq_en = data[4:0];
      3: model_irq_status = model_irq_status & ~data[4:0];
      4, 5, 6, 7, 8: begin
        model_hop[word-4] = clamp_hop(data[3:0]);
        model_lin[word-4] = data[11:8];
        model_exp[word-4] = data[19:16];
      end
      default: ;
    endcase
  endtask

  // value that a read of a configuration or unmapped word must return
  function automatic logic [31:0] model_read(input int word);
    case (word)
      0: return ID_VALUE;
      1: return 32'(model_chan_en);
      2: return 32'(model_irq_en);
      3: return 32'(model_irq_status);
      4, 5, 6, 7, 8: return {12'd0, model_exp[word-4], 4'd0, model_lin[word-4], 4'd0, model_hop[word-4]};
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit is_status_word(input int word);
    return (word == 9) || (word >= 10 && word <= 14) || (word >= 16 && word <= 20) || word == 22 || word == 23;
  endfunction

  // host
  task automatic host_delay();
    #(0.5 + $urandom_range(8000) / 1000.0);
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;
    @(posedge clk_reg);
    host_delay();
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = {address[7:2], 2'($urandom)};
    reg_wdata = write ? data : $urandom;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < 400);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for address %02h", address));
    end
    result = reg_rdata;
    if (write) begin
      model_write(address, data);
    end
    @(posedge clk_reg);
    host_delay();
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string where);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected) begin
      fail($sformatf("%s: address %02h read %08h, expected %08h", where, address, value, expected));
    end
  endtask

  task automatic check_config_registers(input string where);
    for (int word = 0; word < 9; word++) begin
      if (word != 3) begin
        expect_register(8'(4 * word), model_read(word), where);
      end
    end
  endtask

  // ack timing: one cycle, two edges after the edge that first sees reg_req
  logic [2:0] ack_due = '0;
  bit         req_was_high = 1'b0;
  int         edges_since_reset = 0;
  int         accesses = 0;
  int         accesses_as_reset_ends = 0;

  always @(posedge clk_reg) begin
    if (powered_up) begin
      if (!reg_rst_n) begin
        if (reg_ack) begin
          fail("reg_ack high in reset");
        end
        ack_due = '0;
        req_was_high = 1'b0;
        edges_since_reset = 0;
      end else begin
        if (reg_ack != ack_due[2]) begin
          fail($sformatf("reg_ack is %0d where the timing rule gives %0d", reg_ack, ack_due[2]));
        end
        ack_due = {ack_due[1:0], reg_req && !req_was_high};
        if (reg_req && !req_was_high) begin
          accesses++;
          if (edges_since_reset == 0) begin
            accesses_as_reset_ends++;
          end
        end
        req_was_high = reg_req;
        edges_since_reset++;
      end
    end
  end

  always @(posedge reg_ack) begin
    if (!reg_rst_n) begin
      fail("reg_ack rose in reset");
    end
  end

  // reg_irq follows IRQ_STATUS and IRQ_EN
  always @(negedge clk_reg) begin
    if (powered_up && reg_rst_n && reg_irq != |(dut.irq_status & dut.irq_en)) begin
      fail("reg_irq differs from IRQ_STATUS & IRQ_EN");
    end
  end

  // every configuration that reaches the main domain must be one that the registers held
  logic [67:0] registers_now;
  logic [67:0] shadow_now;
  logic [67:0] held_configs [$];
  int          shadow_changes = 0;

  assign registers_now = {dut.chan_en, dut.hop_log2, dut.lin_log2, dut.exp_shift};
  assign shadow_now = {cfg_chan_en, cfg_hop_log2, cfg_lin_log2, cfg_exp_shift};

  initial begin
    held_configs.push_back(RESET_CONFIG);
  end

  always @(registers_now) begin
    held_configs.push_back(registers_now);
  end

  function automatic bit config_was_held(input logic [67:0] value);
    for (int i = held_configs.size() - 1; i >= 0; i--) begin
      if (held_configs[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Checks wait 1 ps, because a reset pin that falls on a clock edge can let the shadow load and
  // reset in one time step.
  always @(shadow_now) begin
    #0.001;
    if (powered_up) begin
      shadow_changes++;
      if (!main_rst_n) begin
        if (shadow_now != RESET_CONFIG) begin
          fail("configuration shadow in reset is not the reset configuration");
        end
      end else if (!config_was_held(shadow_now)) begin
        fail($sformatf("configuration shadow %017h was never held by the registers", shadow_now));
      end
    end
  end

  // every status that reaches the register domain must be one that the main counters held
  logic [383:0] counters_now;
  logic [383:0] status_now;
  logic [383:0] counter_history [$];
  int           status_changes = 0;

  assign counters_now = {dut.u_main.drop_count, dut.u_main.frame_count, dut.u_main.cycle_count,
                         dut.u_main.done_count};
  assign status_now = {dut.drops, dut.frames, dut.engine_cycles, dut.engine_frames};

  always @(counters_now) begin
    counter_history.push_back(counters_now);
    if (counter_history.size() > 40000) begin
      void'(counter_history.pop_front());
    end
  end

  function automatic bit counters_were_held(input logic [383:0] value);
    for (int i = counter_history.size() - 1; i >= 0; i--) begin
      if (counter_history[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(status_now) begin
    #0.001;
    if (powered_up && reg_rst_n) begin
      status_changes++;
      if (!counters_were_held(status_now)) begin
        fail("status registers hold counts that the main domain never held together");
      end
    end
  end

  // The register side copies a status load only when the snapshot differs from its registers, so
  // the bench must see loads that copy and loads that skip.
  int status_copies = 0;
  int status_skips = 0;

  always @(negedge clk_reg) begin
    if (powered_up && reg_rst_n && dut.status_load) begin
      if (dut.status_copy) begin
        status_copies++;
      end else begin
        status_skips++;
      end
    end
  end

  // main-domain events and their expected counts
  bit          events_on = 1'b0;
  bit          events_full = 1'b0;
  int          single_drop = -1;
  int          single_frame = -1;
  logic [31:0] model_drops [STAGES];
  logic [31:0] model_frames [STAGES];
  logic [31:0] model_cycles;
  logic [31:0] model_done;

  task automatic model_counters_clear();
    for (int s = 0; s < STAGES; s++) begin
      model_drops[s] = '0;
      model_frames[s] = '0;
    end
    model_cycles = '0;
    model_done = '0;
  endtask

  always @(posedge clk) begin
    if (!main_rst_n) begin
      model_counters_clear();
    end else begin
      if (drop_valid) begin
        model_drops[drop_stage] += 32'd1;
      end
      if (frame_valid) begin
        model_frames[frame_stage] += 32'd1;
      end
      model_cycles += 32'(count_ones(engine_busy));
      model_done += 32'(count_ones(engine_done));
    end

    if (events_full) begin
      drop_valid <= 1'b1;
      drop_stage <= 3'($urandom_range(STAGES - 1));
      frame_valid <= 1'b1;
      frame_stage <= 3'($urandom_range(STAGES - 1));
      engine_busy <= '1;
      engine_done <= '1;
    end else if (events_on) begin
      drop_valid <= ($urandom_range(99) < 20);
      drop_stage <= 3'($urandom_range(STAGES - 1));
      frame_valid <= ($urandom_range(99) < 30);
      frame_stage <= 3'($urandom_range(STAGES - 1));
      engine_busy <= ENGINES'($urandom);
      engine_done <= ENGINES'($urandom) & ENGINES'($urandom) & ENGINES'($urandom);
    end else begin
      drop_valid <= (single_drop >= 0);
      drop_stage <= 3'(single_drop);
      frame_valid <= (single_frame >= 0);
      frame_stage <= 3'(single_frame);
      engine_busy <= '0;
      engine_done <= '0;
      single_drop = -1;
      single_frame = -1;
    end
  end

  task automatic check_counters(input string where);
    for (int s = 0; s < STAGES; s++) begin
      expect_register(ADDR_DROPS + 8'(4 * s), model_drops[s], where);
      expect_register(ADDR_FRAMES + 8'(4 * s), model_frames[s], where);
    end
    expect_register(ADDR_ENGINE_CYCLES, model_cycles, where);
    expect_register(ADDR_ENGINE_FRAMES, model_done, where);
  endtask

  task automatic settle();
    #3000;
  endtask

  task automatic wait_config_arrives(input string where);
    int cycles;
    cycles = 0;
    while (shadow_now != model_config() && cycles < 500) begin
      @(posedge clk);
      cycles++;
    end
    if (shadow_now != model_config()) begin
      fail($sformatf("%s: configuration %017h did not arrive, shadow %017h", where, model_config(),
                     shadow_now));
    end
  endtask

  // random configuration that differs from the reset values in every register
  task automatic write_random_config();
    logic [31:0] data;
    write_register(ADDR_CHAN_EN, 32'($urandom_range(255, 1)));
    for (int s = 0; s < STAGES; s++) begin
      data = ($urandom & 32'h000E_0E00) | 32'h0001_0100 | 32'(HOP_MIN + 4'($urandom_range(1)));
      write_register(ADDR_STAGE_CFG + 8'(4 * s), data);
    end
  endtask

  // register domain reset values, main domain held in reset so no status arrives
  task automatic test_reset_values();
    for (int word = 0; word < 64; word++) begin
      expect_register(8'(4 * word), is_status_word(word) ? 32'd0 : model_read(word), "reset value");
    end
  endtask

  task automatic test_access_types();
    logic [31:0] value;
    for (int round = 0; round < 20; round++) begin
      write_register(ADDR_CHAN_EN, $urandom);
      write_register(ADDR_IRQ_EN, $urandom);
      for (int s = 0; s < STAGES; s++) begin
        write_register(ADDR_STAGE_CFG + 8'(4 * s), $urandom);
      end
      check_config_registers("read back");
    end

    // read-only and unmapped words ignore writes
    for (int word = 0; word < 64; word++) begin
      if (word == 0 || word >= 9) begin
        write_register(8'(4 * word), $urandom);
      end
    end
    check_config_registers("after writes to read-only words");
    for (int word = 9; word < 64; word++) begin
      read_register(8'(4 * word), value);
      if (!is_status_word(word) && value != 32'd0) begin
        fail($sformatf("unmapped address %02h reads %08h", 4 * word, value));
      end
    end
    expect_register(ADDR_STATUS, 32'h100, "STATUS with no channel clearing");
    expect_register(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS with no drops");
  endtask

  task automatic test_hop_clamp();
    logic [31:0] data;
    for (int value = 0; value < 16; value++) begin
      for (int s = 0; s < STAGES; s++) begin
        data = ($urandom & 32'hFFFF_FFF0) | 32'(value);
        write_register(ADDR_STAGE_CFG + 8'(4 * s), data);
        expect_register(ADDR_STAGE_CFG + 8'(4 * s),
                        {12'd0, data[19:16], 4'd0, data[11:8], 4'd0, clamp_hop(4'(value))}, "hop clamp");
      end
    end
    wait_config_arrives("clamped hop");
  endtask

  task automatic test_config_transfer();
    for (int round = 0; round < 10; round++) begin
      write_register(ADDR_CHAN_EN, $urandom);
      for (int s = 0; s < STAGES; s++) begin
        if ($urandom_range(1) == 1) begin
          write_register(ADDR_STAGE_CFG + 8'(4 * s), $urandom);
        end
      end
      wait_config_arrives("configuration transfer");
    end
  endtask

  task automatic test_status_transfer();
    for (int round = 0; round < 4; round++) begin
      clearing = 8'($urandom);
      events_on = 1'b1;
      #($urandom_range(20000, 2000));
      events_on = 1'b0;
      settle();
      check_counters("counters after traffic");
      expect_register(ADDR_STATUS, {23'd0, 1'b1, clearing}, "STATUS clearing bits");
    end
    clearing = '0;
  endtask

  // A snapshot that differs from the status registers only in its clearing flags must still be
  // copied, because the counts alone would let the register side skip it.
  task automatic test_clearing_alone();
    logic [7:0] previous;
    settle();
    for (int round = 0; round < 8; round++) begin
      previous = clearing;
      clearing = 8'($urandom);
      while (clearing == previous) begin
        clearing = 8'($urandom);
      end
      settle();
      expect_register(ADDR_STATUS, {23'd0, 1'b1, clearing},
                      "STATUS after a change of the clearing flags alone");
    end
    check_counters("counters after changes of the clearing flags alone");
    clearing = '0;
    settle();
    expect_register(ADDR_STATUS, 32'h100, "STATUS after the clearing flags fall");
  endtask

  // Preload the counters near the top with force and release, which leaves the forced value in the
  // flops, so that the bench sees them wrap.
  task automatic test_counter_wrap();
    @(negedge clk);
    force dut.u_main.drop_count = {STAGES{32'hFFFF_FFF8}};
    force dut.u_main.frame_count = {STAGES{32'hFFFF_FFF8}};
    force dut.u_main.cycle_count = 32'hFFFF_FFF0;
    force dut.u_main.done_count = 32'hFFFF_FFF8;
    #1.0;
    release dut.u_main.drop_count;
    release dut.u_main.frame_count;
    release dut.u_main.cycle_count;
    release dut.u_main.done_count;
    for (int s = 0; s < STAGES; s++) begin
      model_drops[s] = 32'hFFFF_FFF8;
      model_frames[s] = 32'hFFFF_FFF8;
    end
    model_cycles = 32'hFFFF_FFF0;
    model_done = 32'hFFFF_FFF8;
    events_on = 1'b1;
    #2000;
    events_on = 1'b0;
    settle();
    check_counters("counters after wrapping");
  endtask

  task automatic drop_once(input int stage);
    @(negedge clk);
    single_drop = stage;
    @(negedge clk);
  endtask

  task automatic test_interrupts();
    write_register(ADDR_IRQ_EN, 32'h1F);
    write_register(ADDR_IRQ_STATUS, 32'h1F);
    settle();
    expect_register(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after clearing");
    if (reg_irq) begin
      fail("reg_irq high with IRQ_STATUS clear");
    end

    for (int s = 0; s < STAGES; s++) begin
      drop_once(s);
      settle();
      model_irq_status = 5'(1 << s);
      expect_register(ADDR_IRQ_STATUS, 32'(model_irq_status), "drop flag");
      if (!reg_irq) begin
        fail("reg_irq low after a drop");
      end
      write_register(ADDR_IRQ_STATUS, 32'h1F & ~32'(model_irq_status) | 32'hFFFF_FFE0);
      expect_register(ADDR_IRQ_STATUS, 32'(model_irq_status), "write of zero to a flag");
      write_register(ADDR_IRQ_STATUS, 32'(model_irq_status));
      expect_register(ADDR_IRQ_STATUS, 32'd0, "flag cleared");
      settle();
      expect_register(ADDR_IRQ_STATUS, 32'd0, "flag stays clear with no new drop");
      if (reg_irq) begin
        fail("reg_irq high after the flag was cleared");
      end
    end

    // a drop in any cycle around the main domain's exchange raises its flag
    for (int offset = 0; offset < 40; offset++) begin
      @(posedge dut.transfer_req);
      repeat (offset) @(posedge clk);
      drop_once(offset % STAGES);
      settle();
      model_irq_status = 5'(1 << (offset % STAGES));
      expect_register(ADDR_IRQ_STATUS, 32'(model_irq_status), "drop next to an exchange");
      write_register(ADDR_IRQ_STATUS, 32'h1F);
    end

    // a masked flag raises no interrupt until it is enabled
    write_register(ADDR_IRQ_EN, 32'h0F);
    drop_once(4);
    settle();
    model_irq_status = 5'h10;
    expect_register(ADDR_IRQ_STATUS, 32'h10, "masked drop flag");
    if (reg_irq) begin
      fail("reg_irq high for a masked stage");
    end
    write_register(ADDR_IRQ_EN, 32'h1F);
    if (!reg_irq) begin
      fail("reg_irq low after enabling a set flag");
    end
    write_register(ADDR_IRQ_STATUS, 32'h10);

    // frames set no flag, and neither does a main-domain reset that clears nonzero drop counts
    single_frame = 2;
    settle();
    expect_register(ADDR_IRQ_STATUS, 32'd0, "flags after a frame");
    rst_pin_n = 1'b0;
    #(RESET_NS);
    rst_pin_n = 1'b1;
    settle();
    expect_register(ADDR_IRQ_STATUS, 32'd0, "flags after a main reset");
    check_counters("counters after a main reset");
  endtask

  // Resets of one domain or both, for the minimum length, placed at each offset into a transfer while
  // the host writes and the events run. The host has an access open as each register reset ends.
  localparam int RESET_REGISTER = 0;
  localparam int RESET_MAIN = 1;
  localparam int RESET_BOTH = 2;

  bit   reset_started = 1'b0;
  real  round_trip_ns = 0.0;

  task automatic measure_round_trip();
    realtime start;
    @(posedge dut.transfer_req);
    start = $realtime;
    repeat (10) @(posedge dut.transfer_req);
    round_trip_ns = ($realtime - start) / 10.0;
    $display("configuration round trip %0.1f ns", round_trip_ns);
  endtask

  task automatic reset_trial(input int variant, input real offset, input real length);
    logic [31:0] value;
    write_random_config();
    wait_config_arrives("before a reset trial");
    events_on = 1'b1;
    reset_started = 1'b0;
    @(posedge dut.transfer_req);
    fork
      begin
        #(offset);
        reset_started = 1'b1;
        if (variant != RESET_MAIN) begin
          rst_reg_pin_n = 1'b0;
        end
        if (variant != RESET_REGISTER) begin
          rst_pin_n = 1'b0;
          events_full = 1'b1;
        end
        #(length);
        rst_reg_pin_n = 1'b1;
        rst_pin_n = 1'b1;
        repeat (4) @(posedge clk);
        events_full = 1'b0;
      end
      begin
        while (!reset_started) begin
          write_register(ADDR_STAGE_CFG + 8'(4 * $urandom_range(STAGES - 1)), $urandom);
        end
        if (variant != RESET_MAIN) begin
          read_register(ADDR_CHAN_EN, value);
          if (value != 32'd0) begin
            fail("CHAN_EN read as the register reset ends is not 0");
          end
        end
      end
    join
    #($urandom_range(1000));
    events_on = 1'b0;
    wait_config_arrives($sformatf("reset trial %0d at %0.3f ns", variant, offset));
    settle();
    expect_register(ADDR_STATUS, 32'h100, "STATUS after a reset trial");
    check_counters($sformatf("counters, reset trial %0d at %0.3f ns", variant, offset));
  endtask

  task automatic test_reset_sweep(input int variant, input int trials);
    for (int trial = 0; trial < trials; trial++) begin
      reset_trial(variant, trial * (round_trip_ns + 40.0) / trials, RESET_NS);
    end
    for (int trial = 0; trial < 5; trial++) begin
      reset_trial(variant, $urandom_range(500), RESET_NS + $urandom_range(300));
    end
  endtask

  initial begin
    int trials;
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 160;
    end

    // Flops start random, and a reset that is low from the start only acts at a clock edge in
    // simulation, so checks begin once both resets have seen a few edges.
    model_reset();
    model_counters_clear();
    #1.0;
    rst_pin_n = 1'b0;
    rst_reg_pin_n = 1'b0;
    #(RESET_NS);
    powered_up = 1'b1;
    #(2.0 * RESET_NS);

    rst_reg_pin_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    test_reset_values();
    rst_pin_n = 1'b1;
    settle();
    expect_register(ADDR_STATUS, 32'h100, "STATUS once the main domain runs");
    if (shadow_now != RESET_CONFIG) begin
      fail("configuration shadow is not the reset configuration");
    end

    test_access_types();
    test_hop_clamp();
    test_config_transfer();
    test_status_transfer();
    test_clearing_alone();
    test_counter_wrap();
    test_interrupts();

    measure_round_trip();
    test_reset_sweep(RESET_REGISTER, trials);
    test_reset_sweep(RESET_MAIN, trials);
    test_reset_sweep(RESET_BOTH, trials);

    $display("accesses %0d (%0d as a register reset ends), shadow changes %0d, status changes %0d",
             accesses, accesses_as_reset_ends, shadow_changes, status_changes);
    $display("status loads %0d copied, %0d skipped", status_copies, status_skips);
    if (accesses_as_reset_ends < 2 * trials) begin
      fail("too few accesses in the first cycle after a register reset");
    end
    if (status_copies == 0 || status_skips == 0) begin
      fail("status loads were not seen both to copy and to skip");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
