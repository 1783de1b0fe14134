--- a/tb/foa_tb_source.sv
+++ b/tb/foa_tb_source.sv
@@ -20,12 +20,14 @@
 
   logic [63:0] case_words [CASE_WORDS];
   string test_name;
+  string case_folder;
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    $readmemh({"tests/cases/bench/", test_name, ".hex"}, case_words);
+    case_folder = (test_name == "address_error") ? "tests/cases/eco/" : "tests/cases/bench/";
+    $readmemh({case_folder, test_name, ".hex"}, case_words);
   end
 
   int unsigned base;
--- a/tb/foa_tb_checker.sv
+++ b/tb/foa_tb_checker.sv
@@ -39,12 +39,14 @@
 
   logic [63:0] case_words [CASE_WORDS];
   string test_name;
+  string case_folder;
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    $readmemh({"tests/cases/bench/", test_name, ".hex"}, case_words);
+    case_folder = (test_name == "address_error") ? "tests/cases/eco/" : "tests/cases/bench/";
+    $readmemh({case_folder, test_name, ".hex"}, case_words);
   end
 
   logic [63:0] words [17];
--- a/tb/foa_tb.sv
+++ b/tb/foa_tb.sv
@@ -33,6 +33,8 @@
   localparam logic [7:0] ENGINE_CYCLES = 8'h58;
   localparam logic [7:0] ENGINE_FRAMES = 8'h5C;
   localparam logic [31:0] STAGE_RESET = 32'h0000_0006;
+  localparam logic [23:0] ID_HIGH = 24'h464F02;
+  localparam logic [31:0] ADDRESS_ERROR = 32'h0000_0020;
 
   // clocks
   real clk_period_ns;
@@ -169,6 +171,7 @@
   // case file
   logic [63:0] case_words [CASE_WORDS];
   string test_name;
+  string case_folder;
   int seed;
 
   function automatic longint param(input int index);
@@ -275,6 +278,7 @@
   // register port host
   int ack_edges = 0;
   longint last_ack_cycle = 0;
+  logic irq_at_ack = 1'b0;
   logic [31:0] shadow_chan_en = '0;
   logic [31:0] shadow_stage [5];
 
@@ -303,6 +307,7 @@
       end
     end
     result = reg_rdata;
+    irq_at_ack = reg_irq;
     ack_edges = edges;
     last_ack_cycle = cycle;
     reg_req <= 1'b0;
@@ -574,7 +579,7 @@
     release_cycle = cycle;
     forget_registers();
     reg_read(ID, value);
-    if (value[31:8] !== 24'h464F01) begin
+    if (value[31:8] !== ID_HIGH) begin
       fail($sformatf("ID reads %08h", value));
     end
     if (value[7:0] < 8'd2 || value[7:0] > 8'd3) begin
@@ -636,8 +641,118 @@
     end
   endtask
 
+  // Writes to unused words set IRQ_STATUS bit 5 and nothing else. The caller leaves no flag set,
+  // and the enables and configuration come back as they were.
+  task automatic check_address_errors();
+    logic [7:0] unused [4];
+    logic [31:0] data [4];
+    logic [7:0] read_only [6];
+    logic [31:0] value;
+    logic [31:0] enables;
+    logic [31:0] channels;
+    logic [31:0] stages [5];
+    int latency;
+
+    unused = '{8'h3C, 8'h57, 8'h60, 8'hFC};
+    data = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0020, 32'h5A5A_A5A5};
+    read_only = '{ID, STATUS, DROPS + 8'd16, FRAMES + 8'd16, ENGINE_CYCLES, ENGINE_FRAMES};
+
+    reg_read(ID, value);
+    latency = ack_edges;
+    if (value[31:8] !== ID_HIGH) begin
+      fail($sformatf("address error: ID reads %08h, expected version 2", value));
+    end
+    reg_read(IRQ_EN, enables);
+    reg_read(CHAN_EN, channels);
+    for (int s = 0; s < 5; s++) begin
+      reg_read(STAGE_CFG + 8'(4 * s), stages[s]);
+    end
+    reg_write(IRQ_EN, 32'd0);
+    expect_reg(IRQ_STATUS, 32'd0, "address error: flags before the first access");
+
+    // reads
+    foreach (unused[i]) begin
+      reg_read(unused[i], value);
+      if (value !== 32'd0) begin
+        fail($sformatf("address error: read of unused address %02h gives %08h", unused[i], value));
+      end
+      if (ack_edges != latency) begin
+        fail($sformatf("address error: read of unused address %02h acknowledged after %0d edges, ID after %0d",
+                       unused[i], ack_edges, latency));
+      end
+    end
+    expect_reg(IRQ_STATUS, 32'd0, "address error: after reads of unused addresses");
+
+    // writes to read-only registers, with the interrupt enabled
+    reg_write(IRQ_EN, ADDRESS_ERROR);
+    expect_reg(IRQ_EN, ADDRESS_ERROR, "address error: IRQ_EN bit 5");
+    foreach (read_only[i]) begin
+      reg_write(read_only[i], 32'hFFFF_FFFF);
+      if (irq_at_ack !== 1'b0) begin
+        fail($sformatf("address error: reg_irq high after a write to read-only address %02h", read_only[i]));
+      end
+    end
+    expect_reg(IRQ_STATUS, 32'd0, "address error: after writes to read-only registers");
+
+    // each unused word alone, enabled, then cleared by writing 1
+    foreach (unused[i]) begin
+      reg_write(unused[i], data[i]);
+      if (ack_edges != latency) begin
+        fail($sformatf("address error: write to unused address %02h acknowledged after %0d edges, ID after %0d",
+                       unused[i], ack_edges, latency));
+      end
+      if (irq_at_ack !== 1'b1) begin
+        fail($sformatf("address error: reg_irq low with the reg_ack of a write to unused address %02h", unused[i]));
+      end
+      expect_reg(IRQ_STATUS, ADDRESS_ERROR, $sformatf("address error: after a write to unused address %02h", unused[i]));
+      reg_write(IRQ_STATUS, ADDRESS_ERROR);
+      expect_reg(IRQ_STATUS, 32'd0, "address error: writing 1 to bit 5");
+      repeat (2) @(posedge clk_reg);
+      if (reg_irq) begin
+        fail($sformatf("address error: reg_irq high after the flag of address %02h was cleared", unused[i]));
+      end
+    end
+
+    // masked: the flag stays through writes of 0 to it and through IRQ_EN changes
+    reg_write(IRQ_EN, 32'h0000_001F);
+    reg_write(unused[0], 32'hFFFF_FFFF);
+    if (irq_at_ack !== 1'b0 || reg_irq) begin
+      fail("address error: reg_irq high with IRQ_EN bit 5 clear");
+    end
+    expect_reg(IRQ_STATUS, ADDRESS_ERROR, "address error: flag with IRQ_EN bit 5 clear");
+    reg_write(IRQ_STATUS, 32'h0000_001F);
+    expect_reg(IRQ_STATUS, ADDRESS_ERROR, "address error: writing 1 to bits 4:0 only");
+    reg_write(IRQ_EN, 32'hFFFF_FFFF);
+    repeat (2) @(posedge clk_reg);
+    if (!reg_irq) begin
+      fail("address error: reg_irq low with the flag set and IRQ_EN bit 5 then set");
+    end
+    reg_write(IRQ_EN, 32'h0000_001F);
+    repeat (2) @(posedge clk_reg);
+    if (reg_irq) begin
+      fail("address error: reg_irq high after IRQ_EN bit 5 was cleared");
+    end
+    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
+    expect_reg(IRQ_STATUS, 32'd0, "address error: writing 1 to every bit");
+
+    // nothing else moved
+    expect_reg(CHAN_EN, channels, "address error: CHAN_EN after writes to unused addresses");
+    for (int s = 0; s < 5; s++) begin
+      expect_reg(STAGE_CFG + 8'(4 * s), stages[s], "address error: stage fields after writes to unused addresses");
+    end
+    reg_write(IRQ_EN, enables);
+    expect_reg(IRQ_EN, enables, "address error: IRQ_EN restored");
+  endtask
+
   // runs
 
+  task automatic run_address_error();
+    check_address_errors();
+    if (reg_irq) begin
+      fail("address error: reg_irq high at the end of the run");
+    end
+  endtask
+
   task automatic run_workload();
     longint hold_min;
     longint hold_max;
@@ -852,7 +967,7 @@
     rst_reg_n = 1'b1;
     forget_registers();
     reg_read(ID, id);
-    if (id[31:8] !== 24'h464F01 || id[7:0] < 8'd1 || id[7:0] > 8'd3) begin
+    if (id[31:8] !== ID_HIGH || id[7:0] < 8'd1 || id[7:0] > 8'd3) begin
       fail($sformatf("ID reads %08h in the first access after the register reset", id));
     end
 
@@ -882,7 +997,7 @@
     reg_write(CHAN_EN, 32'hFFFF_FFFF);
     expect_reg(CHAN_EN, 32'h0000_00FF, "CHAN_EN keeps bits 7:0");
     reg_write(IRQ_EN, 32'hFFFF_FFFF);
-    expect_reg(IRQ_EN, 32'h0000_001F, "IRQ_EN keeps bits 4:0");
+    expect_reg(IRQ_EN, 32'h0000_003F, "IRQ_EN keeps bits 5:0");
     for (int s = 0; s < 5; s++) begin
       reg_write(STAGE_CFG + 8'(4 * s), 32'hFFFF_FFFF);
       expect_reg(STAGE_CFG + 8'(4 * s), 32'h000F_0F08, "hop_log2 15 is stored as 8");
@@ -912,6 +1027,7 @@
         expect_reg(8'(a), 32'd0, "read-only register after a write");
       end
     end
+    expect_reg(IRQ_STATUS, 32'd0, "no address error from writes to read-only registers");
 
     // unmapped addresses read 0, ignore writes and are acknowledged
     unmapped = '{8'h3C, 8'h54, 8'h60, 8'h64, 8'h80, 8'hC0, 8'hFC};
@@ -924,6 +1040,9 @@
     for (int s = 0; s < 5; s++) begin
       expect_reg(STAGE_CFG + 8'(4 * s), stages[s], "stage fields after writes elsewhere");
     end
+    expect_reg(IRQ_STATUS, ADDRESS_ERROR, "address error after writes to unmapped addresses");
+    reg_write(IRQ_STATUS, ADDRESS_ERROR);
+    check_address_errors();
 
     // address bits 1:0 are ignored
     reg_write(8'h0B, 32'h0000_0015);
@@ -1266,7 +1385,8 @@
       seed = 1;
     end
     void'($urandom(seed));
-    $readmemh({"tests/cases/bench/", test_name, ".hex"}, case_words);
+    case_folder = (test_name == "address_error") ? "tests/cases/eco/" : "tests/cases/bench/";
+    $readmemh({case_folder, test_name, ".hex"}, case_words);
     if (case_words[0] !== MAGIC) begin
       fail($sformatf("no case file for run %s", test_name));
       finish_run();
@@ -1298,6 +1418,7 @@
         "config": run_config();
         "resets": run_resets();
         "reset_sweep": run_reset_sweep();
+        "address_error": run_address_error();
         default: fail($sformatf("no run called %s", test_name));
       endcase
     end
