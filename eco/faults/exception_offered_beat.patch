deliberate test bug: SUM_EXCEPTION is set by a result beat that is offered with res_ready low, before it is taken.
It adds an ECO patch that sorts after the RTL patch, so make eco-source plants it in the patched copy.

--- /dev/null
+++ b/eco/sum_exception_rtl_fault.patch
@@ -0,0 +1,11 @@
+--- a/rtl/spmspv_merge.sv
++++ b/rtl/spmspv_merge.sv
+@@ -216,7 +216,7 @@
+         skid_valid <= 1'b1;
+       end
+       result_entries <= res_fire ? 2'(res_data[63]) + 2'(res_data[127]) : 2'd0;
+-      result_exception <= res_fire && beat_exception;
++      result_exception <= res_valid && beat_exception;
+     end
+   end
+ 
