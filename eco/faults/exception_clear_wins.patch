deliberate test bug: CLEAR_EXCEPTION takes priority over an exception that arrives in the same core cycle, so a clear acting at edge n hides an exception sent at edge n - 2.
It adds an ECO patch that sorts after the RTL patch, so make eco-source plants it in the patched copy.

--- /dev/null
+++ b/eco/sum_exception_rtl_fault.patch
@@ -0,0 +1,15 @@
+--- a/rtl/spmspv_core_control.sv
++++ b/rtl/spmspv_core_control.sv
+@@ -129,10 +129,10 @@
+   always_ff @(posedge clk) begin
+     if (!rst_n) begin
+       sum_exception <= 1'b0;
+-    end else if (exception_near) begin
+-      sum_exception <= 1'b1;
+     end else if (command && cmd_bits[3]) begin
+       sum_exception <= 1'b0;
++    end else if (exception_near) begin
++      sum_exception <= 1'b1;
+     end
+   end
+ 
