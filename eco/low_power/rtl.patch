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
 
diff -ruN a/rtl/tile/gemm_tile.v b/rtl/tile/gemm_tile.v
--- a/rtl/tile/gemm_tile.v
+++ b/rtl/tile/gemm_tile.v
@@ -28,6 +28,9 @@
     wire [15:0]          row_mantissa;
     wire [11:0]          row_shift;
     wire [3:0]           row_swap;
+    wire [3:0]           row_zero;
+    reg  [3:0]           product_zero;
+    wire [3:0]           product_clk;
     reg  [24*COLS-1:0]   north_sum;
     wire [24*COLS*5-1:0] sum_chain;
     wire [8*COLS*3-1:0]  weight_chain;
@@ -77,15 +80,36 @@
                 .first         (act_first[pair]),
                 .even_mantissa (row_mantissa[8*pair +: 4]),
                 .even_shift    (row_shift[6*pair +: 3]),
+                .even_zero     (row_zero[2*pair]),
                 .even_swap     (row_swap[2*pair]),
                 .odd_mantissa  (row_mantissa[8*pair+4 +: 4]),
                 .odd_shift     (row_shift[6*pair+3 +: 3]),
+                .odd_zero      (row_zero[2*pair+1]),
                 .odd_swap      (row_swap[2*pair+1])
             );
         end
     endgenerate
 
     // ------------------------------------------------------------------------
+    // Zero-operand gating
+    // ------------------------------------------------------------------------
+    // A row whose element is zero keeps its product registers, and the
+    // registered flag makes each of its PEs add zero in the next cycle.
+    generate
+        for (row = 0; row < 4; row = row + 1) begin : g_product
+            clock_gate u_product_gate (
+                .clk         (pipe_clk),
+                .enable      (~row_zero[row]),
+                .test_enable (scan_en),
+                .gated_clk   (product_clk[row])
+            );
+        end
+    endgenerate
+
+    always @(posedge pipe_clk)
+        product_zero <= row_zero;
+
+    // ------------------------------------------------------------------------
     // North input register
     // ------------------------------------------------------------------------
     always @(posedge pipe_clk)
@@ -111,6 +135,8 @@
 
                 pe u_pe (
                     .pipe_clk       (pipe_clk),
+                    .product_clk    (product_clk[row]),
+                    .product_zero   (product_zero[row]),
                     .swap_clk       (swap_clk[row]),
                     .shadow_clk     (shadow_clk),
                     .shadow_in      (weight_chain[SHADOW_IN_LSB +: 4]),
diff -ruN a/rtl/tile/pair_decoder.v b/rtl/tile/pair_decoder.v
--- a/rtl/tile/pair_decoder.v
+++ b/rtl/tile/pair_decoder.v
@@ -7,19 +7,24 @@
     input  wire       first,
     output reg  [3:0] even_mantissa,
     output reg  [2:0] even_shift,
+    output reg        even_zero,
     output reg        even_swap,
     output reg  [3:0] odd_mantissa,
     output reg  [2:0] odd_shift,
+    output reg        odd_zero,
     output reg        odd_swap
 );
 
     reg  [7:0] code_held;
     reg  [3:0] odd_mantissa_early;
     reg  [2:0] odd_shift_early;
+    reg        odd_zero_early;
     wire [3:0] even_mantissa_next;
     wire [2:0] even_shift_next;
     wire [3:0] odd_mantissa_next;
     wire [2:0] odd_shift_next;
+    wire       even_zero_next;
+    wire       odd_zero_next;
 
     // input register
     always @(posedge clk) begin
@@ -42,19 +47,34 @@
         .shift    (odd_shift_next)
     );
 
+    // A zero code and a victim both decode to a zero mantissa. The row's
+    // element registers then keep the last nonzero element, so that its
+    // multipliers see no change, and the zero flag masks the product.
+    assign even_zero_next = (even_mantissa_next == 4'd0);
+    assign odd_zero_next  = (odd_mantissa_next == 4'd0);
+
     // even row element
     always @(posedge clk) begin
-        even_mantissa <= even_mantissa_next;
-        even_shift    <= even_shift_next;
+        even_zero <= even_zero_next;
+        if (!even_zero_next) begin
+            even_mantissa <= even_mantissa_next;
+            even_shift    <= even_shift_next;
+        end
     end
 
     // odd row element, one cycle later
     always @(posedge clk) begin
-        odd_mantissa_early <= odd_mantissa_next;
-        odd_shift_early    <= odd_shift_next;
-        odd_mantissa       <= odd_mantissa_early;
-        odd_shift          <= odd_shift_early;
-        odd_swap           <= even_swap;
+        odd_zero_early <= odd_zero_next;
+        odd_zero       <= odd_zero_early;
+        odd_swap       <= even_swap;
+        if (!odd_zero_next) begin
+            odd_mantissa_early <= odd_mantissa_next;
+            odd_shift_early    <= odd_shift_next;
+        end
+        if (!odd_zero_early) begin
+            odd_mantissa <= odd_mantissa_early;
+            odd_shift    <= odd_shift_early;
+        end
     end
 
 endmodule
diff -ruN a/rtl/tile/pe.v b/rtl/tile/pe.v
--- a/rtl/tile/pe.v
+++ b/rtl/tile/pe.v
@@ -3,6 +3,8 @@
 // ----------------------------------------------------------------------------
 module pe (
     input  wire        pipe_clk,
+    input  wire        product_clk,
+    input  wire        product_zero,
     input  wire        swap_clk,
     input  wire        shadow_clk,
     input  wire [3:0]  shadow_in,
@@ -22,6 +24,7 @@
     wire signed [7:0]  mantissa_product;
     wire        [3:0]  product_shift;
     wire        [14:0] product_next;
+    wire        [14:0] product_masked;
 
     // shadow weight chain
     always @(posedge shadow_clk)
@@ -45,11 +48,13 @@
     assign product_shift    = {1'b0, act_shift} + {1'b0, weight_shift};
     assign product_next     = {{7{mantissa_product[7]}}, mantissa_product} << product_shift;
 
-    always @(posedge pipe_clk)
+    always @(posedge product_clk)
         product <= product_next;
 
     // column sum
+    assign product_masked = product & {15{~product_zero}};
+
     always @(posedge pipe_clk)
-        sum <= sum_in + {{9{product[14]}}, product};
+        sum <= sum_in + {{9{product_masked[14]}}, product_masked};
 
 endmodule
