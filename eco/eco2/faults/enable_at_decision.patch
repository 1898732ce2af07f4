deliberate test bug: the kernel enable is read at the decision instead of being taken into the flag at context_load, so the
last candidate before a control packet decides kernel 2 with the new enables

--- a/build/eco2/src/rtl/lfnst_cost.v
+++ b/build/eco2/src/rtl/lfnst_cost.v
@@ -117,7 +117,7 @@
     if (term_load)
       eligible_s3_q <= eligible_s2_q;
     if (context_load)
-      eligible_q <= eligible_s3_q & pass_enabled;
+      eligible_q <= eligible_s3_q;
   end
 
   // STAGE 2: LAMBDA PRODUCT
@@ -218,7 +218,7 @@
   wire [42:0] compare_majority = (dist_sum & dist_carry) | (dist_sum & bound_inverted_q) | (dist_carry & bound_inverted_q);
   wire [42:0] compare_total = compare_sum + {compare_majority[41:0], 1'b1};
   wire        cheaper = bound_high_q | compare_total[42];
-  wire        lower = cheaper & eligible_q;
+  wire        lower = cheaper & eligible_q & (final_second ? kernel_enable[1] : kernel_enable[0]);
 
   always @(posedge clk) begin
     if (final_valid & ~final_second) begin
