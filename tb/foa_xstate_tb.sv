`timescale 1ns/1ps
// Four-state run of foa: control outputs must stay known from reset on
module foa_xstate_tb;

  localparam real CLK_HALF_NS = 4.521;
  localparam real REG_HALF_NS = 10.4165;
  localparam real RESET_NS = 100.0;
  localparam int RUN_CYCLES = 7000;
  localparam int ACK_TIMEOUT = 16;
  localparam int REPORT_LIMIT = 20;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CHAN_EN = 8'h04;
  localparam logic [7:0] IRQ_EN = 8'h08;
  localparam logic [7:0] IRQ_STATUS = 8'h0C;
  localparam logic [7:0] STAGE_CFG = 8'h10;
  localparam logic [7:0] STATUS = 8'h24;
  localparam logic [7:0] DROPS = 8'h28;
  localparam logic [7:0] FRAMES = 8'h40;
  localparam logic [7:0] ENGINE_FRAMES = 8'h5C;

  // hop 4, one frame a record, exponential shift 2
  localparam logic [31:0] FAST_STAGE = 32'h0002_0002;

  // clocks
  logic clk = 1'b0;
  logic clk_reg = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(2.7);
    forever #(REG_HALF_NS) clk_reg = ~clk_reg;
  end

  // design
  logic        rst_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [26:0] smp_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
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

  // unknown values
  bit armed = 1'b0;
  int unknowns = 0;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("BENCH FAIL: %s at %0t ps", message, $time);
    end
  endfunction

  function automatic void expect_known(input string name, input logic [63:0] value, input string edge_name);
    if ($isunknown(value)) begin
      unknowns++;
      fail($sformatf("%s is %0b at a %s edge", name, value, edge_name));
    end
  endfunction

  always @(posedge clk) begin
    if (armed) begin
      expect_known("smp_ready", 64'(smp_ready), "clk");
      expect_known("res_valid", 64'(res_valid), "clk");
      expect_known("res_last", 64'(res_last), "clk");
      expect_known("reg_ack", 64'(reg_ack), "clk");
      expect_known("reg_irq", 64'(reg_irq), "clk");
`ifndef SCAN_OUT_FREE
      expect_known("scan_out", 64'(scan_out), "clk");
`endif
      if (res_valid === 1'b1) begin
        expect_known("res_data", res_data, "clk");
      end
    end
  end

  always @(posedge clk_reg) begin
    if (armed) begin
      expect_known("smp_ready", 64'(smp_ready), "clk_reg");
      expect_known("res_valid", 64'(res_valid), "clk_reg");
      expect_known("res_last", 64'(res_last), "clk_reg");
      expect_known("reg_ack", 64'(reg_ack), "clk_reg");
      expect_known("reg_irq", 64'(reg_irq), "clk_reg");
`ifndef SCAN_OUT_FREE
      expect_known("scan_out", 64'(scan_out), "clk_reg");
`endif
      if (reg_ack === 1'b1) begin
        expect_known("reg_rdata", 64'(reg_rdata), "clk_reg");
      end
    end
  end

  // sample source, channels 0 to 3 with only some of them enabled
  bit feeding = 1'b0;
  int samples = 0;
  int stalls = 0;

  always @(posedge clk) begin
    if (smp_valid && smp_ready) begin
      samples++;
    end
    if (smp_valid && smp_ready !== 1'b1) begin
      stalls++;
    end
    if (!smp_valid || smp_ready) begin
      smp_valid <= feeding && ($urandom_range(0, 2) != 0);
      smp_data <= {3'($urandom_range(0, 3)), 24'($urandom)};
    end
  end

  // result sink
  int words = 0;
  int records = 0;

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready) begin
      words++;
      if (res_last === 1'b1) begin
        records++;
      end
    end
    res_ready <= ($urandom_range(0, 3) != 0);
  end

  // cycle count and watchdog
  int dut_cycles = 0;

  always @(posedge clk) begin
    dut_cycles++;
    if (dut_cycles > 4 * RUN_CYCLES) begin
      $display("BENCH FAIL: watchdog at %0d cycles", dut_cycles);
      $fatal(1, "foa_xstate_tb watchdog");
    end
  end

  // register host
  int acks = 0;
  logic [31:0] read_data;

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address %02h", address));
    end else begin
      acks++;
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
    @(posedge clk_reg);
  endtask

  task automatic configure(input logic [7:0] channels);
    for (int stage = 0; stage < 5; stage++) begin
      reg_access(1'b1, STAGE_CFG + 8'(4 * stage), FAST_STAGE);
    end
    reg_access(1'b1, IRQ_EN, 32'h1F);
    reg_access(1'b1, CHAN_EN, {24'd0, channels});
  endtask

  task automatic poll(input int rounds);
    repeat (rounds) begin
      reg_access(1'b0, STATUS, '0);
      reg_access(1'b0, DROPS, '0);
      reg_access(1'b0, FRAMES, '0);
      reg_access(1'b0, ENGINE_FRAMES, '0);
      reg_access(1'b0, IRQ_STATUS, '0);
      if (reg_irq === 1'b1) begin
        reg_access(1'b1, IRQ_STATUS, read_data);
      end
      reg_access(1'b0, 8'h60 + 8'($urandom_range(0, 7) * 4), '0);
    end
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Both resets are applied together at time zero, so checking starts once
  // they have been held for their minimum length.
  initial begin
    int main_extra;
    int reg_extra;

    main_extra = $urandom_range(0, 40);
    reg_extra = $urandom_range(0, 40);
    #(RESET_NS);
    armed = 1'b1;
    fork
      begin
        #(main_extra);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(reg_extra);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join

    // traffic on four channels, three of them enabled
    wait_clk(20);
    reg_access(1'b0, ID, '0);
    configure(8'h07);
    feeding = 1'b1;
    poll(25);

    // register domain alone, in mid-traffic
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    #(RESET_NS);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_access(1'b0, STATUS, '0);
    configure(8'h0B);
    poll(15);

    // main domain alone, in mid-traffic
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    reg_access(1'b0, STATUS, '0);

    while (dut_cycles < RUN_CYCLES) begin
      poll(1);
    end
    feeding = 1'b0;
    wait_clk(50);

    $display("bench: %0d cycles, %0d samples (%0d cycles held off), %0d result words in %0d records, %0d register accesses",
             dut_cycles, samples, stalls, words, records, acks);
    if (records == 0) begin
      fail("no record left the block, so the result path was not exercised");
    end
    if (unknowns == 0 && errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL: %0d unknown values, %0d errors", unknowns, errors);
    $fatal(1, "foa_xstate_tb failed");
  end

endmodule
