diff -ruN a/rtl/lfnst_core.v b/rtl/lfnst_core.v
--- a/rtl/lfnst_core.v	2026-12-22 20:44:30.767461960 +0000
+++ b/rtl/lfnst_core.v	2026-12-22 20:44:39.005011190 +0000
@@ -345,11 +345,13 @@
     .rate_valid(rate_valid),
     .rate_first(rate_first),
     .rate_select(rate_select),
+    .levels(level_word[127 -: LANES/2*16]),
     .product_load(product_load),
     .lambda(lambda),
     .term_load(term_load),
     .lambda_shift(lambda_shift),
     .rate_term(rate_term),
+    .context_load(square_valid & square_first),
     .final_valid(final_valid),
     .final_second(final_second),
     .dist_sum(dist_sum),
diff -ruN a/rtl/lfnst_cost.v b/rtl/lfnst_cost.v
--- a/rtl/lfnst_cost.v	2026-12-22 20:44:30.767498118 +0000
+++ b/rtl/lfnst_cost.v	2026-12-22 20:44:36.143749130 +0000
@@ -10,6 +10,7 @@
   input                        rate_valid,
   input                        rate_first,
   input  [2*16/LANES-1:0]      rate_select,      // one-hot block of LANES/2 rows
+  input  [LANES/2*16-1:0]      levels,           // the levels of those rows
   input                        product_load,
   input  [17:0]                lambda,
   input                        term_load,
@@ -17,6 +18,7 @@
   output [38:0]                rate_term,
 
   // cost and decision
+  input                        context_load,     // first output of a pass
   input                        final_valid,
   input                        final_second,     // kernel 2 of the candidate
   input  [42:0]                dist_sum,
@@ -79,6 +81,37 @@
     end
   end
 
+  // DC-ONLY FLAG
+  // A kernel may be chosen only if one of its levels 1 to 15 is nonzero, since
+  // the decoder infers index 0 otherwise. Unit 0 of the first block holds the
+  // DC level. The flag follows the rate sum and then the rate term, and is held
+  // from the pass's first output to its decision.
+  reg eligible_s1_q;
+  reg eligible_s2_q;
+  reg eligible_s3_q;
+  reg eligible_q;
+
+  reg nonzero;
+  integer level_unit;
+
+  always @(*) begin
+    nonzero = 1'b0;
+    for (level_unit = 0; level_unit < UNITS; level_unit = level_unit + 1)
+      if (level_unit != 0 || !rate_first)
+        nonzero = nonzero | (levels[level_unit*16 +: 16] != 16'd0);
+  end
+
+  always @(posedge clk) begin
+    if (rate_valid)
+      eligible_s1_q <= (eligible_s1_q & ~rate_first) | nonzero;
+    if (product_load)
+      eligible_s2_q <= eligible_s1_q;
+    if (term_load)
+      eligible_s3_q <= eligible_s2_q;
+    if (context_load)
+      eligible_q <= eligible_s3_q;
+  end
+
   // STAGE 2: LAMBDA PRODUCT
   // lambda is recoded from its pass register and multiplies the sum and carry rows
   // of the rate, so that no carry-propagate add precedes the product. The two rows
@@ -176,7 +209,8 @@
   wire [42:0] compare_sum = dist_sum ^ dist_carry ^ bound_inverted_q;
   wire [42:0] compare_majority = (dist_sum & dist_carry) | (dist_sum & bound_inverted_q) | (dist_carry & bound_inverted_q);
   wire [42:0] compare_total = compare_sum + {compare_majority[41:0], 1'b1};
-  wire        lower = bound_high_q | compare_total[42];
+  wire        cheaper = bound_high_q | compare_total[42];
+  wire        lower = cheaper & eligible_q;
 
   always @(posedge clk) begin
     if (final_valid & ~final_second) begin
