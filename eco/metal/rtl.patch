diff -ruN a/rtl/core/ahb_regs.v b/rtl/core/ahb_regs.v
--- a/rtl/core/ahb_regs.v
+++ b/rtl/core/ahb_regs.v
@@ -81,6 +81,7 @@
     reg  [7:0]  pass_len_q;
     reg  [15:0] pass_count_q;
     reg         irq_q;
+    reg         error_q;
     reg  [16:0] progress_base_q;
     reg         progress_valid_q;
     reg  [16:0] hrdata_q;
@@ -100,6 +101,8 @@
     wire [15:0] pass_count_next;
     wire [16:0] progress_value;
     wire [16:0] progress_next;
+    wire        error_set;
+    wire        error_next;
     wire [6:0]  read_select;
     wire [16:0] read_data_next;
 
@@ -191,6 +194,13 @@
     assign done_next    = done_event | (done_q & ~(write_status & hwdata[1]));
     assign aborted_next = abort_event | start_refused | (aborted_q & ~(write_status & hwdata[2]));
 
+    // ERROR is set at the edge that ends the first cycle of an ERROR
+    // response and cleared by a write of 1 to bit 3. The set edge ends a
+    // cycle with hreadyout low, where no data phase ends, so the two never
+    // meet at one edge.
+    assign error_set  = hresp_q & ~hreadyout_q;
+    assign error_next = error_set | (error_q & ~(write_status & hwdata[3]));
+
     assign irq_enable_next = write_irq_enable ? hwdata[2:1]  : irq_enable_q;
     assign pass_len_next   = write_pass_len   ? hwdata[7:0]  : pass_len_q;
     assign pass_count_next = write_pass_count ? hwdata[15:0] : pass_count_q;
@@ -217,6 +227,16 @@
 
     assign start_request = start_go;
 
+    // ERROR clears with hresetn itself, like the response flops, so that an
+    // error whose first cycle ends while the fabric reset synchronizer
+    // still holds after hresetn rises is recorded. A compute reset leaves it.
+    always @(posedge hclk or negedge hresetn) begin
+        if (!hresetn)
+            error_q <= 1'b0;
+        else
+            error_q <= error_next;
+    end
+
     // ------------------------------------------------------------------------
     // Pass progress
     // ------------------------------------------------------------------------
@@ -247,7 +267,7 @@
 
     // Register bits 31:17 all read 0, so the read flops hold only 16:0.
     assign read_data_next = ({17{read_select[SEL_ID]}}         & {1'b0, ID_VALUE})
-                          | ({17{read_select[SEL_STATUS]}}     & {14'h0000, aborted_next, done_next, busy_next})
+                          | ({17{read_select[SEL_STATUS]}}     & {13'h0000, error_next, aborted_next, done_next, busy_next})
                           | ({17{read_select[SEL_IRQ_ENABLE]}} & {14'h0000, irq_enable_next, 1'b0})
                           | ({17{read_select[SEL_PASS_LEN]}}   & {9'h000, pass_len_next})
                           | ({17{read_select[SEL_PASS_COUNT]}} & {1'b0, pass_count_next})
diff -ruN a/rtl/gemm_defs.vh b/rtl/gemm_defs.vh
--- a/rtl/gemm_defs.vh
+++ b/rtl/gemm_defs.vh
@@ -5,6 +5,6 @@
 `define GEMM_DEFS_VH
 
 `define GEMM_COLS     12
-`define GEMM_VERSION  8'h02
+`define GEMM_VERSION  8'h03
 
 `endif
