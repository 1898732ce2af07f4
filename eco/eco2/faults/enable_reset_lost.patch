deliberate test bug: the kernel enables lose their reset and keep what was written through a reset, as the stores do; they
power up with both kernels on

--- a/build/eco2/src/rtl/lfnst_parser.v
+++ b/build/eco2/src/rtl/lfnst_parser.v
@@ -298,14 +298,12 @@
   // CONTROL REGISTER
   // Unlike the stores, the kernel enables are reset, to both kernels on.
   // Every data beat writes them, so the last beat of a packet stands.
-  reg [1:0] enable_q;
+  reg [1:0] enable_q = 2'b11;
 
   wire control_we = cfg_write & target_q == TARGET_CONTROL;
 
   always @(posedge clk) begin
-    if (reset)
-      enable_q <= 2'b11;
-    else if (control_we)
+    if (control_we)
       enable_q <= payload[1:0];
   end
 
