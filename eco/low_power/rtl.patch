diff -ruN a/rtl/core/gemm_core.v b/rtl/core/gemm_core.v
--- a/rtl/core/gemm_core.v
+++ b/rtl/core/gemm_core.v
@@ -178,6 +178,7 @@
 
     sram_256x128 u_act_buf0 (
         .clk        (clk),
+        .test_enable (scan_en),
         .reset_n    (compute_rst_n),
         .read_en    (act_buf0_read_en),
         .write_en   (act_buf0_write_en),
@@ -188,6 +189,7 @@
 
     sram_256x128 u_act_buf1 (
         .clk        (clk),
+        .test_enable (scan_en),
         .reset_n    (compute_rst_n),
         .read_en    (act_buf1_read_en),
         .write_en   (act_buf1_write_en),
@@ -230,6 +232,7 @@
 
     weight_loader u_weight_loader (
         .clk               (clk),
+        .scan_en           (scan_en),
         .rst_n             (compute_rst_n),
         .wgt_valid         (wgt_valid),
         .wgt_ready         (wgt_ready),
@@ -254,6 +257,7 @@
 
     sram_256x64 u_wgt_buf0 (
         .clk        (clk),
+        .test_enable (scan_en),
         .reset_n    (compute_rst_n),
         .read_en    (wgt_buf0_read_en),
         .write_en   (wgt_buf0_write_en),
@@ -264,6 +268,7 @@
 
     sram_256x64 u_wgt_buf1 (
         .clk        (clk),
+        .test_enable (scan_en),
         .reset_n    (compute_rst_n),
         .read_en    (wgt_buf1_read_en),
         .write_en   (wgt_buf1_write_en),
@@ -448,6 +453,7 @@
 
     sram_256x128 u_acc_a0 (
         .clk        (clk),
+        .test_enable (scan_en),
         .reset_n    (compute_rst_n),
         .read_en    (bank_a_read_en[0]),
         .write_en   (bank_a_write_en),
@@ -458,6 +464,7 @@
 
     sram_256x128 u_acc_a1 (
         .clk        (clk),
+        .test_enable (scan_en),
         .reset_n    (compute_rst_n),
         .read_en    (bank_a_read_en[1]),
         .write_en   (bank_a_write_en),
@@ -468,6 +475,7 @@
 
     sram_256x128 u_acc_a2 (
         .clk        (clk),
+        .test_enable (scan_en),
         .reset_n    (compute_rst_n),
         .read_en    (bank_a_read_en[2]),
         .write_en   (bank_a_write_en),
@@ -478,6 +486,7 @@
 
     sram_256x128 u_acc_b0 (
         .clk        (clk),
+        .test_enable (scan_en),
         .reset_n    (compute_rst_n),
         .read_en    (bank_b_read_en[0]),
         .write_en   (bank_b_write_en),
@@ -488,6 +497,7 @@
 
     sram_256x128 u_acc_b1 (
         .clk        (clk),
+        .test_enable (scan_en),
         .reset_n    (compute_rst_n),
         .read_en    (bank_b_read_en[1]),
         .write_en   (bank_b_write_en),
@@ -498,6 +508,7 @@
 
     sram_256x128 u_acc_b2 (
         .clk        (clk),
+        .test_enable (scan_en),
         .reset_n    (compute_rst_n),
         .read_en    (bank_b_read_en[2]),
         .write_en   (bank_b_write_en),
@@ -512,6 +523,7 @@
 
     result_read_path u_result (
         .clk          (clk),
+        .scan_en      (scan_en),
         .rst_n        (compute_rst_n),
         .result_start (result_start),
         .result_bank  (result_bank),
diff -ruN a/rtl/core/result_read_path.v b/rtl/core/result_read_path.v
--- a/rtl/core/result_read_path.v
+++ b/rtl/core/result_read_path.v
@@ -8,6 +8,7 @@
     parameter COLS = `GEMM_COLS
 ) (
     input  wire         clk,
+    input  wire         scan_en,
     input  wire         rst_n,
 
     input  wire         result_start,
@@ -121,8 +122,10 @@
     // Skid buffer
     // ------------------------------------------------------------------------
 
-    reg [127:0] skid_data [0:1];
-    reg [1:0]   skid_last;
+    reg [127:0] skid_data0;
+    reg [127:0] skid_data1;
+    reg         skid_last0;
+    reg         skid_last1;
     reg [1:0]   skid_count;
     reg         write_slot;
     reg         read_slot;
@@ -132,13 +135,33 @@
     wire        push       = fetch_valid & ~(load & skid_empty);
     wire        pop        = load & ~skid_empty;
 
+    wire        skid0_clk;
+    wire        skid1_clk;
+
     // A landing beat is written into the free slot even when it goes straight
     // on to the output register. Only the slot pointers depend on the port.
-    always @(posedge clk) begin
-        if (fetch_valid) begin
-            skid_data[write_slot] <= landing;
-            skid_last[write_slot] <= fetch_last;
-        end
+    clock_gate u_skid0_gate (
+        .clk         (clk),
+        .enable      (fetch_valid & ~write_slot),
+        .test_enable (scan_en),
+        .gated_clk   (skid0_clk)
+    );
+
+    clock_gate u_skid1_gate (
+        .clk         (clk),
+        .enable      (fetch_valid & write_slot),
+        .test_enable (scan_en),
+        .gated_clk   (skid1_clk)
+    );
+
+    always @(posedge skid0_clk) begin
+        skid_data0 <= landing;
+        skid_last0 <= fetch_last;
+    end
+
+    always @(posedge skid1_clk) begin
+        skid_data1 <= landing;
+        skid_last1 <= fetch_last;
     end
 
     always @(posedge clk) begin
@@ -158,12 +181,19 @@
     // Output register
     // ------------------------------------------------------------------------
 
+    wire output_clk;
+
     // res_ready is the load enable, so a beat is neither lost nor repeated
-    always @(posedge clk) begin
-        if (load) begin
-            res_data <= skid_empty ? landing : skid_data[read_slot];
-            res_last <= skid_empty ? fetch_last : skid_last[read_slot];
-        end
+    clock_gate u_output_gate (
+        .clk         (clk),
+        .enable      (load),
+        .test_enable (scan_en),
+        .gated_clk   (output_clk)
+    );
+
+    always @(posedge output_clk) begin
+        res_data <= skid_empty ? landing : (read_slot ? skid_data1 : skid_data0);
+        res_last <= skid_empty ? fetch_last : (read_slot ? skid_last1 : skid_last0);
     end
 
     // Port flop, cleared at once by reset
diff -ruN a/rtl/core/weight_loader.v b/rtl/core/weight_loader.v
--- a/rtl/core/weight_loader.v
+++ b/rtl/core/weight_loader.v
@@ -8,6 +8,7 @@
     parameter COLS = `GEMM_COLS
 ) (
     input  wire              clk,
+    input  wire              scan_en,
     input  wire              rst_n,
 
     input  wire              wgt_valid,
@@ -275,10 +276,17 @@
         end
     end
 
-    always @(posedge clk) begin
-        if (fetch_valid) begin
-            word_q <= fetch_buffer ? buffer1_data : buffer0_data;
-        end
+    wire word_clk;
+
+    clock_gate u_word_gate (
+        .clk         (clk),
+        .enable      (fetch_valid),
+        .test_enable (scan_en),
+        .gated_clk   (word_clk)
+    );
+
+    always @(posedge word_clk) begin
+        word_q <= fetch_buffer ? buffer1_data : buffer0_data;
     end
 
     // ------------------------------------------------------------------------
@@ -310,16 +318,32 @@
         end
     end
 
-    always @(posedge clk) begin
-        if (word_valid) begin
-            if (emit) begin
-                held       <= joined[SHIFT_WIDTH+HELD_WIDTH-1:SHIFT_WIDTH];
-                shift_data <= joined[SHIFT_WIDTH-1:0];
-            end
-            else begin
-                held <= joined[HELD_WIDTH-1:0];
-            end
-        end
+    wire held_clk;
+    wire shift_clk;
+
+    clock_gate u_held_gate (
+        .clk         (clk),
+        .enable      (word_valid),
+        .test_enable (scan_en),
+        .gated_clk   (held_clk)
+    );
+
+    clock_gate u_shift_gate (
+        .clk         (clk),
+        .enable      (word_valid & emit),
+        .test_enable (scan_en),
+        .gated_clk   (shift_clk)
+    );
+
+    always @(posedge held_clk) begin
+        if (emit)
+            held <= joined[SHIFT_WIDTH+HELD_WIDTH-1:SHIFT_WIDTH];
+        else
+            held <= joined[HELD_WIDTH-1:0];
+    end
+
+    always @(posedge shift_clk) begin
+        shift_data <= joined[SHIFT_WIDTH-1:0];
     end
 
     always @(posedge clk) begin
diff -ruN a/rtl/lib/sram_256x128.v b/rtl/lib/sram_256x128.v
--- a/rtl/lib/sram_256x128.v
+++ b/rtl/lib/sram_256x128.v
@@ -4,6 +4,7 @@
 
 module sram_256x128 (
     input  wire         clk,
+    input  wire         test_enable,
     input  wire         reset_n,
     input  wire         read_en,
     input  wire         write_en,
@@ -13,18 +14,27 @@
 );
 
     wire chip_enable;
+    wire macro_clk;
 
     // Enable held low in reset
     // The enables, address and write flag come from registers that are only
     // known once reset has acted, and an unknown control corrupts the array.
     assign chip_enable = reset_n & (read_en | write_en);
 
+    // Macro clock only in access cycles
+    clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (chip_enable),
+        .test_enable (test_enable),
+        .gated_clk   (macro_clk)
+    );
+
     fakeram_256x128 u_macro (
         .rd_out  (read_data),
         .addr_in (address),
         .we_in   (write_en),
         .wd_in   (write_data),
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (chip_enable)
     );
 
diff -ruN a/rtl/lib/sram_256x64.v b/rtl/lib/sram_256x64.v
--- a/rtl/lib/sram_256x64.v
+++ b/rtl/lib/sram_256x64.v
@@ -4,6 +4,7 @@
 
 module sram_256x64 (
     input  wire        clk,
+    input  wire        test_enable,
     input  wire        reset_n,
     input  wire        read_en,
     input  wire        write_en,
@@ -13,18 +14,27 @@
 );
 
     wire chip_enable;
+    wire macro_clk;
 
     // Enable held low in reset
     // The enables, address and write flag come from registers that are only
     // known once reset has acted, and an unknown control corrupts the array.
     assign chip_enable = reset_n & (read_en | write_en);
 
+    // Macro clock only in access cycles
+    clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (chip_enable),
+        .test_enable (test_enable),
+        .gated_clk   (macro_clk)
+    );
+
     fakeram_256x64 u_macro (
         .rd_out  (read_data),
         .addr_in (address),
         .we_in   (write_en),
         .wd_in   (write_data),
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (chip_enable)
     );
 
