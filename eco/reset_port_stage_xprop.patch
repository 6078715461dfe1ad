--- a/tests/xprop/pbc_reset_x_tb.sv
+++ b/tests/xprop/pbc_reset_x_tb.sv
@@ -6,14 +6,15 @@
   import pbc_pkg::*;
   import pbc_tb_pkg::*;
 
-  localparam int RESET_CYCLES = 2;
+  localparam int RESET_CYCLES = 3;
   localparam int RUN_CYCLES = 600;
   localparam int REPORT_LIMIT = 10;
 
-  // The reset reaches a partition's ports through the top's reset register, the
-  // partition's registered rst_n and the port flop, so values are judged from the
-  // third rising edge after rst_n falls.
-  localparam int SETTLE_EDGES = 3;
+  // The reset reaches a partition's ports through the registered copy of the
+  // synchronizer, the top's reset register, the partition's registered rst_n and
+  // the port flop, so values are judged from the fourth rising edge after rst_n
+  // falls.
+  localparam int SETTLE_EDGES = 4;
 
   logic         clk = 1'b0;
   logic         rst_n;
