--- a/tb/foa_status_reset_tb.sv
+++ b/tb/foa_status_reset_tb.sv
@@ -329,7 +329,7 @@
     logic [31:0] again;
 
     reg_read(ID, value);
-    if (value[31:8] !== 24'h464F01 || value[7:0] < 8'd2) begin
+    if (value[31:8] !== 24'h464F02 || value[7:0] < 8'd2) begin
       fail($sformatf("ID reads %08h, the hop of 4 needs two engines or more", value));
     end
     reg_write(STAGE_CFG, STAGE0_SETTING);
