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
@@ -9,6 +9,7 @@
     output wire [16:0] pass_total
 );
 
+    reg         pass_taken_q;
     reg  [16:0] pass_binary_q;
     reg  [16:0] pass_gray_q;
     wire [16:0] pass_binary_next;
@@ -16,7 +17,6 @@
     wire [16:0] pass_gray_change;
     wire [16:0] synced_gray;
     reg  [16:0] synced_binary;
-    reg  [16:0] pass_total_q;
 
     integer bit_index;
 
@@ -27,15 +27,23 @@
     // crossing word moves in one bit at a written pass and holds otherwise.
     // Only the fabric reset clears it, while the fabric side is in reset.
     // A binary twin of the count gives the next Gray word without a decode,
-    // and the Gray word is always the code of the binary count.
+    // and the Gray word is always the code of the binary count. The pass
+    // strobe, which falls asynchronously with the compute reset, loads only
+    // the one flop pass_taken_q, and the count takes the pass an edge later
+    // from that flop, so that a strobe that changes close to an edge leaves
+    // the twin and the Gray word both at the old pass or both at the new one.
+    always @(posedge clk) begin
+        pass_taken_q <= pass_written;
+    end
+
     assign pass_binary_next = pass_binary_q + 17'd1;
-    assign pass_gray_next   = pass_written ? (pass_binary_next ^ (pass_binary_next >> 1)) : pass_gray_q;
+    assign pass_gray_next   = pass_taken_q ? (pass_binary_next ^ (pass_binary_next >> 1)) : pass_gray_q;
 
     always @(posedge clk) begin
         if (!count_rst_n) begin
             pass_binary_q <= 17'd0;
             pass_gray_q   <= 17'd0;
-        end else if (pass_written) begin
+        end else if (pass_taken_q) begin
             pass_binary_q <= pass_binary_next;
             pass_gray_q   <= pass_gray_next;
         end
@@ -67,12 +75,9 @@
             synced_binary[bit_index] = synced_binary[bit_index + 1] ^ synced_gray[bit_index];
     end
 
-    // The decoded total is registered, so that the read path holds only the
-    // job's subtraction and the read select.
-    always @(posedge hclk) begin
-        pass_total_q <= synced_binary;
-    end
-
-    assign pass_total = pass_total_q;
+    // The decoded total goes to the read path directly, which keeps the lag
+    // of PASSES within five hclk edges of the written pass with the edge
+    // that pass_taken_q adds on the clk side.
+    assign pass_total = synced_binary;
 
 endmodule
diff -ruN a/rtl/core/weight_loader.v b/rtl/core/weight_loader.v
--- a/rtl/core/weight_loader.v
+++ b/rtl/core/weight_loader.v
@@ -144,7 +144,7 @@
     wire [6:0]  first_words = (pass_count != 16'd0) ? 2 * WORDS : WORDS;
     wire [6:0]  step        = credit ? WORDS - 1 : 7'h7f;
     wire [6:0]  free_next   = job_begin ? first_words : free_words + step + {6'd0, ~in_valid};
-    wire        ready_next  = (free_next[6:1] != 6'd0) | (free_next[0] & ~wgt_ready);
+    wire        ready_next  = (free_next[6:1] != 6'd0) | (free_next[0] & ~(wgt_ready & wgt_valid));
 
     always @(posedge clk) begin
         if (!rst_n) begin
