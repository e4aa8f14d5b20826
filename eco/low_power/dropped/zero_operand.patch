Zero-operand gating, rank 4 of the power measures of release 1.5, as it was
laid out and then dropped. It applies after eco/low_power/rtl.patch and is
not in any build, make target or CI step. The tile built with it drew
7.930 mW in sign-off against 7.747 mW without it, and took the tile's
floorplan utilization from 57.8% to 61.0% (run zero_operand). Its checks
and broken copies stand in tb/low_power_checks.sv and tools/low_power.mk at
commit 6b0429c.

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
