--- a/rtl/foa_regs.sv
+++ b/rtl/foa_regs.sv
@@ -34,7 +34,7 @@
   input  logic [ENGINES-1:0] engine_done
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h464F, 8'h01, 8'(ENGINES)};
+  localparam logic [31:0] ID_VALUE = {16'h464F, 8'h02, 8'(ENGINES)};
   localparam logic [3:0] HOP_LOG2_RESET = 4'd6;
   localparam logic [3:0] HOP_LOG2_MIN = (ENGINES == 1) ? 4'd3 : 4'd2;
   localparam logic [3:0] HOP_LOG2_MAX = 4'd8;
@@ -53,6 +53,10 @@
   localparam int WORDS = 24;
   localparam int WORD_WRITABLE_LAST = WORD_STAGE_CFG + STAGES - 1;
 
+  // interrupt bits: a drop flag per stage, then the address error
+  localparam int IRQ_ADDRESS_ERROR = STAGES;
+  localparam int IRQ_BITS = STAGES + 1;
+
   function automatic logic [3:0] clamp_hop(input logic [3:0] value);
     if (value < HOP_LOG2_MIN) begin
       clamp_hop = HOP_LOG2_MIN;
@@ -145,7 +149,7 @@
 
   // configuration registers
   logic [7:0]              chan_en;
-  logic [STAGES-1:0]       irq_en;
+  logic [IRQ_BITS-1:0]     irq_en;
   logic [STAGES-1:0][3:0]  hop_log2;
   logic [STAGES-1:0][3:0]  lin_log2;
   logic [STAGES-1:0][3:0]  exp_shift;
@@ -173,7 +177,7 @@
     if (!reg_rst_n) begin
       irq_en <= '0;
     end else if (write_select[WORD_IRQ_EN]) begin
-      irq_en <= host_wdata[STAGES-1:0];
+      irq_en <= host_wdata[IRQ_BITS-1:0];
     end
   end
 
@@ -347,22 +351,37 @@
     end
   end
 
+  // address error
+  // The flag is set from the access itself instead of a decode flop, so that the metal-only change
+  // adds no register but the flag and its enable. host_we and host_word hold until the next request.
+  logic word_unused;
+  logic address_error;
+
+  assign word_unused = (host_word == 6'(WORD_DROPS + STAGES))
+                     | (host_word == 6'(WORD_FRAMES + STAGES))
+                     | (host_word >= 6'(WORDS));
+  assign address_error = access & host_we & word_unused;
+
   // interrupt
-  logic [STAGES-1:0] irq_status;
-  logic [STAGES-1:0] irq_clear;
-  logic [STAGES-1:0] irq_set;
-  logic [STAGES-1:0] irq_status_next;
-  logic [STAGES-1:0] irq_en_next;
-
-  // a drop that arrives with a clear of the same bit stays flagged
-  assign irq_clear = write_select[WORD_IRQ_STATUS] ? host_wdata[STAGES-1:0] : '0;
-  assign irq_set = status_fresh ? new_drops : '0;
+  logic [IRQ_BITS-1:0] irq_status;
+  logic [IRQ_BITS-1:0] irq_clear;
+  logic [IRQ_BITS-1:0] irq_set;
+  logic [IRQ_BITS-1:0] irq_status_next;
+  logic [IRQ_BITS-1:0] irq_en_next;
+
+  // a set that arrives with a clear of the same bit stays flagged
+  assign irq_clear = write_select[WORD_IRQ_STATUS] ? host_wdata[IRQ_BITS-1:0] : '0;
+  assign irq_set[STAGES-1:0] = status_fresh ? new_drops : '0;
+  assign irq_set[IRQ_ADDRESS_ERROR] = address_error;
   assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
-  assign irq_en_next = write_select[WORD_IRQ_EN] ? host_wdata[STAGES-1:0] : irq_en;
+  assign irq_en_next = write_select[WORD_IRQ_EN] ? host_wdata[IRQ_BITS-1:0] : irq_en;
 
   logic irq_update;
 
-  assign irq_update = write_select[WORD_IRQ_EN] | write_select[WORD_IRQ_STATUS] | status_fresh;
+  assign irq_update = write_select[WORD_IRQ_EN]
+                    | write_select[WORD_IRQ_STATUS]
+                    | status_fresh
+                    | address_error;
 
   always_ff @(posedge clk_reg or negedge reg_rst_n) begin
     if (!reg_rst_n) begin
