deliberate test bug: the DC-only flag no longer gates the compare, so a kernel without a nonzero level at positions 1 to 15 can be chosen

--- a/build/eco1/src/rtl/lfnst_cost.v
+++ b/build/eco1/src/rtl/lfnst_cost.v
@@ -210,7 +210,7 @@
   wire [42:0] compare_majority = (dist_sum & dist_carry) | (dist_sum & bound_inverted_q) | (dist_carry & bound_inverted_q);
   wire [42:0] compare_total = compare_sum + {compare_majority[41:0], 1'b1};
   wire        cheaper = bound_high_q | compare_total[42];
-  wire        lower = cheaper & eligible_q;
+  wire        lower = cheaper;
 
   always @(posedge clk) begin
     if (final_valid & ~final_second) begin
