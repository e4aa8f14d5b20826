diff -ruN a/rtl/core/act_write_path.v b/rtl/core/act_write_path.v
--- a/rtl/core/act_write_path.v
+++ b/rtl/core/act_write_path.v
@@ -121,8 +121,9 @@
 
     // Free rows are those ahead of the fill position that may be written. A
     // released buffer adds one pass of rows while passes remain. Ready is set
-    // only if a row is left after this cycle's write and after a transfer
-    // that the present ready may bring.
+    // only if a row is left after this cycle's write and after a transfer in
+    // the present cycle. The last row is kept open unless that transfer takes
+    // it, so a high ready falls only at a transfer edge or at reset.
     reg  [9:0]  free_rows;
     reg  [15:0] uncredited;
     reg         more_passes;
@@ -132,7 +133,7 @@
     wire [9:0]  first_rows  = (pass_count != 16'd0) ? {pass_rows[8:0], 1'b0} : pass_rows;
     wire [9:0]  step        = credit ? {2'b00, pass_len} : 10'h3ff;
     wire [9:0]  free_next   = job_begin ? first_rows : free_rows + step + {9'd0, ~in_valid};
-    wire        ready_next  = (free_next[9:1] != 9'd0) | (free_next[0] & ~act_ready);
+    wire        ready_next  = (free_next[9:1] != 9'd0) | (free_next[0] & ~(act_ready & act_valid));
 
     always @(posedge clk) begin
         if (!rst_n) begin
diff -ruN a/rtl/core/pass_crossing.v b/rtl/core/pass_crossing.v
--- a/rtl/core/pass_crossing.v
+++ b/rtl/core/pass_crossing.v
@@ -9,8 +9,8 @@
     output wire [16:0] pass_total
 );
 
-    reg  [16:0] pass_binary_q;
     reg  [16:0] pass_gray_q;
+    reg  [16:0] pass_binary;
     wire [16:0] pass_binary_next;
     wire [16:0] pass_gray_next;
     wire [16:0] pass_gray_change;
@@ -19,6 +19,7 @@
     reg  [16:0] pass_total_q;
 
     integer bit_index;
+    integer decode_index;
 
     // ------------------------------------------------------------------------
     // Count of written passes, clk
@@ -26,18 +27,25 @@
     // Neither a job start nor a compute reset clears the count, so the
     // crossing word moves in one bit at a written pass and holds otherwise.
     // Only the fabric reset clears it, while the fabric side is in reset.
-    // A binary twin of the count gives the next Gray word without a decode,
-    // and the Gray word is always the code of the binary count.
-    assign pass_binary_next = pass_binary_q + 17'd1;
+    // The Gray word is the only register that the pass strobe loads, and the
+    // next word is decoded from it, so that a strobe that changes close to
+    // the edge, as it does when the compute reset falls, can leave the count
+    // only at the old pass or the new one: of the 17 flops, only the one
+    // whose bit changes sees a different D on strobe and no strobe.
+    always @* begin
+        pass_binary[16] = pass_gray_q[16];
+        for (decode_index = 15; decode_index >= 0; decode_index = decode_index - 1)
+            pass_binary[decode_index] = pass_binary[decode_index + 1] ^ pass_gray_q[decode_index];
+    end
+
+    assign pass_binary_next = pass_binary + 17'd1;
     assign pass_gray_next   = pass_written ? (pass_binary_next ^ (pass_binary_next >> 1)) : pass_gray_q;
 
     always @(posedge clk) begin
         if (!count_rst_n) begin
-            pass_binary_q <= 17'd0;
-            pass_gray_q   <= 17'd0;
+            pass_gray_q <= 17'd0;
         end else if (pass_written) begin
-            pass_binary_q <= pass_binary_next;
-            pass_gray_q   <= pass_gray_next;
+            pass_gray_q <= pass_gray_next;
         end
     end
 
diff -ruN a/rtl/core/weight_loader.v b/rtl/core/weight_loader.v
--- a/rtl/core/weight_loader.v
+++ b/rtl/core/weight_loader.v
@@ -145,7 +145,7 @@
     wire [6:0]  first_words = (pass_count != 16'd0) ? 2 * WORDS : WORDS;
     wire [6:0]  step        = credit ? WORDS - 1 : 7'h7f;
     wire [6:0]  free_next   = job_begin ? first_words : free_words + step + {6'd0, ~in_valid};
-    wire        ready_next  = (free_next[6:1] != 6'd0) | (free_next[0] & ~wgt_ready);
+    wire        ready_next  = (free_next[6:1] != 6'd0) | (free_next[0] & ~(wgt_ready & wgt_valid));
 
     always @(posedge clk) begin
         if (!rst_n) begin
