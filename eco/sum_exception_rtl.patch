diff -ru a/rtl/spmspv_apb_regs.sv b/rtl/spmspv_apb_regs.sv
--- a/rtl/spmspv_apb_regs.sv
+++ b/rtl/spmspv_apb_regs.sv
@@ -15,7 +15,7 @@
 
   // commands to the core
   output logic              cmd_req,
-  output logic [2:0]        cmd_bits,
+  output logic [3:0]        cmd_bits,
   input  logic              cmd_ack,
 
   // pll control
@@ -30,6 +30,7 @@
   input  logic              core_running,
   input  logic              core_swap_pending,
   input  logic              core_active_buffer,
+  input  logic              core_sum_exception,
   input  logic [19:0][31:0] counter_copy
 );
 
@@ -48,6 +49,7 @@
   logic        running_sync;
   logic        swap_pending_sync;
   logic        active_buffer_sync;
+  logic        sum_exception_sync;
   logic [9:0]  word;
   logic        sample;
   logic        access;
@@ -96,6 +98,13 @@
     .q(active_buffer_sync)
   );
 
+  spmspv_sync u_exception_sync (
+    .clk(pclk),
+    .rst_n(rst_n),
+    .d(core_sum_exception),
+    .q(sum_exception_sync)
+  );
+
   assign cmd_busy = cmd_req != ack_sync;
 
   // address decode
@@ -123,6 +132,7 @@
         read_value[4] = running_sync;
         read_value[5] = swap_pending_sync;
         read_value[6] = active_buffer_sync;
+        read_value[7] = sum_exception_sync;
       end
       PLL_DIV_WORD: read_value[5:0] = divider;
       default: begin
@@ -172,9 +182,9 @@
     if (!rst_n) begin
       cmd_req <= 1'b0;
       cmd_bits <= '0;
-    end else if (access && apb_pwrite && !error_reg && word == CTRL_WORD && apb_pwdata[2:0] != 3'b000) begin
+    end else if (access && apb_pwrite && !error_reg && word == CTRL_WORD && apb_pwdata[3:0] != 4'b0000) begin
       cmd_req <= !cmd_req;
-      cmd_bits <= apb_pwdata[2:0];
+      cmd_bits <= apb_pwdata[3:0];
     end
   end
 
diff -ru a/rtl/spmspv_core_control.sv b/rtl/spmspv_core_control.sv
--- a/rtl/spmspv_core_control.sv
+++ b/rtl/spmspv_core_control.sv
@@ -7,7 +7,7 @@
 
   // commands from the apb domain
   input  logic                   cmd_req,
-  input  logic [2:0]             cmd_bits,
+  input  logic [3:0]             cmd_bits,
   output logic                   cmd_ack,
 
   // tiles
@@ -20,9 +20,11 @@
   input  logic                   nonzero_taken,
   input  logic [1:0]             result_entries,
   input  logic [3:0]             load_words,
+  input  logic                   result_exception,
 
   output logic                   running,
   output logic                   swap_request,
+  output logic                   sum_exception,
   output logic [19:0][31:0]      counter_copy
 );
 
@@ -43,6 +45,7 @@
   logic                        nonzero_near;
   logic [1:0]                  results_near;
   logic [3:0]                  load_near;
+  logic                        exception_near;
   logic [COUNTERS-1:0][31:0]   counter;
   logic [COUNTERS-1:0][31:0]   increment;
   logic                        copy_enable;
@@ -111,11 +114,25 @@
       nonzero_near <= 1'b0;
       results_near <= '0;
       load_near <= '0;
+      exception_near <= 1'b0;
     end else begin
       vector_near <= vector_taken;
       nonzero_near <= nonzero_taken;
       results_near <= result_entries;
       load_near <= load_words;
+      exception_near <= result_exception;
+    end
+  end
+
+  // An exception that arrives in the cycle of a clear keeps the bit set, so
+  // a clear never hides a result that software has not seen yet.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sum_exception <= 1'b0;
+    end else if (exception_near) begin
+      sum_exception <= 1'b1;
+    end else if (command && cmd_bits[3]) begin
+      sum_exception <= 1'b0;
     end
   end
 
diff -ru a/rtl/spmspv_engine.sv b/rtl/spmspv_engine.sv
--- a/rtl/spmspv_engine.sv
+++ b/rtl/spmspv_engine.sv
@@ -65,7 +65,7 @@
   logic                                       pll_hold;
 
   logic                                       cmd_req;
-  logic [2:0]                                 cmd_bits;
+  logic [3:0]                                 cmd_bits;
   logic                                       cmd_ack;
   logic                                       running;
   logic                                       swap_request;
@@ -77,6 +77,8 @@
   logic                                       vector_taken;
   logic                                       nonzero_taken;
   logic [1:0]                                 result_entries;
+  logic                                       result_exception;
+  logic                                       sum_exception;
   logic [3:0]                                 load_words;
 
   logic [COLUMNS-1:0]                         column_bc_valid;
@@ -166,6 +168,7 @@
     .core_running(running),
     .core_swap_pending(swap_pending),
     .core_active_buffer(active_buffer),
+    .core_sum_exception(sum_exception),
     .counter_copy(counter_copy)
   );
 
@@ -205,8 +208,10 @@
     .nonzero_taken(nonzero_taken),
     .result_entries(result_entries),
     .load_words(load_words),
+    .result_exception(result_exception),
     .running(running),
     .swap_request(swap_request),
+    .sum_exception(sum_exception),
     .counter_copy(counter_copy)
   );
 
@@ -264,7 +269,8 @@
     .res_valid(res_valid),
     .res_ready(res_ready),
     .res_data(res_data),
-    .result_entries(result_entries)
+    .result_entries(result_entries),
+    .result_exception(result_exception)
   );
 
   // tiles, two to a column, each on its own reset register
diff -ru a/rtl/spmspv_merge.sv b/rtl/spmspv_merge.sv
--- a/rtl/spmspv_merge.sv
+++ b/rtl/spmspv_merge.sv
@@ -18,7 +18,8 @@
   input  logic                                      res_ready,
   output logic [127:0]                              res_data,
 
-  output logic [1:0]                                result_entries
+  output logic [1:0]                                result_entries,
+  output logic                                      result_exception
 );
 
   localparam int ENTRY_BITS = 1 + LOCAL_ROW_BITS + 32;
@@ -122,6 +123,7 @@
   logic [63:0]                       entry_low;
   logic [63:0]                       entry_high;
   logic                              data_clk;
+  logic                              beat_exception;
 
   // res_ready only moves the port register and its skid entry, so the
   // packer sees registered state alone and the port keeps its budget.
@@ -197,11 +199,15 @@
     end
   end
 
+  // a valid entry whose sum has an all-ones exponent
+  assign beat_exception = (res_data[63] && &res_data[30:23]) || (res_data[127] && &res_data[94:87]);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       res_valid_reg <= 1'b0;
       skid_valid <= 1'b0;
       result_entries <= '0;
+      result_exception <= 1'b0;
     end else begin
       if (out_load) begin
         res_valid_reg <= skid_valid || emit;
@@ -210,6 +216,7 @@
         skid_valid <= 1'b1;
       end
       result_entries <= res_fire ? 2'(res_data[63]) + 2'(res_data[127]) : 2'd0;
+      result_exception <= res_fire && beat_exception;
     end
   end
 
