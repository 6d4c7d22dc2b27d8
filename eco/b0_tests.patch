--- a/tests/reset_x/reset_x_tb.sv
+++ b/tests/reset_x/reset_x_tb.sv
@@ -4,7 +4,7 @@
 
   localparam real PERIOD = 1.25;
   localparam integer RUN_CYCLES = 400;  // checked after the later release
-  localparam [31:0] ID_VALUE = 32'h0004_05A0;  // RANGE_ENTRIES 128, cfg_id 5
+  localparam [31:0] ID_VALUE = 32'h0004_05B0;  // RANGE_ENTRIES 128, cfg_id 5
 
   // PORTS
   reg          clk = 1'b0;
