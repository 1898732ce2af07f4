diff -ruN a/rtl/lfnst.v b/rtl/lfnst.v
--- a/rtl/lfnst.v	2026-12-24 03:11:29.390524166 +0000
+++ b/rtl/lfnst.v	2026-12-24 03:11:39.281827530 +0000
@@ -73,6 +73,7 @@
   wire         offset_we;
   wire [3:0]   offset_waddr;
   wire [35:0]  offset_wdata;
+  wire [1:0]   kernel_enable;
 
   // RESULTS
   wire         result_we;
@@ -125,7 +126,8 @@
     .rate_wdata        (rate_wdata),
     .offset_we         (offset_we),
     .offset_waddr      (offset_waddr),
-    .offset_wdata      (offset_wdata)
+    .offset_wdata      (offset_wdata),
+    .kernel_enable     (kernel_enable)
   );
 
   lfnst_coef_buffer coef_buffer (
@@ -180,6 +182,7 @@
     .offset_we         (offset_we),
     .offset_waddr      (offset_waddr),
     .offset_wdata      (offset_wdata),
+    .kernel_enable     (kernel_enable),
     .result_we         (result_we),
     .result_waddr      (result_waddr),
     .result_wdata      (result_wdata),
diff -ruN a/rtl/lfnst_core.v b/rtl/lfnst_core.v
--- a/rtl/lfnst_core.v	2026-12-24 03:11:29.390472109 +0000
+++ b/rtl/lfnst_core.v	2026-12-24 03:11:39.282135827 +0000
@@ -43,6 +43,7 @@
   input          offset_we,
   input  [3:0]   offset_waddr,
   input  [35:0]  offset_wdata,
+  input  [1:0]   kernel_enable,
 
   // result buffer writes
   output         result_we,
@@ -352,6 +353,8 @@
     .lambda_shift(lambda_shift),
     .rate_term(rate_term),
     .context_load(square_valid & square_first),
+    .inv_second(inv_store),
+    .kernel_enable(kernel_enable),
     .final_valid(final_valid),
     .final_second(final_second),
     .dist_sum(dist_sum),
diff -ruN a/rtl/lfnst_cost.v b/rtl/lfnst_cost.v
--- a/rtl/lfnst_cost.v	2026-12-24 03:11:29.389253928 +0000
+++ b/rtl/lfnst_cost.v	2026-12-24 03:11:47.828028941 +0000
@@ -19,6 +19,8 @@
 
   // cost and decision
   input                        context_load,     // first output of a pass
+  input                        inv_second,       // kernel 2 in the inverse pass
+  input  [1:0]                 kernel_enable,
   input                        final_valid,
   input                        final_second,     // kernel 2 of the candidate
   input  [42:0]                dist_sum,
@@ -86,6 +88,10 @@
   // the decoder infers index 0 otherwise. Unit 0 of the first block holds the
   // DC level. The flag follows the rate sum and then the rate term, and is held
   // from the pass's first output to its decision.
+  // A disabled kernel is refused the same way. Its enable is taken into the flag
+  // at the pass's first output, while a later control packet still waits for the
+  // drain. The enable is selected by the inverse pass's kernel, because
+  // final_second still shows the previous pass at that edge.
   reg eligible_s1_q;
   reg eligible_s2_q;
   reg eligible_s3_q;
@@ -94,6 +100,8 @@
   reg nonzero;
   integer level_unit;
 
+  wire pass_enabled = inv_second ? kernel_enable[1] : kernel_enable[0];
+
   always @(*) begin
     nonzero = 1'b0;
     for (level_unit = 0; level_unit < UNITS; level_unit = level_unit + 1)
@@ -109,7 +117,7 @@
     if (term_load)
       eligible_s3_q <= eligible_s2_q;
     if (context_load)
-      eligible_q <= eligible_s3_q;
+      eligible_q <= eligible_s3_q & pass_enabled;
   end
 
   // STAGE 2: LAMBDA PRODUCT
diff -ruN a/rtl/lfnst_parser.v b/rtl/lfnst_parser.v
--- a/rtl/lfnst_parser.v	2026-12-24 03:11:29.389621216 +0000
+++ b/rtl/lfnst_parser.v	2026-12-24 03:11:39.281521768 +0000
@@ -41,7 +41,8 @@
   output [47:0]  rate_wdata,
   output         offset_we,
   output [3:0]   offset_waddr,
-  output [35:0]  offset_wdata
+  output [35:0]  offset_wdata,
+  output [1:0]   kernel_enable
 );
 
   localparam [2:0] IDLE     = 3'd0;
@@ -58,6 +59,7 @@
   localparam [1:0] TARGET_KERNEL = 2'd0;
   localparam [1:0] TARGET_RATE   = 2'd1;
   localparam [1:0] TARGET_OFFSET = 2'd2;
+  localparam [1:0] TARGET_CONTROL = 2'd3;
 
   reg         ready_q;
   reg         beat_valid_q;
@@ -293,4 +295,20 @@
   assign offset_waddr = cfg_address_q[3:0];
   assign offset_wdata = {payload[56:48], payload[40:32], payload[24:16], payload[8:0]};
 
+  // CONTROL REGISTER
+  // Unlike the stores, the kernel enables are reset, to both kernels on.
+  // Every data beat writes them, so the last beat of a packet stands.
+  reg [1:0] enable_q;
+
+  wire control_we = cfg_write & target_q == TARGET_CONTROL;
+
+  always @(posedge clk) begin
+    if (reset)
+      enable_q <= 2'b11;
+    else if (control_we)
+      enable_q <= payload[1:0];
+  end
+
+  assign kernel_enable = enable_q;
+
 endmodule
