diff -ruN a/tb/four_state_tb.sv b/tb/four_state_tb.sv
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -77,13 +77,18 @@
 
   initial forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
 
+  // +period_ns sets the clk period of a grade
   initial begin
+    real period;
+
+    if (!$value$plusargs("period_ns=%f", period))
+      period = CLK_PERIOD;
     #0.1;
     forever begin
       clk = 1'b1;
-      #(0.470);
+      #(0.470 * period / CLK_PERIOD);
       clk = 1'b0;
-      #(CLK_PERIOD - 0.470);
+      #(period - 0.470 * period / CLK_PERIOD);
     end
   end
 
@@ -151,7 +156,8 @@
     end
 
     check_read("PROGRESS", 8'h18, 32'h0000_0000);
-    check_read("ID", 8'h00, 32'h0000_020C);
+    check_read("ID", 8'h00, 32'h0000_030C);
+    check_read("STATUS", 8'h08, 32'h0000_0000);
     check_controls("after the reads");
 
     if (unknown_count == 0 && read_errors == 0)
diff -ruN a/tb/gemm_core_checks.sv b/tb/gemm_core_checks.sv
--- a/tb/gemm_core_checks.sv
+++ b/tb/gemm_core_checks.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// gemm_core_checks.sv  Clock gate, SRAM, weight and pass count checks
+// gemm_core_checks.sv  Clock gate, SRAM, weight, pass count and ERROR checks
 // ----------------------------------------------------------------------------
 `timescale 1ns/1ps
 
@@ -108,6 +108,39 @@
 endmodule
 
 // ============================================================================
+// STATUS.ERROR set and clear
+// ============================================================================
+module error_flag_check (
+  input wire hclk,
+  input wire hresetn,
+  input wire error_set,
+  input wire write_status,
+  input wire clear_bit,
+  input wire error_q
+);
+
+  logic expected;
+  bit   set;
+  bit   clear;
+
+  always @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      expected = 1'b0;
+    end else begin
+      set   = error_set === 1'b1;
+      clear = write_status === 1'b1 && clear_bit === 1'b1;
+      if (set && clear)
+        gemm_core_tb.fail($sformatf("%m: a clear of ERROR met its set at one edge"));
+      expected = set | (expected & !clear);
+      #(`CHECK_SETTLE);
+      if (hresetn === 1'b1 && error_q !== expected)
+        gemm_core_tb.fail($sformatf("%m: ERROR %b, set and clears give %b", error_q, expected));
+    end
+  end
+
+endmodule
+
+// ============================================================================
 // Pass progress against written passes
 // ============================================================================
 module pass_progress_check (
@@ -268,3 +301,12 @@
   .hreadyout     (hreadyout),
   .hresp         (hresp)
 );
+
+bind ahb_regs error_flag_check u_error_flag_check (
+  .hclk         (hclk),
+  .hresetn      (hresetn),
+  .error_set    (error_set),
+  .write_status (write_status),
+  .clear_bit    (hwdata[3]),
+  .error_q      (error_q)
+);
diff -ruN a/tb/gemm_core_tb.sv b/tb/gemm_core_tb.sv
--- a/tb/gemm_core_tb.sv
+++ b/tb/gemm_core_tb.sv
@@ -28,7 +28,7 @@
   localparam logic [7:0] ADDR_PASS_COUNT = 8'h14;
   localparam logic [7:0] ADDR_PROGRESS   = 8'h18;
 
-  localparam logic [31:0] ID_VALUE = {16'h0000, 8'h02, 8'(COLS)};
+  localparam logic [31:0] ID_VALUE = ID_WORD;
   localparam logic [31:0] BUSY     = 32'h1;
   localparam logic [31:0] DONE     = 32'h2;
   localparam logic [31:0] ABORTED  = 32'h4;
@@ -202,6 +202,7 @@
   realtime rst_fall;
   realtime hreset_fall;
   int      hreset_edges;
+  realtime hreset_release_delay = HRESET_RELEASE_DELAY;
 
   // Procedures set these levels and trigger reset_change instead of writing
   // the pins, because a write from class code was seen not to reach logic
@@ -228,7 +229,7 @@
   // between two cycles.
   always @(posedge hclk) begin
     if (hresetn_level && hresetn !== 1'b1)
-      hresetn <= #(HRESET_RELEASE_DELAY) 1'b1;
+      hresetn <= #(hreset_release_delay) 1'b1;
   end
 
   always @(negedge rst_n)
@@ -263,6 +264,8 @@
   int           beat_index;
 
   ovp_progress  progress;
+  ovp_error_flag error_flag = new();
+  bit           status_write_phase;
   logic [15:0]  progress_count;
   realtime      start_edge;
   int           job_act_base;
@@ -613,6 +616,8 @@
 
     if (x.other || !x.trans[1] || x.size != SIZE_WORD || x.resp != OKAY)
       return;
+    if (!x.write && x.addr == ADDR_STATUS)
+      check_error_bit(x);
     if (x.write && x.addr == ADDR_PASS_COUNT)
       progress_count = x.wdata[15:0];
     if (x.write && x.addr == ADDR_CTRL && x.wdata[0]) begin
@@ -629,6 +634,23 @@
     end
   endfunction
 
+  // STATUS read data holds ERROR as the port model has it after the edge
+  // at which the read's last data cycle began
+  function automatic logic error_seen_by(input ahb_transfer x);
+    return error_flag.value_after(x.end_time - HCLK_PERIOD);
+  endfunction
+
+  function automatic void check_error_bit(input ahb_transfer x);
+    logic expected;
+
+    expected = error_seen_by(x);
+    if (expected === 1'bx)
+      fail($sformatf("STATUS read at %0.3f ns ended after the ERROR history", x.addr_time));
+    else if (x.rdata[3] !== expected)
+      fail($sformatf("STATUS read at %0.3f ns shows ERROR %b, the ports give %b", x.addr_time, x.rdata[3],
+                     expected));
+  endfunction
+
   function automatic void close_xfer(input ahb_transfer x, input bit aborted);
     x.aborted  = aborted;
     x.done     = !aborted;
@@ -728,6 +750,32 @@
   end
 
   // ==========================================================================
+  // STATUS.ERROR at the ports
+  // ==========================================================================
+  // A write of 1 to ERROR ends with an OKAY data phase and ERROR is set at
+  // an edge that ends a cycle with hreadyout low, so the two can meet only
+  // where hready ends a data phase that hreadyout still holds.
+  always @(posedge hclk or negedge hresetn) begin : error_monitor
+    bit set;
+    bit ending;
+    bit clear;
+
+    if (!hresetn) begin
+      status_write_phase = 1'b0;
+      error_flag.edge_seen($realtime, 1'b1, 1'b0, 1'b0);
+    end else begin
+      set    = hresp === 1'b1 && hreadyout === 1'b0;
+      ending = status_write_phase && hready === 1'b1;
+      clear  = ending && hreadyout === 1'b1 && hresp === 1'b0 && hwdata[3] === 1'b1;
+      if (ending && hwdata[3] === 1'b1 && set)
+        fail("a STATUS write of 1 to ERROR ended at the edge that ends the first ERROR cycle");
+      error_flag.edge_seen($realtime, 1'b0, set, clear);
+      if (hready === 1'b1)
+        status_write_phase = hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b1 && haddr == ADDR_STATUS;
+    end
+  end
+
+  // ==========================================================================
   // STATUS poller
   // ==========================================================================
   bit          poll_enable;
@@ -742,12 +790,12 @@
       return;
     end
     poll_reads++;
-    if (active_job != null && res_expect.size() > 0 && x.rdata !== BUSY)
+    if (active_job != null && res_expect.size() > 0 && (x.rdata & ~STATUS_ERROR) !== BUSY)
       fail($sformatf("STATUS %h while job %0d still owes %0d result beats, expected BUSY only",
                      x.rdata, job_number, res_expect.size()));
     if (poll_last[0] === 1'b1 && x.rdata[0] == 1'b0 && x.rdata[2:1] == 2'b00)
       fail("STATUS.BUSY cleared with neither DONE nor ABORTED set");
-    poll_last = x.rdata;
+    poll_last = x.rdata & ~STATUS_ERROR;
   endfunction
 
   // Reads STATUS back to back, four reads at a time, while poll_enable is
@@ -889,7 +937,10 @@
       model_apply(x);
     endfunction
 
+    // A STATUS expectation without ERROR takes ERROR from the port model
     function automatic void expect_read(input ahb_transfer x, input logic [31:0] expected);
+      if (!x.write && x.addr == ADDR_STATUS && expected[3] === 1'b0 && error_seen_by(x) === 1'b1)
+        expected[3] = 1'b1;
       expect_resp(x, OKAY);
       if (x.done && x.resp == OKAY && x.rdata !== expected)
         fail($sformatf("%s: expected %h, seen %h", describe(x), expected, x.rdata));
@@ -939,12 +990,30 @@
       expect_resp(x, resp);
     endtask
 
+    // STATUS comes back without ERROR, which observe holds to the port model
     task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
       ahb_transfer x = rd(addr);
 
       run_one(x);
       expect_resp(x, OKAY);
       data = x.rdata;
+      if (addr == ADDR_STATUS)
+        data = data & ~STATUS_ERROR;
+    endtask
+
+    // STATUS with every bit as given, ERROR included
+    function automatic void expect_status(input ahb_transfer x, input logic [31:0] expected);
+      expect_resp(x, OKAY);
+      if (x.done && x.resp == OKAY && x.rdata !== expected)
+        fail($sformatf("%s: STATUS expected %h, seen %h", describe(x), expected, x.rdata));
+    endfunction
+
+    task automatic check_status_all(input logic [31:0] expected);
+      ahb_transfer x = rd(ADDR_STATUS);
+
+      run_one(x);
+      expect_status(x, expected);
+      check_irq(expected);
     endtask
 
     task automatic check_reg(input logic [7:0] addr, input logic [31:0] expected);
@@ -2264,19 +2333,49 @@
                list[2*taken-1].rdata);
     endtask
 
-    // One job at a fixed clk phase, with rst_n low from offset after the
-    // START until the job is gone
-    task automatic reset_at(input ovp_job job, input realtime phase, input realtime offset,
-                            output logic [31:0] passes);
+    // act_ready of the job just started rises as its START request reaches
+    // the compute side
+    task automatic wait_ready_rise(output realtime rise);
+      while (!(ready_rise > start_edge))
+        @(posedge clk);
+      rise = ready_rise;
+    endtask
+
+    // One job at a fixed clk phase, with rst_n low from offset about the
+    // edge that writes pass 0 until the job is gone. That edge lies written
+    // after the job's own rise of act_ready, so a START request that
+    // resolves late moves it with the job. Where rst_n falls after it, pass
+    // 0 counts, and PROGRESS is read at every hclk edge around the lag bound.
+    task automatic reset_at(input ovp_job job, input realtime phase, input realtime written,
+                            input realtime offset, output logic [31:0] passes);
+      ahb_transfer reads[$];
+      realtime     rise;
+      realtime     write_edge;
+      int          ticket;
+
       align_clk(phase);
       queue_job(job);
       start_job(job);
       start_poller();
-      if (start_edge + offset > $realtime)
-        #(start_edge + offset - $realtime);
+      wait_ready_rise(rise);
+      write_edge = rise + written;
+      if (write_edge - 12.0 > $realtime)
+        #(write_edge - 12.0 - $realtime);
+      stop_poller();
+      if (offset > 0.2)
+        progress.pass_written(write_edge);
+      if (write_edge - 2.5 > $realtime)
+        #(write_edge - 2.5 - $realtime);
+      repeat (10)
+        reads.push_back(rd(ADDR_PROGRESS));
+      ticket = ahb_queue(reads);
+      if (write_edge + offset > $realtime)
+        #(write_edge + offset - $realtime);
       junk_on(1'b1);
       pulse_resets(1'b1, 1'b0);
-      stop_poller();
+      ahb_wait(ticket);
+      foreach (reads[i])
+        expect_resp(reads[i], OKAY);
       junk_on(1'b0);
       repeat (8)
         @(posedge hclk);
@@ -2292,6 +2391,7 @@
       ovp_job      next;
       ovp_job      chain[3];
       realtime     written;
+      realtime     rise;
       realtime     offset;
       logic [31:0] passes;
       string       outcome;
@@ -2352,20 +2452,22 @@
 
       // compute reset stepped across the edge that writes pass 0, at four
       // clk phases. With P 1, res_valid rises four clk cycles after that
-      // edge, which places it. A reset that meets the edge itself may or
-      // may not keep the pass.
+      // edge, which places it against the job's rise of act_ready. A reset
+      // that meets the edge itself may or may not keep the pass.
       for (int phase = 0; phase < 4; phase++) begin
         align_clk(0.05 + phase * 0.5);
         job = random_job(2, 1, 20);
         queue_job(job);
         start_job(job);
+        wait_ready_rise(rise);
         finish_job();
-        written = progress.written_by - start_edge - 4.0 * clk_period;
-        $display("pass 0 written %0.3f ns after START at clk phase %0.2f ns", written, 0.05 + phase * 0.5);
+        written = progress.written_by - rise - 4.0 * clk_period;
+        $display("pass 0 written %0.3f ns after act_ready rose at clk phase %0.2f ns", written,
+                 0.05 + phase * 0.5);
         outcome = "";
         for (int step = 0; step < 21; step++) begin
           offset = -1.5 + step * 0.15;
-          reset_at(random_job(2, 2, 20), 0.05 + phase * 0.5, written + offset, passes);
+          reset_at(random_job(2, 2, 20), 0.05 + phase * 0.5, written, offset, passes);
           outcome = {outcome, $sformatf(" %0d", passes)};
           if (passes > 1 || (offset < -0.2 && passes != 0))
             fail($sformatf("PASSES %0d after rst_n fell %0.3f ns from the edge that writes pass 0",
@@ -2440,19 +2542,335 @@
       check_progress(passes);
     endtask
 
+    // ========================================================================
+    // Tests: STATUS.ERROR
+    // ========================================================================
+    // STATUS read directly before and after one access that gets ERROR,
+    // then ERROR cleared alone
+    task automatic error_case(input string name, input ahb_transfer x, input logic [31:0] status);
+      ahb_transfer list[$];
+
+      $display("ERROR from %s", name);
+      list.push_back(rd(ADDR_STATUS));
+      list.push_back(x);
+      list.push_back(rd(ADDR_STATUS));
+      ahb_run(list);
+      expect_status(list[0], status);
+      expect_resp(x, ERROR);
+      expect_status(list[2], status | STATUS_ERROR);
+      check_irq(status);
+      check_registers();
+      write_reg(ADDR_STATUS, STATUS_ERROR);
+      check_status_all(status);
+    endtask
+
+    task automatic make_error();
+      ahb_transfer x = rd(8'h20);
+
+      run_one(x);
+      expect_resp(x, ERROR);
+    endtask
+
+    task automatic test_error_kinds();
+      ahb_transfer list[$];
+      ovp_job      job;
+
+      write_reg(ADDR_STATUS, STATUS_ERROR | DONE | ABORTED);
+      write_reg(ADDR_IRQ_ENABLE, DONE | ABORTED);
+      write_reg(ADDR_PASS_LEN, 32'h3);
+      write_reg(ADDR_PASS_COUNT, 32'h1);
+
+      // address and size
+      error_case("an unmapped read", rd(8'h20), '0);
+      error_case("an unmapped write", wr(8'h1C, 32'hFFFF_FFFF), '0);
+      error_case("an unaligned write beside STATUS", wr(8'h0A, 32'hFFFF_FFFF), '0);
+      error_case("an unaligned read", rd(8'h11), '0);
+      error_case("a byte read of STATUS", rd(ADDR_STATUS, 3'b000), '0);
+      error_case("a halfword write of PASS_LEN", wr(ADDR_PASS_LEN, 32'h5A, 3'b001), '0);
+      error_case("a doubleword write of CTRL", wr(ADDR_CTRL, 32'h1, 3'b011), '0);
+
+      // guarded writes and START while BUSY, with the job's data held back
+      job = random_job(4, 2);
+      start_job(job);
+      check_status_all(BUSY);
+      error_case("START while BUSY", wr(ADDR_CTRL, 32'h1), BUSY);
+      error_case("a CTRL write of 0 while BUSY", wr(ADDR_CTRL, 32'h0), BUSY);
+      error_case("a PASS_LEN write while BUSY", wr(ADDR_PASS_LEN, 32'h77), BUSY);
+      error_case("a PASS_COUNT write while BUSY", wr(ADDR_PASS_COUNT, 32'h77), BUSY);
+      queue_job(job);
+      finish_job(1'b0, DONE, 1'b0);
+
+      // a byte write of ones to STATUS clears neither DONE nor ERROR
+      error_case("a byte write of ones to STATUS", wr(ADDR_STATUS, 32'hF, 3'b000), DONE);
+      write_reg(ADDR_STATUS, DONE);
+      check_status_all('0);
+
+      // a guarded write pipelined directly behind START
+      $display("ERROR from a PASS_LEN write directly behind START");
+      job = random_job(3, 2);
+      queue_job(job);
+      write_reg(ADDR_PASS_LEN, 32'h2);
+      write_reg(ADDR_PASS_COUNT, 32'h1);
+      list.push_back(rd(ADDR_STATUS));
+      list.push_back(wr(ADDR_CTRL, 32'h1));
+      list.push_back(wr(ADDR_PASS_LEN, 32'hC0));
+      list.push_back(rd(ADDR_STATUS));
+      pending_job = job;
+      ahb_run(list);
+      expect_status(list[0], '0);
+      expect_resp(list[1], OKAY);
+      expect_resp(list[2], ERROR);
+      expect_status(list[3], BUSY | STATUS_ERROR);
+      check_registers();
+      finish_job(1'b0, DONE, 1'b0);
+      check_status_all(DONE | STATUS_ERROR);
+      write_reg(ADDR_STATUS, DONE | STATUS_ERROR);
+      check_status_all('0);
+
+      // CTRL writes while the compute side is in reset
+      assert_resets(1'b1, 1'b0);
+      repeat (8)
+        @(posedge hclk);
+      error_case("START while the compute side is in reset", wr(ADDR_CTRL, 32'h1), '0);
+      error_case("a CTRL write of 0 while the compute side is in reset", wr(ADDR_CTRL, 32'h0), '0);
+      #(RESET_MIN);
+      release_resets();
+      expect_no_job(20);
+      check_status_all('0);
+      small_job(8);
+    endtask
+
+    task automatic test_error_clear();
+      ahb_transfer list[$];
+      ahb_transfer x;
+      ovp_job      job;
+
+      write_reg(ADDR_STATUS, STATUS_ERROR | DONE | ABORTED);
+      write_reg(ADDR_IRQ_ENABLE, DONE | ABORTED);
+      $display("ID of release 1.4");
+      check_reg(ADDR_ID, 32'h0000_030C);
+
+      // writes that leave ERROR, and the clear alone
+      $display("write one to clear alone");
+      check_status_all('0);
+      make_error();
+      check_status_all(STATUS_ERROR);
+      write_reg(ADDR_STATUS, 32'h7);
+      check_status_all(STATUS_ERROR);
+      write_reg(ADDR_STATUS, 32'hFFFF_FFF7);
+      check_status_all(STATUS_ERROR);
+      write_reg(ADDR_STATUS, STATUS_ERROR);
+      check_status_all('0);
+      write_reg(ADDR_STATUS, STATUS_ERROR);
+      check_status_all('0);
+
+      // transfers that are not taken set nothing
+      list.delete();
+      x = new(1'b0, 8'h20, '0, SIZE_WORD, TRANS_IDLE);
+      list.push_back(x);
+      x = new(1'b1, 8'h24, '0, 3'b000, TRANS_BUSY);
+      list.push_back(x);
+      list.push_back(rd(ADDR_STATUS));
+      ahb_run(list);
+      expect_status(list[2], '0);
+
+      // with DONE
+      $display("write one to clear with DONE");
+      run_job(random_job(2, 1));
+      job = random_job(2, 1);
+      queue_job(job);
+      start_job(job);
+      finish_job(1'b0, DONE, 1'b0);
+      make_error();
+      check_status_all(DONE | STATUS_ERROR);
+      write_reg(ADDR_STATUS, DONE | STATUS_ERROR);
+      check_status_all('0);
+      job = random_job(2, 1);
+      queue_job(job);
+      start_job(job);
+      finish_job(1'b0, DONE, 1'b0);
+      make_error();
+      write_reg(ADDR_STATUS, DONE);
+      check_status_all(STATUS_ERROR);
+      write_reg(ADDR_STATUS, STATUS_ERROR);
+      check_status_all('0);
+
+      // with ABORTED, and ERROR kept through the compute reset
+      $display("ERROR through a compute reset, and cleared with ABORTED");
+      job = random_job(2, 2);
+      start_job(job);
+      make_error();
+      check_status_all(BUSY | STATUS_ERROR);
+      pulse_resets(1'b1, 1'b0);
+      repeat (8)
+        @(posedge hclk);
+      check_status_all(ABORTED | STATUS_ERROR);
+      write_reg(ADDR_STATUS, ABORTED);
+      check_status_all(STATUS_ERROR);
+      pulse_resets(1'b1, 1'b0);
+      repeat (8)
+        @(posedge hclk);
+      check_status_all(STATUS_ERROR);
+      small_job(8);
+      check_status_all(STATUS_ERROR);
+      write_reg(ADDR_STATUS, 32'hE);
+      check_status_all('0);
+
+      // a read and the clear in adjacent cycles, in both orders
+      $display("clear and read in adjacent cycles");
+      make_error();
+      list.delete();
+      list.push_back(wr(ADDR_STATUS, STATUS_ERROR));
+      list.push_back(rd(ADDR_STATUS));
+      ahb_run(list);
+      expect_resp(list[0], OKAY);
+      expect_status(list[1], '0);
+      make_error();
+      list.delete();
+      list.push_back(rd(ADDR_STATUS));
+      list.push_back(wr(ADDR_STATUS, STATUS_ERROR));
+      list.push_back(rd(ADDR_STATUS));
+      ahb_run(list);
+      expect_status(list[0], STATUS_ERROR);
+      expect_resp(list[1], OKAY);
+      expect_status(list[2], '0);
+
+      // reads and clears directly behind an ERROR response
+      $display("accesses directly behind ERROR");
+      list.delete();
+      list.push_back(rd(ADDR_STATUS));
+      list.push_back(rd(8'h20));
+      list.push_back(rd(ADDR_STATUS));
+      list.push_back(rd(8'h09));
+      list.push_back(wr(ADDR_STATUS, STATUS_ERROR));
+      list.push_back(rd(ADDR_STATUS));
+      list.push_back(wr(ADDR_STATUS, STATUS_ERROR));
+      list.push_back(wr(8'h24, 32'h8));
+      list.push_back(rd(ADDR_STATUS));
+      ahb_run(list);
+      expect_status(list[0], '0);
+      expect_resp(list[1], ERROR);
+      expect_status(list[2], STATUS_ERROR);
+      expect_resp(list[3], ERROR);
+      expect_resp(list[4], OKAY);
+      expect_status(list[5], '0);
+      expect_resp(list[6], OKAY);
+      expect_resp(list[7], ERROR);
+      expect_status(list[8], STATUS_ERROR);
+
+      // back-to-back errors
+      $display("back-to-back errors");
+      list.delete();
+      list.push_back(rd(8'h20));
+      list.push_back(wr(8'h24, 32'hFFFF_FFFF));
+      list.push_back(rd(ADDR_STATUS, 3'b000));
+      list.push_back(wr(ADDR_STATUS, STATUS_ERROR, 3'b001));
+      list.push_back(wr(ADDR_CTRL, 32'h1, 3'b000));
+      list.push_back(rd(ADDR_STATUS));
+      ahb_run(list);
+      for (int i = 0; i < 5; i++)
+        expect_resp(list[i], ERROR);
+      expect_status(list[5], STATUS_ERROR);
+      check_registers();
+      write_reg(ADDR_STATUS, STATUS_ERROR);
+      check_status_all('0);
+
+      // hresetn clears ERROR
+      $display("ERROR cleared by hresetn");
+      make_error();
+      check_status_all(STATUS_ERROR);
+      assert_resets(1'b0, 1'b1);
+      #(RESET_MIN);
+      list.delete();
+      list.push_back(rd(ADDR_STATUS));
+      void'(ahb_queue(list, 1'b1));
+      hresetn_level = 1'b1;
+      -> reset_change;
+      ahb_wait(ahb_submitted);
+      expect_status(list[0], '0);
+      check_registers();
+      check_status_all('0);
+      write_reg(ADDR_IRQ_ENABLE, DONE | ABORTED);
+      small_job(8);
+      check_status_all('0);
+    endtask
+
+    // An access in error in the first hclk cycle after hresetn rises, while
+    // the fabric reset synchronizer still holds. The release steps over the
+    // port's input budget of 1.0 ns after the hclk edge.
+    task automatic test_error_reset();
+      realtime     delays[5] = '{0.05, 0.25, 0.5, 0.75, 1.0};
+      ahb_transfer list[$];
+      ahb_transfer x;
+      int          ticket;
+
+      for (int kind = 0; kind < 3; kind++)
+        foreach (delays[i]) begin
+          align_clk(0.05 + (((kind * 5 + i) * 7) % 16) * 0.125);
+          hreset_release_delay = delays[i];
+          assert_resets(kind == 2, 1'b1);
+          #(RESET_MIN);
+          case (kind)
+            0: x = rd(8'h20);
+            1: x = wr(ADDR_PASS_LEN, 32'h5A, 3'b000);
+            default: x = wr(ADDR_CTRL, 32'h1);
+          endcase
+          list.delete();
+          list.push_back(x);
+          list.push_back(rd(ADDR_STATUS));
+          list.push_back(wr(ADDR_STATUS, STATUS_ERROR));
+          list.push_back(rd(ADDR_STATUS));
+          ticket = ahb_queue(list, 1'b1);
+          hresetn_level = 1'b1;
+          -> reset_change;
+          ahb_wait(ticket);
+          $display("%s at the release of hresetn %0.2f ns after hclk rose, %0d wait states", describe(x),
+                   delays[i], x.waits);
+          expect_resp(x, ERROR);
+          if (x.waits > 1)
+            fail($sformatf("%s in error waited %0d cycles", describe(x), x.waits));
+          expect_status(list[1], STATUS_ERROR);
+          expect_resp(list[2], OKAY);
+          expect_status(list[3], '0);
+          if (kind == 2) begin
+            #(RESET_MIN);
+            release_resets();
+            repeat (8)
+              @(posedge hclk);
+          end
+          check_registers();
+          check_status_all('0);
+          small_job(8);
+        end
+      hreset_release_delay = HRESET_RELEASE_DELAY;
+    endtask
+
+    // The sign-off bench takes twelve runs at most, so test=regs and
+    // test=reset_fabric carry the cases of STATUS.ERROR, which also run
+    // alone by name.
     task automatic run_test(input string name);
       case (name)
         "workload":      test_workload();
         "random":        test_random();
         "passes":        test_passes();
-        "regs":          test_regs();
+        "regs": begin
+          test_regs();
+          test_error_kinds();
+          test_error_clear();
+        end
         "reset_compute": test_reset_compute();
-        "reset_fabric":  test_reset_fabric();
+        "reset_fabric": begin
+          test_reset_fabric();
+          test_error_reset();
+        end
         "reset_both":    test_reset_both();
         "reset_start":   test_reset_start();
         "reset_done":    test_reset_done();
         "progress":      test_progress();
         "full_count":    test_full_count();
+        "error_kinds":   test_error_kinds();
+        "error_clear":   test_error_clear();
+        "error_reset":   test_error_reset();
         default:         fail($sformatf("unknown test %s", name));
       endcase
     endtask
diff -ruN a/tb/ovp_model.sv b/tb/ovp_model.sv
--- a/tb/ovp_model.sv
+++ b/tb/ovp_model.sv
@@ -16,6 +16,14 @@
   localparam int BEATS      = (COLS + 3) / 4;
   localparam int SHIFT_BITS = 8 * COLS;
 
+  // ==========================================================================
+  // Registers
+  // ==========================================================================
+  // Release 1.4 reads VERSION 0x03 and adds STATUS.ERROR in bit 3.
+  localparam logic [7:0]  VERSION      = 8'h03;
+  localparam logic [31:0] ID_WORD      = {16'h0000, VERSION, 8'(COLS)};
+  localparam logic [31:0] STATUS_ERROR = 32'h8;
+
   typedef struct packed {
     logic signed [3:0] mant;
     logic        [2:0] shift;
@@ -182,6 +190,51 @@
   endclass
 
   // ==========================================================================
+  // STATUS.ERROR
+  // ==========================================================================
+  // The flag after each hclk edge, from what the ports showed before it. It
+  // is set at the edge that ends the first cycle of an ERROR response, and
+  // cleared at the end of the data phase of an OKAY STATUS write with bit 3
+  // set, or by hresetn. A read returns the value after the edge at which
+  // its data phase's last cycle begins, which is the edge that ends its
+  // address phase unless it waited. The flag is kept for the last 64 edges.
+  localparam int ERROR_HISTORY = 64;
+
+  class ovp_error_flag;
+    bit      value;
+    bit      after[ERROR_HISTORY];
+    realtime edge_time[ERROR_HISTORY];
+    int      next_slot;
+
+    function new();
+      value     = 1'b0;
+      next_slot = 0;
+      foreach (edge_time[i])
+        edge_time[i] = -1.0;
+    endfunction
+
+    function void edge_seen(input realtime at, input bit in_reset, input bit set, input bit clear);
+      if (in_reset)
+        value = 1'b0;
+      else if (set)
+        value = 1'b1;
+      else if (clear)
+        value = 1'b0;
+      after[next_slot]     = value;
+      edge_time[next_slot] = at;
+      next_slot            = (next_slot + 1) % ERROR_HISTORY;
+    endfunction
+
+    // 1'bx when the edge is no longer held
+    function logic value_after(input realtime at);
+      foreach (edge_time[i])
+        if (edge_time[i] >= 0 && edge_time[i] > at - 0.001 && edge_time[i] < at + 0.001)
+          return after[i];
+      return 1'bx;
+    endfunction
+  endclass
+
+  // ==========================================================================
   // Pass progress
   // ==========================================================================
   // Range of PROGRESS.PASSES at the hclk edge that ends a read's address
@@ -198,6 +251,7 @@
     realtime start_time;
     realtime may_write[$];
     realtime written_by;
+    realtime known_written[$];
     realtime done_time;
     realtime abort_time;
     int      last;
@@ -216,6 +270,7 @@
       start_time = 0;
       may_write.delete();
       written_by = -1;
+      known_written.delete();
       done_time  = -1;
       abort_time = -1;
       last       = 0;
@@ -241,6 +296,12 @@
         written_by = at;
     endfunction
 
+    // The next pass of the job known to be written at this clk edge
+    function void pass_written(input realtime at);
+      if (started && known_written.size() < passes)
+        known_written.push_back(at);
+    endfunction
+
     // The job's DONE set by this hclk edge
     function void done(input realtime at);
       if (started && abort_time < 0 && (done_time < 0 || at < done_time))
@@ -289,6 +350,9 @@
         return passes;
       if (written_by >= 0 && edges_after(written_by, at) >= PROGRESS_LAG_EDGES)
         return passes;
+      for (int p = known_written.size() - 1; p >= 0; p--)
+        if (edges_after(known_written[p], at) >= PROGRESS_LAG_EDGES)
+          return p + 1;
       return 0;
     endfunction
 
diff -ruN a/tb/wrap/pass_count_preset.sv b/tb/wrap/pass_count_preset.sv
--- a/tb/wrap/pass_count_preset.sv
+++ b/tb/wrap/pass_count_preset.sv
@@ -10,6 +10,10 @@
 // taken at START, modulo 2^17, so with N close to 2^17 the jobs of a run
 // carry the total across 0. The module counts every hclk edge at which the
 // total falls, and prints the presets and that count at the end.
+// The design writes no pass between a fabric reset and the first START
+// after it. Where that START is the release's first access, it takes its
+// base before the preset's Gray word has reached the total, which no pass
+// of the design can do, so that release gets no preset.
 module pass_count_preset;
 
   localparam int unsigned RANGE = 1 << 17;
@@ -17,6 +21,7 @@
   int unsigned preset;
   bit          enabled;
   int          presets;
+  int          skipped;
   int          wraps;
   logic [16:0] total_before;
 
@@ -25,16 +30,30 @@
     if (enabled && preset >= RANGE)
       $fatal(1, "pass_preset %0d lies outside the 17-bit count", preset);
     presets = 0;
+    skipped = 0;
     wraps   = 0;
   end
 
+  // A CTRL write on the bus, or in its data phase held by the fabric reset
+  function automatic bit start_at_release();
+    return (gemm_core_tb.hsel === 1'b1 && gemm_core_tb.htrans[1] === 1'b1 && gemm_core_tb.hwrite === 1'b1
+            && gemm_core_tb.haddr === 8'h04)
+        || (gemm_core_tb.dut.u_control.u_ahb_regs.data_write_q === 1'b1
+            && gemm_core_tb.dut.u_control.u_ahb_regs.data_select_q[1] === 1'b1);
+  endfunction
+
   always @(posedge gemm_core_tb.dut.u_control.u_pass_crossing.count_rst_n) begin
     if (enabled) begin
       @(negedge gemm_core_tb.dut.u_control.u_pass_crossing.clk);
-      gemm_core_tb.dut.u_control.u_pass_crossing.pass_binary_q = preset[16:0];
-      gemm_core_tb.dut.u_control.u_pass_crossing.pass_gray_q   = preset[16:0] ^ (preset[16:0] >> 1);
-      presets++;
-      $display("pass count preset to %0d at %0.3f ns", preset, $realtime);
+      if (start_at_release()) begin
+        skipped++;
+        $display("pass count not preset at %0.3f ns, START is the first access", $realtime);
+      end else begin
+        gemm_core_tb.dut.u_control.u_pass_crossing.pass_binary_q = preset[16:0];
+        gemm_core_tb.dut.u_control.u_pass_crossing.pass_gray_q   = preset[16:0] ^ (preset[16:0] >> 1);
+        presets++;
+        $display("pass count preset to %0d at %0.3f ns", preset, $realtime);
+      end
     end
   end
 
@@ -48,7 +67,8 @@
   end
 
   final
-    $display("pass_wrap: %0d presets, total carried across 0 %0d times", presets, wraps);
+    $display("pass_wrap: %0d presets, total carried across 0 %0d times, %0d releases left", presets, wraps,
+             skipped);
 
 endmodule
 
