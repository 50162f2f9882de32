diff -ru a/rtl/top/pgt_regs.v b/rtl/top/pgt_regs.v
--- a/rtl/top/pgt_regs.v
+++ b/rtl/top/pgt_regs.v
@@ -31,6 +31,7 @@
   input      [3:0]   mer_result_select,
   input      [3:0]   mer_tag,
   input              mer_valid,
+  input              mer_copy,
   output reg         macc_req,
   output reg [3:0]   gacc_req,
   output reg         access_write,
@@ -80,6 +81,7 @@
   reg        arm_refused;
   reg        access_refused;
   reg        mbist_refused;
+  reg        mer_ready;
   reg [2:0]  mbist_settle;
   reg [31:0] fit_zero_count;
   reg [31:0] symbol_count;
@@ -111,7 +113,7 @@
   wire       disarm_request = ctrl_write & ~request_wdata[0] & enable;
 
   wire [31:0] ctrl_value = {14'd0, gains_loaded, map_loaded, 1'b0, arm_pattern, 7'd0, enable};
-  wire [31:0] status_value = {23'd0, mbist_run, access_refused, arm_refused, gap_lost, core_reset,
+  wire [31:0] status_value = {22'd0, mer_ready, mbist_run, access_refused, arm_refused, gap_lost, core_reset,
                               gains_loaded, map_loaded, drained, armed};
   wire [31:0] mer_sum_value = {mer_tag, mer_sum};
   wire [31:0] mer_bins_value = {mer_tag, 4'd0, mer_result_select, 3'd0, mer_valid, 3'd0, mer_count};
@@ -236,6 +238,7 @@
       gap_lost <= 1'b0;
       arm_refused <= 1'b0;
       access_refused <= 1'b0;
+      mer_ready <= 1'b0;
       config_lock <= 1'b0;
       config_armed <= 32'h0100_2034;
     end else begin
@@ -243,6 +246,9 @@
       disarm <= disarm_request;
       config_lock <= enable | armed;
 
+      // a copy in the cycle of a clearing write wins
+      mer_ready <= mer_copy | (mer_ready & ~(status_write & request_wdata[9]));
+
       if (ctrl_write) begin
         arm_pattern <= request_wdata[14:8];
         map_loaded <= map_loaded_next;
diff -ru a/rtl/top/pgt_rxmer.v b/rtl/top/pgt_rxmer.v
--- a/rtl/top/pgt_rxmer.v
+++ b/rtl/top/pgt_rxmer.v
@@ -17,7 +17,8 @@
   output reg [12:0] result_count,
   output reg [3:0]  result_select,
   output reg [3:0]  result_tag,
-  output reg        result_valid
+  output reg        result_valid,
+  output            result_copy        // high in the cycle before each result copy
 );
 
   genvar g;
@@ -157,6 +158,8 @@
   // The tag counts copies, so the result register itself is the counter.
   wire result_clk;
 
+  assign result_copy = stage2_last;
+
   pgt_clock_gate u_result_gate (
     .clk         (clk),
     .enable      (stage2_last),
diff -ru a/rtl/top/pgt_top.v b/rtl/top/pgt_top.v
--- a/rtl/top/pgt_top.v
+++ b/rtl/top/pgt_top.v
@@ -436,6 +436,7 @@
   wire [3:0]  mer_result_select;
   wire [3:0]  mer_tag;
   wire        mer_valid;
+  wire        mer_copy;
 
   pgt_rxmer u_rxmer (
     .clk           (top_clk),
@@ -452,7 +453,8 @@
     .result_count  (mer_count),
     .result_select (mer_result_select),
     .result_tag    (mer_tag),
-    .result_valid  (mer_valid)
+    .result_valid  (mer_valid),
+    .result_copy   (mer_copy)
   );
 
   // CONTROL
@@ -525,6 +527,7 @@
     .mer_result_select (mer_result_select),
     .mer_tag           (mer_tag),
     .mer_valid         (mer_valid),
+    .mer_copy          (mer_copy),
     .macc_req          (macc_req),
     .gacc_req          (gacc_req),
     .access_write      (access_write),
