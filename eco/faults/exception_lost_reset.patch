deliberate test bug: SUM_EXCEPTION has no reset, so it survives a core or APB reset and starts in any state.
It adds an ECO patch that sorts after the RTL patch, so make eco-source plants it in the patched copy.

--- /dev/null
+++ b/eco/sum_exception_rtl_fault.patch
@@ -0,0 +1,13 @@
+--- a/rtl/spmspv_core_control.sv
++++ b/rtl/spmspv_core_control.sv
+@@ -127,9 +127,7 @@
+   // An exception that arrives in the cycle of a clear keeps the bit set, so
+   // a clear never hides a result that software has not seen yet.
+   always_ff @(posedge clk) begin
+-    if (!rst_n) begin
+-      sum_exception <= 1'b0;
+-    end else if (exception_near) begin
++    if (exception_near) begin
+       sum_exception <= 1'b1;
+     end else if (command && cmd_bits[3]) begin
+       sum_exception <= 1'b0;
