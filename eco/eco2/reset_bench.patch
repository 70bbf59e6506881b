diff -ruN a/tests/reset/reset_xcheck_tb.sv b/tests/reset/reset_xcheck_tb.sv
--- a/tests/reset/reset_xcheck_tb.sv	2026-12-24 17:15:54.782321613 +0000
+++ b/tests/reset/reset_xcheck_tb.sv	2026-12-24 17:16:02.188762671 +0000
@@ -11,7 +11,7 @@
   localparam int CoreResetCycles = 16;
   localparam int FabResetCycles = 8;
   localparam int Timeout = 200;
-  localparam logic [31:0] IdValue = 32'h48445232;
+  localparam logic [31:0] IdValue = 32'h48445233;
 
   logic         clk_core = 0;
   logic         clk_fab = 0;
