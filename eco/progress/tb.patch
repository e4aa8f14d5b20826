diff -ruN a/tb/four_state_tb.sv b/tb/four_state_tb.sv
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// four_state_tb.sv  Control outputs known after both resets
+// four_state_tb.sv  Control outputs and PROGRESS known after both resets
 // ----------------------------------------------------------------------------
 `timescale 1ns/1ps
 
@@ -40,6 +40,8 @@
   logic [8:0]   scan_out;
   string        x_input;
   int           unknown_count;
+  int           read_errors;
+  logic [31:0]  read_data;
 
   gemm_core dut (
     .clk       (clk),
@@ -97,6 +99,35 @@
     end
   endtask
 
+  // One read on the AHB-Lite port, its data phase bounded to eight cycles
+  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] data);
+    @(posedge hclk);
+    #0.1;
+    hsel   = 1'b1;
+    haddr  = addr;
+    htrans = 2'b10;
+    @(posedge hclk);
+    #0.1;
+    hsel   = 1'b0;
+    htrans = 2'b00;
+    for (int wait_state = 0; wait_state < 8 && hreadyout !== 1'b1; wait_state++) begin
+      @(posedge hclk);
+      #0.1;
+    end
+    data = (hreadyout === 1'b1 && hresp === 1'b0) ? hrdata : 'x;
+  endtask
+
+  // The fabric reset clears PASSES, and the base it is taken from holds no
+  // reset, so an unknown there must stay masked
+  task automatic check_read(input string name, input logic [7:0] addr, input logic [31:0] expected);
+    ahb_read(addr, read_data);
+    if (read_data !== expected) begin
+      read_errors++;
+      $display("ERROR %0.3f ns %s read %h after both resets, expected %h", $realtime, name, read_data,
+               expected);
+    end
+  endtask
+
   // With +x_input=hresetn that reset is unknown instead of low, which this
   // check must report
   initial begin
@@ -119,10 +150,15 @@
       check_controls("idle after reset");
     end
 
-    if (unknown_count == 0)
+    check_read("PROGRESS", 8'h18, 32'h0000_0000);
+    check_read("ID", 8'h00, 32'h0000_020C);
+    check_controls("after the reads");
+
+    if (unknown_count == 0 && read_errors == 0)
       $display("BENCH PASS");
     else
-      $display("BENCH FAIL unknown control outputs at %0d checks", unknown_count);
+      $display("BENCH FAIL unknown control outputs at %0d checks, %0d reads wrong", unknown_count,
+               read_errors);
     $finish;
   end
 
diff -ruN a/tb/gemm_core_checks.sv b/tb/gemm_core_checks.sv
--- a/tb/gemm_core_checks.sv
+++ b/tb/gemm_core_checks.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// gemm_core_checks.sv  Clock gate, SRAM enable and weight checks
+// gemm_core_checks.sv  Clock gate, SRAM, weight and pass count checks
 // ----------------------------------------------------------------------------
 `timescale 1ns/1ps
 
@@ -108,6 +108,112 @@
 endmodule
 
 // ============================================================================
+// Pass progress against written passes
+// ============================================================================
+module pass_progress_check (
+  input wire        clk,
+  input wire        compute_rst_n,
+  input wire        pass_written,
+  input wire        hclk,
+  input wire        hresetn,
+  input wire        hsel,
+  input wire [7:0]  haddr,
+  input wire [1:0]  htrans,
+  input wire        hwrite,
+  input wire [2:0]  hsize,
+  input wire [31:0] hwdata,
+  input wire        hready,
+  input wire [31:0] hrdata,
+  input wire        hreadyout,
+  input wire        hresp
+);
+
+  localparam logic [7:0] ADDR_CTRL     = 8'h04;
+  localparam logic [7:0] ADDR_PROGRESS = 8'h18;
+  localparam int         LAG_EDGES     = 5;
+
+  bit          job_valid;
+  int          written;
+  realtime     last_write;
+  int          before_edge[LAG_EDGES];
+  bit          data_phase;
+  bit          data_write;
+  logic [7:0]  data_addr;
+  bit          data_word;
+  int          data_low;
+  int          data_high;
+  int          last;
+
+  function automatic void clear_job();
+    written    = 0;
+    last_write = -1.0;
+    foreach (before_edge[i])
+      before_edge[i] = 0;
+    last = 0;
+  endfunction
+
+  // A compute reset holds the banks' chip enables low, so a strobe in a
+  // cycle of compute reset writes no row and adds no pass.
+  always @(posedge clk) begin
+    if (job_valid && pass_written === 1'b1 && compute_rst_n === 1'b1) begin
+      written++;
+      last_write = $realtime;
+    end
+  end
+
+  // A pass written at this very time has not reached the synchronizer
+  function automatic int written_before(input realtime edge_time);
+    return (last_write >= edge_time) ? written - 1 : written;
+  endfunction
+
+  always @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      job_valid  = 1'b0;
+      data_phase = 1'b0;
+      clear_job();
+    end else begin
+      // data phase ending at this edge
+      if (data_phase && hreadyout === 1'b1) begin
+        data_phase = 1'b0;
+        if (hresp === 1'b0 && data_word && data_write && data_addr == ADDR_CTRL && hwdata[0] === 1'b1) begin
+          job_valid = 1'b1;
+          clear_job();
+        end
+        if (hresp === 1'b0 && data_word && !data_write && data_addr == ADDR_PROGRESS) begin
+          if ($isunknown(hrdata) || hrdata[31:17] != 0)
+            gemm_core_tb.fail($sformatf("%m: PROGRESS read %h", hrdata));
+          else if (int'(hrdata) < last)
+            gemm_core_tb.fail($sformatf("%m: PASSES fell from %0d to %0d", last, hrdata));
+          else if (int'(hrdata) > data_high)
+            gemm_core_tb.fail($sformatf("%m: PASSES %0d with %0d passes written", hrdata, data_high));
+          else if (int'(hrdata) < data_low)
+            gemm_core_tb.fail($sformatf("%m: PASSES %0d, %0d passes written %0d hclk edges before the read",
+                                        hrdata, data_low, LAG_EDGES));
+          if (!$isunknown(hrdata))
+            last = int'(hrdata);
+        end
+      end
+
+      // passes written before each of the last LAG_EDGES edges
+      for (int i = LAG_EDGES - 1; i > 0; i--)
+        before_edge[i] = before_edge[i-1];
+      before_edge[0] = written_before($realtime);
+
+      // address phase ending at this edge
+      if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1) begin
+        data_phase = 1'b1;
+        data_write = hwrite;
+        data_addr  = haddr;
+        data_word  = hsize == 3'b010;
+        data_low   = before_edge[LAG_EDGES-1];
+        data_high  = before_edge[0];
+      end
+    end
+  end
+
+endmodule
+
+// ============================================================================
 // Binding
 // ============================================================================
 bind gemm_tile pipe_gate_check u_pipe_gate_check (
@@ -144,3 +250,21 @@
   .weight_mantissa (weight_mantissa),
   .weight_shift    (weight_shift)
 );
+
+bind gemm_core pass_progress_check u_pass_progress_check (
+  .clk           (clk),
+  .compute_rst_n (compute_rst_n),
+  .pass_written  (u_drain.pass_written),
+  .hclk          (hclk),
+  .hresetn       (hresetn),
+  .hsel          (hsel),
+  .haddr         (haddr),
+  .htrans        (htrans),
+  .hwrite        (hwrite),
+  .hsize         (hsize),
+  .hwdata        (hwdata),
+  .hready        (hready),
+  .hrdata        (hrdata),
+  .hreadyout     (hreadyout),
+  .hresp         (hresp)
+);
diff -ruN a/tb/gemm_core_tb.sv b/tb/gemm_core_tb.sv
--- a/tb/gemm_core_tb.sv
+++ b/tb/gemm_core_tb.sv
@@ -15,6 +15,10 @@
   localparam realtime RESET_MIN      = 32.0;
   localparam int      ERROR_LIMIT    = 8;
   localparam int      AHB_WAIT_LIMIT = 32;
+  // A pass's last row is written 46 clk cycles after its last vector is
+  // read, and that read follows the vector's transfer, so no pass counts
+  // earlier than this after its last vector is taken.
+  localparam int      PASS_WRITE_CYCLES = 46;
 
   localparam logic [7:0] ADDR_ID         = 8'h00;
   localparam logic [7:0] ADDR_CTRL       = 8'h04;
@@ -22,8 +26,9 @@
   localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h0C;
   localparam logic [7:0] ADDR_PASS_LEN   = 8'h10;
   localparam logic [7:0] ADDR_PASS_COUNT = 8'h14;
+  localparam logic [7:0] ADDR_PROGRESS   = 8'h18;
 
-  localparam logic [31:0] ID_VALUE = {16'h0000, 8'h01, 8'(COLS)};
+  localparam logic [31:0] ID_VALUE = {16'h0000, 8'h02, 8'(COLS)};
   localparam logic [31:0] BUSY     = 32'h1;
   localparam logic [31:0] DONE     = 32'h2;
   localparam logic [31:0] ABORTED  = 32'h4;
@@ -51,6 +56,7 @@
   realtime     clk_high;
   realtime     clk_low;
   bit          armed;
+  int          error_limit = ERROR_LIMIT;
   int          error_count;
   string       first_error;
   int unsigned rng;
@@ -68,7 +74,7 @@
     if (error_count == 1)
       first_error = $sformatf("%0.3f ns: %s", $realtime, what);
     $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, what);
-    if (error_count >= ERROR_LIMIT)
+    if (error_count >= error_limit)
       finish_bench();
   endfunction
 
@@ -228,8 +234,12 @@
   always @(negedge rst_n)
     rst_fall = $realtime;
 
-  always @(negedge hresetn)
-    hreset_fall = $realtime;
+  // The count of hclk edges in fabric reset starts here, so that an edge
+  // at the very time of the fall is not counted
+  always @(negedge hresetn) begin
+    hreset_fall  = $realtime;
+    hreset_edges = 0;
+  end
 
   // The levels count too, because a procedure clears its expectations as it
   // sets them, possibly ahead of a monitor on the same edge
@@ -252,6 +262,11 @@
   logic [128:0] res_expect[$];
   int           beat_index;
 
+  ovp_progress  progress;
+  logic [15:0]  progress_count;
+  realtime      start_edge;
+  int           job_act_base;
+
   logic [127:0] act_queue[$];
   logic [63:0]  wgt_queue[$];
   int           act_allowed;
@@ -284,6 +299,9 @@
       else
         void'(act_queue.pop_front());
       act_accepted++;
+      if (active_job != null && act_accepted > job_act_base &&
+          (act_accepted - job_act_base) % active_job.rows == 0)
+        progress.pass_taken($realtime + PASS_WRITE_CYCLES * clk_period);
       if (first_act_cycle < 0)
         first_act_cycle = cycle;
       last_act_cycle = cycle;
@@ -373,6 +391,12 @@
     return text;
   endfunction
 
+  // The result phase reads the bank only after the last pass has written it
+  always @(posedge res_valid) begin
+    if (active_job != null && !compute_in_reset())
+      progress.results($realtime);
+  end
+
   always @(posedge clk) begin : result_monitor
     bit taken;
 
@@ -435,9 +459,9 @@
   int          ien_quiet_edges;
 
   always @(posedge hclk) begin : fabric_reset_check
-    if (!hresetn)
+    if (!hresetn && $realtime > hreset_fall)
       hreset_edges++;
-    else
+    else if (hresetn)
       hreset_edges = 0;
 
     if ((model_ien & 32'h6) == 32'h0)
@@ -449,8 +473,10 @@
       if (!hresetn && $realtime > hreset_fall) begin
         if (hreadyout !== 1'b1 || hresp !== 1'b0)
           fail($sformatf("fabric in reset but hreadyout %b hresp %b", hreadyout, hresp));
-        if (hreset_edges > 2 && irq !== 1'b0)
-          fail($sformatf("irq %b during fabric reset", irq));
+        // irq clears at the first edge after the fall, which this second
+        // edge sees
+        if (hreset_edges >= 2 && irq !== 1'b0)
+          fail($sformatf("irq %b %0d hclk edges into the fabric reset", irq, hreset_edges));
       end else if ($isunknown({hreadyout, hresp, irq})) begin
         fail($sformatf("unknown fabric control: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
       end else if (ien_quiet_edges > 3 && irq !== 1'b0) begin
@@ -520,6 +546,7 @@
     bit          resp;
     logic [31:0] rdata;
     int          waits;
+    realtime     addr_time;
     realtime     end_time;
     bit          at_release;
 
@@ -565,6 +592,7 @@
     active_job = job;
     job_number++;
     beat_index = 0;
+    job_act_base = act_allowed;
     act_allowed += job.rows * job.passes;
     wgt_allowed += WORDS * job.passes;
     res_expect.delete();
@@ -579,6 +607,28 @@
     end
   endfunction
 
+  // Every completed transfer of this core is held to the progress model
+  function automatic void observe(input ahb_transfer x);
+    string text;
+
+    if (x.other || !x.trans[1] || x.size != SIZE_WORD || x.resp != OKAY)
+      return;
+    if (x.write && x.addr == ADDR_PASS_COUNT)
+      progress_count = x.wdata[15:0];
+    if (x.write && x.addr == ADDR_CTRL && x.wdata[0]) begin
+      start_edge = x.end_time;
+      progress.start(int'(progress_count) + 1, x.end_time);
+    end
+    if (!x.write && x.addr == ADDR_STATUS && x.rdata[1:0] == 2'b10 && progress.written_by >= 0 &&
+        res_expect.size() == 0)
+      progress.done(x.addr_time);
+    if (!x.write && x.addr == ADDR_PROGRESS) begin
+      text = progress.check(x.addr_time, x.rdata);
+      if (text != "")
+        fail($sformatf("PROGRESS read at %0.3f ns: %s", x.addr_time, text));
+    end
+  endfunction
+
   function automatic void close_xfer(input ahb_transfer x, input bit aborted);
     x.aborted  = aborted;
     x.done     = !aborted;
@@ -624,6 +674,7 @@
           engine_data.resp  = hresp;
           engine_data.rdata = hrdata;
           close_xfer(engine_data, 1'b0);
+          observe(engine_data);
           arm_on_start(engine_data);
           engine_data = null;
         end else begin
@@ -640,6 +691,7 @@
       if (engine_address != null && engine_data == null && hready === 1'b1) begin
         engine_data    = engine_address;
         engine_address = null;
+        engine_data.addr_time = $realtime;
         hwdata <= engine_data.wdata;
         if (engine_data.other) begin
           other_phase <= 1'b1;
@@ -679,6 +731,7 @@
   // STATUS poller
   // ==========================================================================
   bit          poll_enable;
+  bit          poll_progress = 1'b1;
   ahb_transfer     poll_list[$];
   logic [31:0] poll_last;
   int          poll_reads;
@@ -697,7 +750,8 @@
     poll_last = x.rdata;
   endfunction
 
-  // Reads STATUS back to back, four reads at a time, while poll_enable is set
+  // Reads STATUS back to back, four reads at a time, while poll_enable is
+  // set, every second one of PROGRESS with poll_progress
   always @(posedge hclk) begin : status_poller
     bit      finished;
     ahb_transfer x;
@@ -708,12 +762,12 @@
         finished = 1'b0;
     if (finished) begin
       foreach (poll_list[i])
-        if (poll_list[i].done)
+        if (poll_list[i].done && poll_list[i].addr == ADDR_STATUS)
           check_poll(poll_list[i]);
       poll_list.delete();
       if (poll_enable && hresetn) begin
-        repeat (4) begin
-          x = new(1'b0, ADDR_STATUS);
+        for (int i = 0; i < 4; i++) begin
+          x = new(1'b0, (poll_progress && i % 2 == 1) ? ADDR_PROGRESS : ADDR_STATUS);
           poll_list.push_back(x);
           ahb_work.push_back(x);
         end
@@ -725,11 +779,11 @@
   // ==========================================================================
   // Address lists and crossing times
   // ==========================================================================
-  localparam logic [7:0] MAPPED[6]    = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_ENABLE,
-                                           ADDR_PASS_LEN, ADDR_PASS_COUNT};
-  localparam logic [7:0] UNMAPPED[20] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h09, 8'h0A,
-                                           8'h0B, 8'h0E, 8'h11, 8'h13, 8'h16, 8'h18, 8'h1C, 8'h20,
-                                           8'h40, 8'h80, 8'hFC, 8'hFF};
+  localparam logic [7:0] MAPPED[7]    = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_ENABLE,
+                                           ADDR_PASS_LEN, ADDR_PASS_COUNT, ADDR_PROGRESS};
+  localparam logic [7:0] UNMAPPED[21] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h09, 8'h0A,
+                                           8'h0B, 8'h0E, 8'h11, 8'h13, 8'h16, 8'h19, 8'h1B, 8'h1C,
+                                           8'h20, 8'h40, 8'h80, 8'hFC, 8'hFF};
 
   realtime ready_rise;
 
@@ -738,8 +792,12 @@
 
   realtime irq_rise;
 
-  always @(posedge irq)
+  // irq rises at the edge that sets DONE, from which PASSES reads P
+  always @(posedge irq) begin
     irq_rise = $realtime;
+    if (model_ien[1] && progress.written_by >= 0 && res_expect.size() == 0 && !compute_in_reset())
+      progress.done($realtime);
+  end
 
   // ==========================================================================
   // Procedures
@@ -771,9 +829,11 @@
     // Register access
     // ========================================================================
     function automatic void model_reset();
-      model_ien   = '0;
-      model_len   = '0;
-      model_count = '0;
+      model_ien      = '0;
+      model_len      = '0;
+      model_count    = '0;
+      progress_count = '0;
+      progress.clear();
     endfunction
 
     function automatic string reg_name(input logic [7:0] addr);
@@ -784,6 +844,7 @@
         ADDR_IRQ_ENABLE: return "IRQ_ENABLE";
         ADDR_PASS_LEN:   return "PASS_LEN";
         ADDR_PASS_COUNT: return "PASS_COUNT";
+        ADDR_PROGRESS:   return "PROGRESS";
         default:         return "unmapped";
       endcase
     endfunction
@@ -893,12 +954,20 @@
       expect_read(x, expected);
     endtask
 
+    // PROGRESS is held to the progress model as the read completes
     task automatic check_registers();
+      logic [31:0] passes;
+
       check_reg(ADDR_ID, ID_VALUE);
       check_reg(ADDR_CTRL, '0);
       check_reg(ADDR_IRQ_ENABLE, model_ien);
       check_reg(ADDR_PASS_LEN, model_len);
       check_reg(ADDR_PASS_COUNT, model_count);
+      read_reg(ADDR_PROGRESS, passes);
+    endtask
+
+    task automatic check_progress(input int passes);
+      check_reg(ADDR_PROGRESS, passes);
     endtask
 
     task automatic check_irq(input logic [31:0] status);
@@ -1011,16 +1080,23 @@
     endtask
 
     // Just after rst_n rises START can meet the crossed compute reset and get
-    // ERROR, so the write is repeated up to attempts times
+    // ERROR, so the write is repeated up to attempts times. A PROGRESS read
+    // rides directly behind each START.
     task automatic write_start(input ovp_job job, input int attempts = 1);
       ahb_transfer x;
+      ahb_transfer behind;
+      ahb_transfer list[$];
 
       for (int attempt = 0; attempt < attempts; attempt++) begin
         pending_job = job;
-        x = wr(ADDR_CTRL, 32'h1);
-        run_one(x);
-        if (x.done && x.resp == OKAY)
+        x      = wr(ADDR_CTRL, 32'h1);
+        behind = rd(ADDR_PROGRESS);
+        list   = '{x, behind};
+        ahb_run(list);
+        if (x.done && x.resp == OKAY) begin
+          expect_read(behind, '0);
           return;
+        end
       end
       pending_job = null;
       fail($sformatf("START of job M %0d P %0d refused %0d times", job.rows, job.passes, attempts));
@@ -1096,6 +1172,23 @@
       finish_job(watch_status);
     endtask
 
+    // PROGRESS read back to back through a job shows every count once
+    function automatic void check_counts(input ovp_job job);
+      string text;
+      bit    every;
+
+      text  = "";
+      every = progress.values.size() == job.passes + 1;
+      foreach (progress.values[i]) begin
+        text = {text, $sformatf(" %0d", progress.values[i])};
+        if (progress.values[i] != i)
+          every = 1'b0;
+      end
+      if (!every)
+        fail($sformatf("PASSES of job %0d (P %0d) read as%s, every count from 0 expected", job_number,
+                       job.passes, text));
+    endfunction
+
     task automatic set_traffic(input int act_gap, input int wgt_gap, input ready_mode_t mode,
                                input int ready_pct = 100);
       act_gap_pct   = act_gap;
@@ -1123,6 +1216,8 @@
         hresetn_level = 1'b0;
       -> reset_change;
       abort_traffic();
+      if (compute)
+        progress.abort($realtime);
       if (fabric)
         model_reset();
     endtask
@@ -1212,7 +1307,9 @@
       first_act_cycle = -1;
       window_vectors  = 0;
       start_job(job);
-      finish_job();
+      finish_job(1'b1);
+      check_counts(job);
+      check_progress(job.passes);
 
       pct = 100.0 * window_vectors / real'(last_act_cycle - first_act_cycle + 1);
       $display("FIGURE accept_pct %0.1f", pct);
@@ -1320,8 +1417,11 @@
       start_job(first);
       queue_job(second);
       finish_job(1'b1);
+      check_progress(first.passes);
       start_job(second);
       finish_job(1'b1);
+      check_counts(second);
+      check_progress(second.passes);
     endtask
 
     // ========================================================================
@@ -1354,6 +1454,7 @@
       write_reg(ADDR_PASS_COUNT, 32'h0001_ABCD);
       check_reg(ADDR_PASS_COUNT, 32'hABCD);
       write_reg(ADDR_ID, 32'hFFFF_FFFF);
+      write_reg(ADDR_PROGRESS, 32'hFFFF_FFFF);
       write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
       write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
       check_registers();
@@ -1435,12 +1536,14 @@
       list.push_back(wr(ADDR_IRQ_ENABLE, 32'h4));
       list.push_back(rd(ADDR_IRQ_ENABLE));
       list.push_back(wr(ADDR_PASS_LEN, 32'h05));
-      list.push_back(rd(8'h18));
+      list.push_back(rd(8'h1C));
       list.push_back(rd(ADDR_PASS_LEN));
       list.push_back(wr(8'h24, 32'hFFFF_FFFF));
       list.push_back(wr(ADDR_PASS_COUNT, 32'h09));
       list.push_back(rd(ADDR_PASS_COUNT));
       list.push_back(rd(ADDR_ID));
+      list.push_back(wr(ADDR_PROGRESS, 32'h0001_FFFF));
+      list.push_back(rd(ADDR_PROGRESS));
       ahb_run(list);
       expect_resp(list[0], OKAY);
       expect_read(list[1], 32'h4);
@@ -1451,6 +1554,8 @@
       expect_resp(list[6], OKAY);
       expect_read(list[7], 32'h09);
       expect_read(list[8], ID_VALUE);
+      expect_resp(list[9], OKAY);
+      expect_read(list[10], '0);
       write_reg(ADDR_IRQ_ENABLE, '0);
 
       // writes while BUSY
@@ -1463,6 +1568,7 @@
       write_reg(ADDR_PASS_LEN, 32'h77, ERROR);
       write_reg(ADDR_PASS_COUNT, 32'h77, ERROR);
       write_reg(ADDR_ID, 32'h77);
+      write_reg(ADDR_PROGRESS, 32'h0001_FFFF);
       write_reg(ADDR_STATUS, 32'h7);
       write_reg(ADDR_IRQ_ENABLE, 32'h6);
       write_reg(ADDR_IRQ_ENABLE, 32'h0);
@@ -1474,6 +1580,11 @@
       // interrupt enables against DONE
       $display("DONE, IRQ_ENABLE and irq");
       check_status(DONE);
+      check_progress(1);
+      write_reg(ADDR_PROGRESS, '0);
+      write_reg(ADDR_ID, '0);
+      check_progress(1);
+      check_reg(ADDR_ID, ID_VALUE);
       write_reg(ADDR_IRQ_ENABLE, DONE);
       check_status(DONE);
       write_reg(ADDR_IRQ_ENABLE, ABORTED);
@@ -1531,7 +1642,7 @@
 
       // a second write right behind START
       $display("writes pipelined behind START");
-      for (int variant = 0; variant < 8; variant++) begin
+      for (int variant = 0; variant < 10; variant++) begin
         job = random_job(3, 2);
         queue_job(job);
         write_reg(ADDR_PASS_LEN, 32'h2);
@@ -1546,6 +1657,8 @@
           4: list.push_back(wr(ADDR_IRQ_ENABLE, 32'h2));
           5: list.push_back(rd(ADDR_STATUS));
           6: list.push_back(wr(ADDR_STATUS, 32'h6));
+          8: list.push_back(wr(ADDR_PROGRESS, 32'h0001_FFFF));
+          9: list.push_back(rd(ADDR_PROGRESS));
           default: list.push_back(wr(ADDR_PASS_LEN, 32'h2));
         endcase
         pending_job = job;
@@ -1554,6 +1667,7 @@
         case (variant)
           0, 1, 2, 3: expect_resp(list[1], ERROR);
           5: expect_read(list[1], BUSY);
+          9: expect_read(list[1], '0);
           default: expect_resp(list[1], OKAY);
         endcase
         if (variant == 7) begin
@@ -1583,6 +1697,7 @@
         list.push_back(wr(ADDR_PASS_LEN, 32'h3F));
         list.push_back(rd(ADDR_STATUS));
         list.push_back(rd(ADDR_PASS_LEN));
+        list.push_back(rd(ADDR_PROGRESS));
         pending_job = job;
         ahb_run(list);
         expect_resp(list[0], OKAY);
@@ -1590,6 +1705,7 @@
         expect_resp(list[2], ERROR);
         expect_read(list[3], BUSY);
         expect_read(list[4], job.rows - 1);
+        expect_read(list[5], '0);
         finish_job();
       end
 
@@ -1651,6 +1767,8 @@
     // Test: compute reset alone
     // ========================================================================
     task automatic compute_reset_recovery(input int iteration);
+      logic [31:0] passes;
+
       if (iteration % 2 == 0) begin
         // first access: START as soon as rst_n has risen
         ovp_job job = random_job(random_range(1, 6), 1, 20);
@@ -1661,6 +1779,7 @@
         write_start(job, 8);
         finish_job(1'b0, DONE | ABORTED);
       end else begin
+        read_reg(ADDR_PROGRESS, passes);
         expect_no_job(24);
         check_status(ABORTED);
         write_reg(ADDR_STATUS, ABORTED);
@@ -1670,17 +1789,21 @@
     endtask
 
     task automatic test_reset_compute();
-      ovp_job job;
+      ovp_job      job;
+      logic [31:0] passes;
 
       write_reg(ADDR_IRQ_ENABLE, DONE | ABORTED);
 
-      // idle, after 0, 1 and 2 jobs: no event at all
+      // idle, after 0, 1 and 2 jobs: no event at all, and PASSES held
       for (int jobs = 0; jobs < 3; jobs++) begin
         $display("compute reset while idle after %0d jobs", jobs_done);
+        read_reg(ADDR_PROGRESS, passes);
         junk_on(1'b1);
         pulse_resets(1'b1, 1'b0);
+        check_progress(passes);
         expect_no_job(24);
         check_status('0);
+        check_progress(passes);
         small_job(4);
       end
 
@@ -1704,6 +1827,7 @@
       end
 
       // rst_n falling around an hclk edge while STATUS is read back to back
+      poll_progress = 1'b0;
       for (int step = 0; step < 11; step++) begin
         set_traffic(0, 0, READY_ALWAYS);
         job = random_job(40, 2, 20);
@@ -1719,6 +1843,7 @@
         stop_poller();
         compute_reset_recovery(step + 1);
       end
+      poll_progress = 1'b1;
     endtask
 
     // ========================================================================
@@ -1742,7 +1867,7 @@
           pending_job = job;
           x = wr(ADDR_CTRL, 32'h1);
         end
-        default: x = rd(ADDR_ID);
+        default: x = rd((kind % 8 == 7) ? ADDR_PROGRESS : ADDR_ID);
       endcase
       list.push_back(x);
       ticket = ahb_queue(list, 1'b1);
@@ -1754,7 +1879,7 @@
       $display("first access after hresetn: %s, %0d wait states", describe(x), x.waits);
 
       if (kind % 4 == 3) begin
-        expect_read(x, ID_VALUE);
+        expect_read(x, (kind % 8 == 7) ? '0 : ID_VALUE);
       end else begin
         expect_resp(x, OKAY);
         if (kind % 4 == 2)
@@ -1854,7 +1979,7 @@
             assert_resets(1'b1, 1'b1);
             stop_poller();
             #(RESET_MIN);
-            first_fabric_access(1, 1'b0);
+            first_fabric_access((iteration == 6) ? 7 : 1, 1'b0);
             write_reg(ADDR_CTRL, 32'h1, ERROR);
             check_status('0);
             if (hreset_fall + RESET_MIN + lead > $realtime)
@@ -1981,6 +2106,10 @@
                 errors_seen++;
               check_status(status);
               write_reg(ADDR_STATUS, ABORTED);
+              if (x.resp == OKAY)
+                check_progress(0);
+              else
+                read_reg(ADDR_PROGRESS, status);
             end
           end else begin
             check_registers();
@@ -2063,6 +2192,7 @@
               fail($sformatf("STATUS %h after rst_n %0.3f ns before the last beat, ABORTED expected",
                              status, delta));
             check_irq(status);
+            check_progress(1);
             write_reg(ADDR_STATUS, DONE | ABORTED);
             if (status == DONE)
               jobs_done++;
@@ -2086,6 +2216,230 @@
       res_mode = READY_ALWAYS;
     endtask
 
+    // ========================================================================
+    // Test: pass progress
+    // ========================================================================
+    // Reads STATUS and PROGRESS back to back through the result phase and
+    // on for eight hclk cycles after DONE has shown
+    task automatic finish_watching_done(input ovp_job job);
+      start_poller();
+      while (res_expect.size() > 0)
+        @(posedge clk);
+      while (poll_last[1] !== 1'b1)
+        @(posedge hclk);
+      repeat (8)
+        @(posedge hclk);
+      stop_poller();
+      finish_job(1'b0, DONE, 1'b0);
+    endtask
+
+    // Queues START with a PROGRESS read behind it, pair after pair, while
+    // the job before ends, so that the first START taken follows DONE
+    task automatic start_after_done(input ovp_job job);
+      ahb_transfer list[$];
+      int          taken;
+
+      while (res_valid !== 1'b1)
+        @(posedge clk);
+      for (int i = 0; i < 16; i++) begin
+        list.push_back(wr(ADDR_CTRL, 32'h1));
+        list.push_back(rd(ADDR_PROGRESS));
+      end
+      pending_job = job;
+      ahb_run(list);
+      taken = -1;
+      for (int i = 0; i < 16; i++)
+        if (taken < 0 && list[2*i].done && list[2*i].resp == OKAY)
+          taken = i;
+      if (taken <= 0) begin
+        fail($sformatf("START of job %0d taken at attempt %0d, not directly after DONE", job_number,
+                       taken));
+        return;
+      end
+      jobs_done++;
+      expect_read(list[2*taken+1], '0);
+      for (int i = taken + 1; i < 16; i++)
+        expect_resp(list[2*i], ERROR);
+      $display("START taken at attempt %0d of the result phase, PASSES %0d just before it", taken,
+               list[2*taken-1].rdata);
+    endtask
+
+    // One job at a fixed clk phase, with rst_n low from offset after the
+    // START until the job is gone
+    task automatic reset_at(input ovp_job job, input realtime phase, input realtime offset,
+                            output logic [31:0] passes);
+      align_clk(phase);
+      queue_job(job);
+      start_job(job);
+      start_poller();
+      if (start_edge + offset > $realtime)
+        #(start_edge + offset - $realtime);
+      junk_on(1'b1);
+      pulse_resets(1'b1, 1'b0);
+      stop_poller();
+      junk_on(1'b0);
+      repeat (8)
+        @(posedge hclk);
+      read_reg(ADDR_PROGRESS, passes);
+      expect_no_job(24);
+      check_progress(passes);
+      check_status(ABORTED);
+      write_reg(ADDR_STATUS, ABORTED);
+    endtask
+
+    task automatic test_progress();
+      ovp_job      job;
+      ovp_job      next;
+      ovp_job      chain[3];
+      realtime     written;
+      realtime     offset;
+      logic [31:0] passes;
+      string       outcome;
+
+      write_reg(ADDR_IRQ_ENABLE, DONE | ABORTED);
+      set_traffic(0, 0, READY_ALWAYS);
+
+      // every count of a job
+      $display("every count of P 6, M 3");
+      job = random_job(3, 6, 20);
+      queue_job(job);
+      start_job(job);
+      finish_job(1'b1);
+      check_counts(job);
+      check_progress(6);
+      write_reg(ADDR_PROGRESS, 32'h0001_FFFF);
+      write_reg(ADDR_ID, '0);
+      check_progress(6);
+
+      // the last pass against DONE, at several clk phases
+      for (int step = 0; step < 8; step++) begin
+        align_clk(0.05 + step * 0.25);
+        job = random_job(1 + step % 4, 1 + step % 3, 20);
+        $display("last pass against DONE, P %0d, M %0d", job.passes, job.rows);
+        queue_job(job);
+        start_job(job);
+        finish_watching_done(job);
+        check_progress(job.passes);
+        write_reg(ADDR_STATUS, DONE);
+      end
+
+      // START directly after DONE, P and M kept
+      $display("START directly after DONE");
+      job = random_job(2, 3, 20);
+      queue_job(job);
+      start_job(job);
+      for (int j = 0; j < 3; j++) begin
+        next = random_job(2, 3, 20);
+        queue_job(next);
+        start_after_done(next);
+        job = next;
+      end
+      finish_job();
+      check_progress(3);
+
+      // back-to-back jobs with different P
+      $display("back-to-back jobs with different P");
+      chain[0] = random_job(3, 4, 20);
+      chain[1] = random_job(8, 1, 20);
+      chain[2] = random_job(2, 3, 20);
+      foreach (chain[j]) begin
+        queue_job(chain[j]);
+        start_job(chain[j]);
+        finish_job(1'b1);
+        check_counts(chain[j]);
+        check_progress(chain[j].passes);
+      end
+
+      // compute reset stepped across the edge that writes pass 0, at four
+      // clk phases. With P 1, res_valid rises four clk cycles after that
+      // edge, which places it. A reset that meets the edge itself may or
+      // may not keep the pass.
+      for (int phase = 0; phase < 4; phase++) begin
+        align_clk(0.05 + phase * 0.5);
+        job = random_job(2, 1, 20);
+        queue_job(job);
+        start_job(job);
+        finish_job();
+        written = progress.written_by - start_edge - 4.0 * clk_period;
+        $display("pass 0 written %0.3f ns after START at clk phase %0.2f ns", written, 0.05 + phase * 0.5);
+        outcome = "";
+        for (int step = 0; step < 21; step++) begin
+          offset = -1.5 + step * 0.15;
+          reset_at(random_job(2, 2, 20), 0.05 + phase * 0.5, written + offset, passes);
+          outcome = {outcome, $sformatf(" %0d", passes)};
+          if (passes > 1 || (offset < -0.2 && passes != 0))
+            fail($sformatf("PASSES %0d after rst_n fell %0.3f ns from the edge that writes pass 0",
+                           passes, offset));
+          else if (offset > 0.2 && passes != 1)
+            fail($sformatf("pass 0 lost with rst_n falling %0.3f ns after the edge that writes it",
+                           offset));
+          small_job(8);
+        end
+        $display("rst_n from -1.5 to 1.5 ns about that edge, PASSES after it:%s", outcome);
+      end
+
+      // resets against a held count, with DONE and irq left high
+      $display("resets against a held count");
+      job = random_job(2, 3, 20);
+      queue_job(job);
+      start_job(job);
+      finish_job(1'b0, DONE, 1'b0);
+      check_progress(3);
+      pulse_resets(1'b1, 1'b0);
+      repeat (8)
+        @(posedge hclk);
+      check_progress(3);
+      check_status(DONE);
+      assert_resets(1'b0, 1'b1);
+      #(RESET_MIN);
+      first_fabric_access(7, 1'b1);
+      check_registers();
+      check_status('0);
+      job = random_job(2, 3, 20);
+      queue_job(job);
+      start_job(job);
+      while (act_accepted < act_allowed)
+        @(posedge clk);
+      repeat (120)
+        @(posedge clk);
+      read_reg(ADDR_PROGRESS, passes);
+      if (passes == 0)
+        fail("PASSES 0 late in a job of three passes");
+      assert_resets(1'b1, 1'b1);
+      #(RESET_MIN);
+      first_fabric_access(7, 1'b1);
+      check_registers();
+      write_reg(ADDR_IRQ_ENABLE, DONE | ABORTED);
+      small_job(8);
+    endtask
+
+    // ========================================================================
+    // Test: the largest pass count
+    // ========================================================================
+    // Zero weights keep the model's sums short. PROGRESS is read every
+    // few microseconds, since reads back to back would slow the run.
+    task automatic test_full_count();
+      ovp_job      job;
+      int          passes;
+      logic [31:0] value;
+
+      if (!$value$plusargs("passes=%d", passes))
+        passes = 65536;
+      write_reg(ADDR_IRQ_ENABLE, DONE);
+      set_traffic(0, 0, READY_ALWAYS);
+      run_job(random_job(2, 3, 20));
+      job = new(1, passes);
+      $display("one job of P %0d, M 1", passes);
+      queue_job(job);
+      start_job(job);
+      while (res_expect.size() > 0) begin
+        #(5000.0);
+        read_reg(ADDR_PROGRESS, value);
+      end
+      finish_job();
+      check_progress(passes);
+    endtask
+
     task automatic run_test(input string name);
       case (name)
         "workload":      test_workload();
@@ -2097,6 +2451,8 @@
         "reset_both":    test_reset_both();
         "reset_start":   test_reset_start();
         "reset_done":    test_reset_done();
+        "progress":      test_progress();
+        "full_count":    test_full_count();
         default:         fail($sformatf("unknown test %s", name));
       endcase
     endtask
@@ -2113,10 +2469,12 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    void'($value$plusargs("error_limit=%d", error_limit));
     rng = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
     if (rng == 0)
       rng = 1;
     procedures = new;
+    progress   = new(HCLK_PERIOD, HCLK_PERIOD / 2.0);
     procedures.model_reset();
     procedures.initial_reset();
     procedures.run_test(test_name);
diff -ruN a/tb/ovp_model.sv b/tb/ovp_model.sv
--- a/tb/ovp_model.sv
+++ b/tb/ovp_model.sv
@@ -139,6 +139,14 @@
       wgt[bit_index / 64][bit_index % 64 +: 8] = code;
     endfunction
 
+    // A pass of zero weights adds nothing
+    function bit zero_weights(input int pass);
+      for (int w = 0; w < WORDS; w++)
+        if (wgt[pass * WORDS + w] != '0)
+          return 1'b0;
+      return 1'b1;
+    endfunction
+
     // C[row][column] after every pass, at index row * COLS + column
     function void results(output logic [31:0] result[]);
       element_t weights[K_ROWS];
@@ -148,7 +156,7 @@
         result[i] = '0;
 
       for (int p = 0; p < passes; p++)
-        for (int c = 0; c < COLS; c++) begin
+        for (int c = 0; c < COLS && !zero_weights(p); c++) begin
           for (int k = 0; k < K_ROWS; k++)
             weights[k] = wgt_element(wgt, p * WORDS, k, c);
           for (int m = 0; m < rows; m++)
@@ -173,4 +181,145 @@
     endfunction
   endclass
 
+  // ==========================================================================
+  // Pass progress
+  // ==========================================================================
+  // Range of PROGRESS.PASSES at the hclk edge that ends a read's address
+  // phase. A pass may count from the time at which it can first have been
+  // written, and must count from the PROGRESS_LAG_EDGES-th hclk edge after
+  // it is known to have been written.
+  localparam int PROGRESS_LAG_EDGES = 5;
+
+  class ovp_progress;
+    realtime hclk_period;
+    realtime hclk_edge;
+    int      passes;
+    bit      started;
+    realtime start_time;
+    realtime may_write[$];
+    realtime written_by;
+    realtime done_time;
+    realtime abort_time;
+    int      last;
+    int      values[$];
+
+    function new(input realtime hclk_period, input realtime hclk_edge);
+      this.hclk_period = hclk_period;
+      this.hclk_edge   = hclk_edge;
+      clear();
+    endfunction
+
+    // Fabric reset: 0 until the next START
+    function void clear();
+      started    = 1'b0;
+      passes     = 0;
+      start_time = 0;
+      may_write.delete();
+      written_by = -1;
+      done_time  = -1;
+      abort_time = -1;
+      last       = 0;
+      values.delete();
+    endfunction
+
+    function void start(input int passes, input realtime at);
+      clear();
+      this.passes     = passes;
+      this.started    = 1'b1;
+      this.start_time = at;
+    endfunction
+
+    // Earliest time at which the next pass can have been written
+    function void pass_taken(input realtime at);
+      if (started && may_write.size() < passes)
+        may_write.push_back(at);
+    endfunction
+
+    // Every pass of the job written by this time
+    function void results(input realtime at);
+      if (started && written_by < 0)
+        written_by = at;
+    endfunction
+
+    // The job's DONE set by this hclk edge
+    function void done(input realtime at);
+      if (started && abort_time < 0 && (done_time < 0 || at < done_time))
+        done_time = at;
+    endfunction
+
+    function void abort(input realtime at);
+      if (started && abort_time < 0)
+        abort_time = at;
+    endfunction
+
+    function bit aborted();
+      return abort_time >= 0;
+    endfunction
+
+    // Rising hclk edges e with from < e <= to
+    function int edges_after(input realtime from, input realtime to);
+      real first;
+      real final_edge;
+
+      first      = $floor((from - hclk_edge) / hclk_period + 0.0001);
+      final_edge = $floor((to - hclk_edge) / hclk_period + 0.0001);
+      return int'(final_edge - first);
+    endfunction
+
+    function int most(input realtime at);
+      realtime limit;
+      int      count;
+
+      if (!started)
+        return 0;
+      limit = (abort_time >= 0 && abort_time < at) ? abort_time : at;
+      count = 0;
+      foreach (may_write[p])
+        if (may_write[p] <= limit)
+          count++;
+      if (written_by >= 0 && written_by <= limit)
+        count = passes;
+      return count;
+    endfunction
+
+    function int least(input realtime at);
+      if (!started)
+        return 0;
+      if (done_time >= 0 && at >= done_time)
+        return passes;
+      if (written_by >= 0 && edges_after(written_by, at) >= PROGRESS_LAG_EDGES)
+        return passes;
+      return 0;
+    endfunction
+
+    // Empty when the value may be read at this edge
+    function string check(input realtime at, input logic [31:0] value);
+      int    low;
+      int    high;
+      string text;
+
+      low  = least(at);
+      high = most(at);
+      text = "";
+      if ($isunknown(value) || value[31:17] != 0)
+        text = $sformatf("PROGRESS read %h, PASSES [16:0] alone expected", value);
+      else if (int'(value) < last)
+        text = $sformatf("PASSES fell from %0d to %0d", last, value);
+      else if (int'(value) > high)
+        text = $sformatf("PASSES %0d with at most %0d passes written", value, high);
+      else if (done_time >= 0 && at >= done_time && int'(value) != passes)
+        text = $sformatf("PASSES %0d from the DONE edge at %0.3f ns on, P %0d expected", value, done_time,
+                         passes);
+      else if (int'(value) < low)
+        text = $sformatf("PASSES %0d where %0d passes were written %0d hclk edges before", value, low,
+                         PROGRESS_LAG_EDGES);
+      if (!$isunknown(value)) begin
+        last = int'(value);
+        if (values.size() == 0 || values[$] != last)
+          values.push_back(last);
+      end
+      return text;
+    endfunction
+  endclass
+
 endpackage
