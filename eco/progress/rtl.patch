diff -ruN a/rtl/core/ahb_regs.v b/rtl/core/ahb_regs.v
--- a/rtl/core/ahb_regs.v
+++ b/rtl/core/ahb_regs.v
@@ -11,6 +11,7 @@
     input  wire        fabric_rst_n,
     input  wire        compute_in_reset,
     input  wire        done_event,
+    input  wire [16:0] pass_total,
     output wire        start_request,
     input  wire        hsel,
     input  wire [7:0]  haddr,
@@ -34,6 +35,7 @@
     localparam [7:0]  ADDR_IRQ_ENABLE = 8'h0C;
     localparam [7:0]  ADDR_PASS_LEN   = 8'h10;
     localparam [7:0]  ADDR_PASS_COUNT = 8'h14;
+    localparam [7:0]  ADDR_PROGRESS   = 8'h18;
 
     localparam        SEL_ID          = 0;
     localparam        SEL_CTRL        = 1;
@@ -41,13 +43,14 @@
     localparam        SEL_IRQ_ENABLE  = 3;
     localparam        SEL_PASS_LEN    = 4;
     localparam        SEL_PASS_COUNT  = 5;
+    localparam        SEL_PROGRESS    = 6;
 
     localparam [7:0]  COLS_FIELD      = COLS;
     localparam [15:0] ID_VALUE        = {`GEMM_VERSION, COLS_FIELD};
 
     // address phase
     wire        transfer;
-    wire [5:0]  select;
+    wire [6:0]  select;
     wire        address_ok;
     wire        size_ok;
     wire        ctrl_write;
@@ -57,7 +60,7 @@
     // data phase record and response
     reg         data_write_q;
     reg         data_read_q;
-    reg  [5:0]  data_select_q;
+    reg  [6:0]  data_select_q;
     reg         hreadyout_q;
     reg         hresp_q;
     wire        data_okay;
@@ -78,7 +81,9 @@
     reg  [7:0]  pass_len_q;
     reg  [15:0] pass_count_q;
     reg         irq_q;
-    reg  [15:0] hrdata_q;
+    reg  [16:0] progress_base_q;
+    reg         progress_valid_q;
+    reg  [16:0] hrdata_q;
     wire        write_status;
     wire        write_irq_enable;
     wire        write_pass_len;
@@ -93,8 +98,10 @@
     wire [2:1]  irq_enable_next;
     wire [7:0]  pass_len_next;
     wire [15:0] pass_count_next;
-    wire [5:0]  read_select;
-    wire [15:0] read_data_next;
+    wire [16:0] progress_value;
+    wire [16:0] progress_next;
+    wire [6:0]  read_select;
+    wire [16:0] read_data_next;
 
     // ------------------------------------------------------------------------
     // Address phase decode and error decision
@@ -107,6 +114,7 @@
     assign select[SEL_IRQ_ENABLE] = (haddr == ADDR_IRQ_ENABLE);
     assign select[SEL_PASS_LEN]   = (haddr == ADDR_PASS_LEN);
     assign select[SEL_PASS_COUNT] = (haddr == ADDR_PASS_COUNT);
+    assign select[SEL_PROGRESS]   = (haddr == ADDR_PROGRESS);
 
     assign address_ok    = |select;
     assign size_ok       = (hsize == 3'b010);
@@ -127,7 +135,7 @@
         if (!hresetn) begin
             data_write_q  <= 1'b0;
             data_read_q   <= 1'b0;
-            data_select_q <= 6'b000000;
+            data_select_q <= 7'b0000000;
         end else if (hready) begin
             data_write_q  <= transfer & hwrite;
             data_read_q   <= transfer & ~hwrite;
@@ -210,22 +218,44 @@
     assign start_request = start_go;
 
     // ------------------------------------------------------------------------
+    // Pass progress
+    // ------------------------------------------------------------------------
+    // An accepted START takes the crossed total as the job's base. No pass
+    // is written between the last job's end and that START, so the total
+    // is settled then, and the difference counts the passes of this job.
+    always @(posedge hclk) begin
+        if (!fabric_rst_n)
+            progress_valid_q <= 1'b0;
+        else if (start_accepted)
+            progress_valid_q <= 1'b1;
+    end
+
+    always @(posedge hclk) begin
+        if (start_accepted)
+            progress_base_q <= pass_total;
+    end
+
+    assign progress_value = {17{progress_valid_q}} & (pass_total - progress_base_q);
+    assign progress_next  = {17{~start_accepted}} & progress_value;
+
+    // ------------------------------------------------------------------------
     // Read data
     // ------------------------------------------------------------------------
     // Reads take the register values after this edge, so a read directly
     // behind a write or a START returns what that write left.
-    assign read_select = transfer ? (select & {6{~hwrite & size_ok}}) : (data_select_q & {6{data_read_q & data_waiting}});
+    assign read_select = transfer ? (select & {7{~hwrite & size_ok}}) : (data_select_q & {7{data_read_q & data_waiting}});
 
-    // Register bits 31:16 all read 0, so the read flops hold only 15:0.
-    assign read_data_next = ({16{read_select[SEL_ID]}}         & ID_VALUE)
-                          | ({16{read_select[SEL_STATUS]}}     & {13'h0000, aborted_next, done_next, busy_next})
-                          | ({16{read_select[SEL_IRQ_ENABLE]}} & {13'h0000, irq_enable_next, 1'b0})
-                          | ({16{read_select[SEL_PASS_LEN]}}   & {8'h00, pass_len_next})
-                          | ({16{read_select[SEL_PASS_COUNT]}} & pass_count_next);
+    // Register bits 31:17 all read 0, so the read flops hold only 16:0.
+    assign read_data_next = ({17{read_select[SEL_ID]}}         & {1'b0, ID_VALUE})
+                          | ({17{read_select[SEL_STATUS]}}     & {14'h0000, aborted_next, done_next, busy_next})
+                          | ({17{read_select[SEL_IRQ_ENABLE]}} & {14'h0000, irq_enable_next, 1'b0})
+                          | ({17{read_select[SEL_PASS_LEN]}}   & {9'h000, pass_len_next})
+                          | ({17{read_select[SEL_PASS_COUNT]}} & {1'b0, pass_count_next})
+                          | ({17{read_select[SEL_PROGRESS]}}   & progress_next);
 
     always @(posedge hclk) begin
         if (!fabric_rst_n)
-            hrdata_q <= 16'h0000;
+            hrdata_q <= 17'h00000;
         else
             hrdata_q <= read_data_next;
     end
@@ -233,7 +263,7 @@
     // ------------------------------------------------------------------------
     // Outputs
     // ------------------------------------------------------------------------
-    assign hrdata     = {16'h0000, hrdata_q};
+    assign hrdata     = {15'h0000, hrdata_q};
     assign hreadyout  = hreadyout_q;
     assign hresp      = hresp_q;
     assign irq        = irq_q;
diff -ruN a/rtl/core/core_control.v b/rtl/core/core_control.v
--- a/rtl/core/core_control.v
+++ b/rtl/core/core_control.v
@@ -22,14 +22,17 @@
     output wire        job_start,
     output wire [7:0]  job_pass_len,
     output wire [15:0] job_pass_count,
-    input  wire        job_done
+    input  wire        job_done,
+    input  wire        pass_written
 );
 
-    wire fabric_rst_n;
-    wire crossing_rst_n;
-    wire compute_in_reset;
-    wire start_request;
-    wire done_event;
+    wire        fabric_rst_n;
+    wire        crossing_rst_n;
+    wire        compute_in_reset;
+    wire        start_request;
+    wire        done_event;
+    wire        count_rst_n;
+    wire [16:0] pass_total;
 
     reset_control u_reset_control (
         .clk              (clk),
@@ -40,7 +43,8 @@
         .compute_rst_n    (compute_rst_n),
         .fabric_rst_n     (fabric_rst_n),
         .crossing_rst_n   (crossing_rst_n),
-        .compute_in_reset (compute_in_reset)
+        .compute_in_reset (compute_in_reset),
+        .count_rst_n      (count_rst_n)
     );
 
     job_crossing u_job_crossing (
@@ -54,12 +58,21 @@
         .job_done       (job_done)
     );
 
+    pass_crossing u_pass_crossing (
+        .clk          (clk),
+        .count_rst_n  (count_rst_n),
+        .pass_written (pass_written),
+        .hclk         (hclk),
+        .pass_total   (pass_total)
+    );
+
     ahb_regs u_ahb_regs (
         .hclk             (hclk),
         .hresetn          (hresetn),
         .fabric_rst_n     (fabric_rst_n),
         .compute_in_reset (compute_in_reset),
         .done_event       (done_event),
+        .pass_total       (pass_total),
         .start_request    (start_request),
         .hsel             (hsel),
         .haddr            (haddr),
diff -ruN a/rtl/core/drain_accumulator.v b/rtl/core/drain_accumulator.v
--- a/rtl/core/drain_accumulator.v
+++ b/rtl/core/drain_accumulator.v
@@ -18,6 +18,7 @@
     input  wire               drain_final,
     input  wire [7:0]         pass_len,
     output reg                final_written,
+    output wire               pass_written,
 
     input  wire               result_read_en,
     input  wire               result_bank,
@@ -168,6 +169,7 @@
     // ------------------------------------------------------------------------
 
     reg         write_valid;
+    reg         write_last;
     reg [7:0]   write_row;
     reg         write_bank;
     reg         write_end;
@@ -176,16 +178,23 @@
     always @(posedge clk) begin
         if (!rst_n) begin
             write_valid   <= 1'b0;
+            write_last    <= 1'b0;
             write_end     <= 1'b0;
             final_written <= 1'b0;
         end
         else begin
             write_valid   <= add_valid;
+            write_last    <= add_valid & add_last;
             write_end     <= add_valid & add_last & add_final;
             final_written <= write_valid & write_end;
         end
     end
 
+    // The edge that ends a cycle with the strobe high writes the pass's last
+    // row. The wrappers drop the macros' enables as soon as the compute reset
+    // asserts, so the strobe drops with it, and a row not written is not counted.
+    assign pass_written = write_valid & write_last & rst_n;
+
     always @(posedge clk) begin
         write_row  <= add_row;
         write_bank <= add_target;
diff -ruN a/rtl/core/gemm_core.v b/rtl/core/gemm_core.v
--- a/rtl/core/gemm_core.v
+++ b/rtl/core/gemm_core.v
@@ -56,6 +56,8 @@
     wire [15:0] job_pass_count;
     wire        job_done;
 
+    wire        pass_written;
+
     core_control u_control (
         .clk            (clk),
         .rst_n          (rst_n),
@@ -77,7 +79,8 @@
         .job_start      (job_start),
         .job_pass_len   (job_pass_len),
         .job_pass_count (job_pass_count),
-        .job_done       (job_done)
+        .job_done       (job_done),
+        .pass_written   (pass_written)
     );
 
     // ------------------------------------------------------------------------
@@ -427,6 +430,7 @@
         .drain_final     (drain_final),
         .pass_len        (pass_len),
         .final_written   (final_written),
+        .pass_written    (pass_written),
         .result_read_en  (result_read_en),
         .result_bank     (result_read_bank),
         .result_beat     (result_beat),
diff -ruN a/rtl/core/pass_crossing.v b/rtl/core/pass_crossing.v
--- a/rtl/core/pass_crossing.v
+++ b/rtl/core/pass_crossing.v
@@ -0,0 +1,78 @@
+// ----------------------------------------------------------------------------
+// pass_crossing.v  Gray-coded pass count from clk to hclk
+// ----------------------------------------------------------------------------
+module pass_crossing (
+    input  wire        clk,
+    input  wire        count_rst_n,
+    input  wire        pass_written,
+    input  wire        hclk,
+    output wire [16:0] pass_total
+);
+
+    reg  [16:0] pass_binary_q;
+    reg  [16:0] pass_gray_q;
+    wire [16:0] pass_binary_next;
+    wire [16:0] pass_gray_next;
+    wire [16:0] pass_gray_change;
+    wire [16:0] synced_gray;
+    reg  [16:0] synced_binary;
+    reg  [16:0] pass_total_q;
+
+    integer bit_index;
+
+    // ------------------------------------------------------------------------
+    // Count of written passes, clk
+    // ------------------------------------------------------------------------
+    // Neither a job start nor a compute reset clears the count, so the
+    // crossing word moves in one bit at a written pass and holds otherwise.
+    // Only the fabric reset clears it, while the fabric side is in reset.
+    // A binary twin of the count gives the next Gray word without a decode,
+    // and the Gray word is always the code of the binary count.
+    assign pass_binary_next = pass_binary_q + 17'd1;
+    assign pass_gray_next   = pass_written ? (pass_binary_next ^ (pass_binary_next >> 1)) : pass_gray_q;
+
+    always @(posedge clk) begin
+        if (!count_rst_n) begin
+            pass_binary_q <= 17'd0;
+            pass_gray_q   <= 17'd0;
+        end else if (pass_written) begin
+            pass_binary_q <= pass_binary_next;
+            pass_gray_q   <= pass_gray_next;
+        end
+    end
+
+    // One bit a clk edge outside the fabric reset
+    assign pass_gray_change = pass_gray_next ^ pass_gray_q;
+
+    always @(posedge clk) begin
+        if ((count_rst_n === 1'b1) && ((^pass_gray_q) !== 1'bx))
+            assert ((pass_gray_change & (pass_gray_change - 17'd1)) == 17'd0);
+    end
+
+    // ------------------------------------------------------------------------
+    // Synchronizer and decoder, hclk
+    // ------------------------------------------------------------------------
+    sync_2ff #(
+        .WIDTH (17)
+    ) u_pass_sync (
+        .clk      (hclk),
+        .clear    (1'b0),
+        .data_in  (pass_gray_q),
+        .data_out (synced_gray)
+    );
+
+    always @* begin
+        synced_binary[16] = synced_gray[16];
+        for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1)
+            synced_binary[bit_index] = synced_binary[bit_index + 1] ^ synced_gray[bit_index];
+    end
+
+    // The decoded total is registered, so that the read path holds only the
+    // job's subtraction and the read select.
+    always @(posedge hclk) begin
+        pass_total_q <= synced_binary;
+    end
+
+    assign pass_total = pass_total_q;
+
+endmodule
diff -ruN a/rtl/core/reset_control.v b/rtl/core/reset_control.v
--- a/rtl/core/reset_control.v
+++ b/rtl/core/reset_control.v
@@ -10,7 +10,8 @@
     output wire compute_rst_n,
     output wire fabric_rst_n,
     output wire crossing_rst_n,
-    output wire compute_in_reset
+    output wire compute_in_reset,
+    output wire count_rst_n
 );
 
     wire compute_reset_in_n;
@@ -27,6 +28,16 @@
         .reset_out_n (compute_rst_n)
     );
 
+    // pass count reset
+    // The count is cleared by the fabric reset alone, so a compute reset
+    // leaves the crossing word as it stands.
+    reset_sync u_count_reset (
+        .clk         (clk),
+        .reset_in_n  (hresetn),
+        .test_mode   (test_mode),
+        .reset_out_n (count_rst_n)
+    );
+
     // fabric domain reset
     reset_sync u_fabric_reset (
         .clk         (hclk),
diff -ruN a/rtl/gemm_defs.vh b/rtl/gemm_defs.vh
--- a/rtl/gemm_defs.vh
+++ b/rtl/gemm_defs.vh
@@ -5,6 +5,6 @@
 `define GEMM_DEFS_VH
 
 `define GEMM_COLS     12
-`define GEMM_VERSION  8'h01
+`define GEMM_VERSION  8'h02
 
 `endif
