diff -ruN a/rtl/top/pgt_regs.v b/rtl/top/pgt_regs.v
--- a/rtl/top/pgt_regs.v	2026-12-20 18:45:50.752801432 +0000
+++ b/rtl/top/pgt_regs.v	2026-12-20 18:51:18.783270992 +0000
@@ -25,6 +25,12 @@
   input              ev_index_error,
   input      [15:0]  last_ramp_a,
   input      [15:0]  last_ramp_b,
+  output reg [3:0]   mer_select,
+  input      [27:0]  mer_sum,
+  input      [12:0]  mer_count,
+  input      [3:0]   mer_result_select,
+  input      [3:0]   mer_tag,
+  input              mer_valid,
   output reg         macc_req,
   output reg [3:0]   gacc_req,
   output reg         access_write,
@@ -93,6 +99,10 @@
   wire       sram_open = ~enable & ~armed & drained & ~mbist_run;
   wire       ctrl_write = take & request_write & (request_addr == 14'd2);
   wire       status_write = take & request_write & (request_addr == 14'd3);
+  wire       mer_hit = (request_addr[13:2] == 12'd2) & (request_addr[1:0] != 2'b11);
+  wire       mer_ctrl_write = request_write & (request_addr == 14'd8);
+  wire       mer_refused = mer_ctrl_write & (request_wdata[3:0] > 4'd12);
+  wire       mer_write = take & mer_ctrl_write & ~mer_refused;
 
   wire       map_loaded_next = (map_loaded | request_wdata[16]) & ~mbist_run;
   wire       gains_loaded_next = (gains_loaded | request_wdata[17]) & ~mbist_run;
@@ -103,17 +113,22 @@
   wire [31:0] ctrl_value = {14'd0, gains_loaded, map_loaded, 1'b0, arm_pattern, 7'd0, enable};
   wire [31:0] status_value = {23'd0, mbist_run, access_refused, arm_refused, gap_lost, core_reset,
                               gains_loaded, map_loaded, drained, armed};
+  wire [31:0] mer_sum_value = {mer_tag, mer_sum};
+  wire [31:0] mer_bins_value = {mer_tag, 4'd0, mer_result_select, 3'd0, mer_valid, 3'd0, mer_count};
 
   reg [31:0] register_rdata;
 
   always @(*) begin
-    case (request_addr[2:0])
-      3'd2: register_rdata = ctrl_value;
-      3'd3: register_rdata = status_value;
-      3'd4: register_rdata = fit_zero_count;
-      3'd5: register_rdata = symbol_count;
-      3'd6: register_rdata = {last_ramp_b, last_ramp_a};
-      3'd7: register_rdata = index_error_count;
+    case (request_addr[3:0])
+      4'd2: register_rdata = ctrl_value;
+      4'd3: register_rdata = status_value;
+      4'd4: register_rdata = fit_zero_count;
+      4'd5: register_rdata = symbol_count;
+      4'd6: register_rdata = {last_ramp_b, last_ramp_a};
+      4'd7: register_rdata = index_error_count;
+      4'd8: register_rdata = {28'd0, mer_select};
+      4'd9: register_rdata = mer_sum_value;
+      4'd10: register_rdata = mer_bins_value;
       default: register_rdata = 32'd0;
     endcase
   end
@@ -160,10 +175,10 @@
             answer_rdata <= 32'd0;
             answer_error <= 1'b1;
             state <= ANSWER;
-            if (register_hit) begin
+            if (register_hit | mer_hit) begin
               answer <= 1'b1;
               answer_rdata <= register_rdata;
-              answer_error <= 1'b0;
+              answer_error <= mer_refused;
             end else if (sram_hit && sram_open) begin
               macc_req <= map_hit;
               gacc_req[request_addr[11:10]] <= gain_hit;
@@ -273,6 +288,18 @@
       end
     end
   end
+
+  // MER SELECTION
+  // Kept off the meter's gated clock, so a write while no beats flow still lands.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mer_select <= 4'd0;
+    end else begin
+      if (mer_write) begin
+        mer_select <= request_wdata[3:0];
+      end
+    end
+  end
 
   // MBIST START AND COMPLETION
   wire mbist_take = mbist_request_sync & ~mbist_request_ack;
diff -ruN a/rtl/top/pgt_rxmer.v b/rtl/top/pgt_rxmer.v
--- a/rtl/top/pgt_rxmer.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/top/pgt_rxmer.v	2026-12-20 19:06:38.605822963 +0000
@@ -0,0 +1,183 @@
+// Per-symbol sum of squared slicer error over the selected data bins, taken at the demapper link.
+module pgt_rxmer (
+  input             clk,
+  input             rst_n,
+  input             test_se,
+
+  // demapper link, as driven by the output merge
+  input             dm_valid,
+  input             dm_ready,
+  input             dm_sop,
+  input      [11:1] dm_index,
+  input      [31:0] dm_err,
+  input      [7:0]  dm_map,
+
+  input      [3:0]  select,            // 0: off, 1 to 12: data order
+  output reg [27:0] result_sum,
+  output reg [12:0] result_count,
+  output reg [3:0]  result_select,
+  output reg [3:0]  result_tag,
+  output reg        result_valid
+);
+
+  genvar g;
+
+  // BEAT SELECTION
+  reg  [3:0] symbol_select;
+  reg  [3:0] last_select;              // selection of the symbol whose last beat was taken
+
+  wire       take = dm_valid & dm_ready;
+  wire       last = &dm_index;
+  wire [3:0] beat_select = dm_sop ? select : symbol_select;
+  wire [1:0] hit;
+
+  // BIN ENERGIES
+  // A square is 1 or 0 modulo 4, so the two low bits of a bin's energy need no adder.
+  wire [31:0] energy;
+
+  generate
+    for (g = 0; g < 2; g = g + 1) begin : g_energy
+      wire signed [7:0]  error_i = dm_err[16*g +: 8];
+      wire signed [7:0]  error_q = dm_err[16*g + 8 +: 8];
+      /* verilator lint_off UNUSEDSIGNAL */
+      wire signed [15:0] square_i = error_i * error_i;
+      wire signed [15:0] square_q = error_q * error_q;
+      /* verilator lint_on UNUSEDSIGNAL */
+
+      assign hit[g] = (dm_map[4*g +: 4] == beat_select) & (beat_select != 4'd0);
+      assign energy[16*g +: 16] = {{1'b0, square_i[14:2]} + {1'b0, square_q[14:2]},
+                                   error_i[0] & error_q[0], error_i[0] ^ error_q[0]};
+    end
+  endgenerate
+
+  // PIPELINE AND ACCUMULATOR
+  // Every stage loads on each edge of the gated clock. dm_ready arrives late, so the hits of a
+  // taken beat are registered and mask the energies in stage 2 rather than at the squares. The
+  // gate stays open while a beat is in a stage, so the last beat is added and copied with no beat
+  // behind it.
+  reg  [31:0] stage1_energy;
+  reg  [1:0]  stage1_hit;
+  reg         stage1_valid;
+  reg         stage1_first;
+  reg         stage1_last;
+
+  reg  [16:0] stage2_sum;
+  reg  [1:0]  stage2_count;
+  reg         stage2_valid;
+  reg         stage2_first;
+  reg         stage2_last;
+
+  reg  [27:0] acc_sum;
+  reg  [12:0] acc_count;
+
+  wire        acc_clk;
+  wire        acc_enable = take | stage1_valid | stage2_valid;
+
+  pgt_clock_gate u_acc_gate (
+    .clk         (clk),
+    .enable      (acc_enable),
+    .test_enable (test_se),
+    .gated_clk   (acc_clk)
+  );
+
+  wire [16:0] beat_sum = {1'b0, stage1_energy[15:0] & {16{stage1_hit[0]}}}
+                        + {1'b0, stage1_energy[31:16] & {16{stage1_hit[1]}}};
+  wire [27:0] sum_next = (acc_sum & {28{~stage2_first}}) + {11'd0, stage2_sum};
+  wire [12:0] count_next = (acc_count & {13{~stage2_first}}) + {11'd0, stage2_count};
+
+  always @(posedge acc_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage1_energy <= 32'd0;
+      stage1_hit <= 2'd0;
+      stage1_valid <= 1'b0;
+      stage1_first <= 1'b0;
+      stage1_last <= 1'b0;
+      stage2_sum <= 17'd0;
+      stage2_count <= 2'd0;
+      stage2_valid <= 1'b0;
+      stage2_first <= 1'b0;
+      stage2_last <= 1'b0;
+      acc_sum <= 28'd0;
+      acc_count <= 13'd0;
+    end else begin
+      stage1_energy <= energy;
+      stage1_hit <= hit & {2{take}};
+      stage1_valid <= take;
+      stage1_first <= take & dm_sop;
+      stage1_last <= take & last;
+
+      stage2_sum <= beat_sum;
+      stage2_count <= {1'b0, stage1_hit[0]} + {1'b0, stage1_hit[1]};
+      stage2_valid <= stage1_valid;
+      stage2_first <= stage1_first;
+      stage2_last <= stage1_last;
+
+      acc_sum <= sum_next;
+      acc_count <= count_next;
+    end
+  end
+
+  // SELECTION REGISTERS
+  // Each loads through a gate of its own instead of hold multiplexers. The last beat's copy of the
+  // selection is needed because the next dm_sop can be taken before the result copy.
+  wire symbol_clk;
+  wire last_clk;
+
+  pgt_clock_gate u_symbol_gate (
+    .clk         (clk),
+    .enable      (take & dm_sop),
+    .test_enable (test_se),
+    .gated_clk   (symbol_clk)
+  );
+
+  pgt_clock_gate u_last_gate (
+    .clk         (clk),
+    .enable      (take & last),
+    .test_enable (test_se),
+    .gated_clk   (last_clk)
+  );
+
+  always @(posedge symbol_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      symbol_select <= 4'd0;
+    end else begin
+      symbol_select <= select;
+    end
+  end
+
+  always @(posedge last_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      last_select <= 4'd0;
+    end else begin
+      last_select <= symbol_select;
+    end
+  end
+
+  // RESULT
+  // The tag counts copies, so the result register itself is the counter.
+  wire result_clk;
+
+  pgt_clock_gate u_result_gate (
+    .clk         (clk),
+    .enable      (stage2_last),
+    .test_enable (test_se),
+    .gated_clk   (result_clk)
+  );
+
+  always @(posedge result_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      result_sum <= 28'd0;
+      result_count <= 13'd0;
+      result_select <= 4'd0;
+      result_tag <= 4'd0;
+      result_valid <= 1'b0;
+    end else begin
+      result_sum <= sum_next;
+      result_count <= count_next;
+      result_select <= last_select;
+      result_tag <= result_tag + 4'd1;
+      result_valid <= 1'b1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/top/pgt_top.v b/rtl/top/pgt_top.v
--- a/rtl/top/pgt_top.v	2026-12-20 18:45:50.752801432 +0000
+++ b/rtl/top/pgt_top.v	2026-12-20 18:51:23.769523279 +0000
@@ -429,6 +429,32 @@
     .rdata     (map_bist_dout)
   );
 
+  // RXMER SUMMARY
+  wire [3:0]  mer_select;
+  wire [27:0] mer_sum;
+  wire [12:0] mer_count;
+  wire [3:0]  mer_result_select;
+  wire [3:0]  mer_tag;
+  wire        mer_valid;
+
+  pgt_rxmer u_rxmer (
+    .clk           (top_clk),
+    .rst_n         (core_rst_n),
+    .test_se       (scan_enable),
+    .dm_valid      (dm_valid),
+    .dm_ready      (dm_ready),
+    .dm_sop        (dm_sop),
+    .dm_index      (dm_index[11:1]),
+    .dm_err        (dm_err),
+    .dm_map        (dm_map),
+    .select        (mer_select),
+    .result_sum    (mer_sum),
+    .result_count  (mer_count),
+    .result_select (mer_result_select),
+    .result_tag    (mer_tag),
+    .result_valid  (mer_valid)
+  );
+
   // CONTROL
   wire        apb_request;
   wire        apb_request_write;
@@ -493,6 +519,12 @@
     .ev_index_error    (ev_index_error),
     .last_ramp_a       (last_ramp_a),
     .last_ramp_b       (last_ramp_b),
+    .mer_select        (mer_select),
+    .mer_sum           (mer_sum),
+    .mer_count         (mer_count),
+    .mer_result_select (mer_result_select),
+    .mer_tag           (mer_tag),
+    .mer_valid         (mer_valid),
     .macc_req          (macc_req),
     .gacc_req          (gacc_req),
     .access_write      (access_write),
