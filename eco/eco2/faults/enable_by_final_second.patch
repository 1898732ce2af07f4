deliberate test bug: the enable is selected by final_second, which at context_load still shows the previous pass, so kernel 1
takes the enable of kernel 2 and kernel 2 that of kernel 1

--- a/build/eco2/src/rtl/lfnst_cost.v
+++ b/build/eco2/src/rtl/lfnst_cost.v
@@ -100,7 +100,7 @@
   reg nonzero;
   integer level_unit;
 
-  wire pass_enabled = inv_second ? kernel_enable[1] : kernel_enable[0];
+  wire pass_enabled = final_second ? kernel_enable[1] : kernel_enable[0];
 
   always @(*) begin
     nonzero = 1'b0;
