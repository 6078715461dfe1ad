--- a/rtl/top/pbc_l2_port.sv
+++ b/rtl/top/pbc_l2_port.sv
@@ -85,8 +85,8 @@
 
   // credits
   // pulses that arrive while l2_ready is low at the pin are dropped
-  // l2_ready and l2_valid fall at the first edge after the synchronizer
-  // asserts, one edge before rst_n reaches this logic
+  // l2_ready and l2_valid fall at the first edge after port_open falls, one
+  // edge before rst_n reaches this logic
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       l2_ready_q <= 1'b0;
--- a/rtl/top/pbc_reset.sv
+++ b/rtl/top/pbc_reset.sv
@@ -13,6 +13,7 @@
   localparam int STRETCH_W = $clog2(RESET_STRETCH);
 
   logic                 sync_n;
+  logic                 open_q;
   logic [STRETCH_W-1:0] stretch_q;
   logic                 release_q;
 
@@ -23,9 +24,13 @@
     .q(sync_n)
   );
 
-  // the port flops take the synchronizer output as it is, so that the readies
-  // fall one edge ahead of the leaves below
-  assign port_open = sync_n;
+  // rst_n clears the synchronizer at any time in the cycle, so the port flops
+  // and the leaves take this registered copy, which has a cycle to settle
+  always_ff @(posedge clk) begin
+    open_q <= sync_n;
+  end
+
+  assign port_open = open_q;
 
   // stretch
   // release_q rises RESET_STRETCH - 1 edges after the synchronizer, so the leaves
@@ -33,20 +38,24 @@
   always_ff @(posedge clk) begin
     if (!sync_n) begin
       stretch_q <= '0;
+    end else if (!release_q) begin
+      stretch_q <= stretch_q + 1'b1;
+    end
+  end
+
+  // release_q is cleared by the registered copy too, so that no leaf falls
+  // ahead of the ports when the two flops resolve a late fall differently
+  always_ff @(posedge clk) begin
+    if (!open_q) begin
       release_q <= 1'b0;
-    end else begin
-      if (!release_q) begin
-        stretch_q <= stretch_q + 1'b1;
-      end
-      if (stretch_q == STRETCH_W'(RESET_STRETCH - 2)) begin
-        release_q <= 1'b1;
-      end
+    end else if (stretch_q == STRETCH_W'(RESET_STRETCH - 2)) begin
+      release_q <= 1'b1;
     end
   end
 
   // leaves, one flop per partition and per top unit
   always_ff @(posedge clk) begin
-    if (!sync_n) begin
+    if (!open_q) begin
       lane_rst_n <= '0;
       packer_rst_n <= 1'b0;
       distributor_rst_n <= 1'b0;
--- a/rtl/top/pbc_tiler_input.sv
+++ b/rtl/top/pbc_tiler_input.sv
@@ -72,8 +72,8 @@
   assign beat = entry[read_ptr_q];
 
   // ready ignores this cycle's take, which comes late from the distributor
-  // it falls at the first edge after the synchronizer asserts, one edge before
-  // rst_n reaches this logic, so no beat is taken by logic in reset
+  // it falls at the first edge after port_open falls, one edge before rst_n
+  // reaches this logic, so no beat is taken by logic in reset
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_ptr_q <= '0;
