deliberate test bug: SUM_EXCEPTION is set only from entry 0 of a result beat, so an infinite or NaN sum in entry 1 is missed.
It adds an ECO patch that sorts after the RTL patch, so make eco-source plants it in the patched copy.

--- /dev/null
+++ b/eco/sum_exception_rtl_fault.patch
@@ -0,0 +1,11 @@
+--- a/rtl/spmspv_merge.sv
++++ b/rtl/spmspv_merge.sv
+@@ -200,7 +200,7 @@
+   end
+ 
+   // a valid entry whose sum has an all-ones exponent
+-  assign beat_exception = (res_data[63] && &res_data[30:23]) || (res_data[127] && &res_data[94:87]);
++  assign beat_exception = res_data[63] && &res_data[30:23];
+ 
+   always_ff @(posedge clk) begin
+     if (!rst_n) begin
