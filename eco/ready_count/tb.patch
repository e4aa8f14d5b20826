diff -ruN a/tb/gemm_core_tb.sv b/tb/gemm_core_tb.sv
--- a/tb/gemm_core_tb.sv
+++ b/tb/gemm_core_tb.sv
@@ -47,6 +47,12 @@
 
   typedef enum int {READY_ALWAYS, READY_RANDOM, READY_DROPS, READY_HOLD_LAST} ready_mode_t;
 
+  // How a data host offers its data. HOST_HOLD keeps valid high until the
+  // transfer, with gaps as set. HOST_LATE registers ready and offers data
+  // only in the cycle after one with ready high. HOST_HALF offers data in
+  // every second cycle alone, taken or not, in the phase host_phase.
+  typedef enum int {HOST_HOLD, HOST_LATE, HOST_HALF} host_mode_t;
+
   // ==========================================================================
   // Run state and reporting
   // ==========================================================================
@@ -288,6 +294,9 @@
   int     act_idle_edges;
   int     wgt_idle_edges;
   longint first_act_cycle = -1;
+  host_mode_t act_host = HOST_HOLD;
+  host_mode_t wgt_host = HOST_HOLD;
+  int         host_phase;
   longint last_act_cycle;
   int     window_vectors;
 
@@ -319,7 +328,10 @@
       act_idle_edges = 0;
     end
 
-    if (act_queue.size() > 0) begin
+    if (act_queue.size() > 0 && act_host != HOST_HOLD) begin
+      act_valid <= (act_host == HOST_LATE) ? (act_ready === 1'b1) : (int'(cycle % 2) == host_phase);
+      act_data  <= act_queue[0];
+    end else if (act_queue.size() > 0) begin
       if ((act_valid && act_ready !== 1'b1) || !chance(act_gap_pct)) begin
         act_valid <= 1'b1;
         act_data  <= act_queue[0];
@@ -354,7 +366,10 @@
       wgt_idle_edges = 0;
     end
 
-    if (wgt_queue.size() > 0) begin
+    if (wgt_queue.size() > 0 && wgt_host != HOST_HOLD) begin
+      wgt_valid <= (wgt_host == HOST_LATE) ? (wgt_ready === 1'b1) : (int'(cycle % 2) == host_phase);
+      wgt_data  <= wgt_queue[0];
+    end else if (wgt_queue.size() > 0) begin
       if ((wgt_valid && wgt_ready !== 1'b1) || !chance(wgt_gap_pct)) begin
         wgt_valid <= 1'b1;
         wgt_data  <= wgt_queue[0];
@@ -370,6 +385,32 @@
   end
 
   // ==========================================================================
+  // Data port ready
+  // ==========================================================================
+  // Once high, act_ready and wgt_ready fall only at a transfer edge or at a
+  // reset (interface, section 2). Each edge compares the ready of the cycle
+  // it ends with the ready and valid of the cycle before.
+  logic ready_before_act;
+  logic valid_before_act;
+  logic ready_before_wgt;
+  logic valid_before_wgt;
+  bit   reset_before;
+
+  always @(posedge clk) begin : ready_fall_check
+    if (!reset_before && !compute_in_reset()) begin
+      if (ready_before_act === 1'b1 && valid_before_act !== 1'b1 && act_ready !== 1'b1)
+        fail("act_ready fell with no transfer at the edge before");
+      if (ready_before_wgt === 1'b1 && valid_before_wgt !== 1'b1 && wgt_ready !== 1'b1)
+        fail("wgt_ready fell with no transfer at the edge before");
+    end
+    ready_before_act = act_ready;
+    valid_before_act = act_valid;
+    ready_before_wgt = wgt_ready;
+    valid_before_wgt = wgt_valid;
+    reset_before     = compute_in_reset();
+  end
+
+  // ==========================================================================
   // Result monitor
   // ==========================================================================
   ready_mode_t  res_mode      = READY_ALWAYS;
@@ -1494,6 +1535,57 @@
     endtask
 
     // ========================================================================
+    // Tests: data hosts that follow ready late or offer data in alternate
+    // cycles
+    // ========================================================================
+    // Each job must take all its data and end, with the ready check above
+    // watching both ports. +host_port=act or +host_port=wgt runs only the
+    // jobs in which that port's host is a new one.
+    task automatic host_job(input string what, input host_mode_t act_mode, input host_mode_t wgt_mode,
+                            input int phase, input int rows, input int passes);
+      string only;
+
+      if ($value$plusargs("host_port=%s", only))
+        if ((only == "act" && act_mode == HOST_HOLD) || (only == "wgt" && wgt_mode == HOST_HOLD))
+          return;
+      act_host   = act_mode;
+      wgt_host   = wgt_mode;
+      host_phase = phase;
+      $display("%s, M %0d, P %0d", what, rows, passes);
+      run_job(random_job(rows, passes, 20));
+      act_host = HOST_HOLD;
+      wgt_host = HOST_HOLD;
+    endtask
+
+    task automatic test_host_late();
+      write_reg(ADDR_IRQ_ENABLE, DONE);
+      set_traffic(0, 0, READY_ALWAYS);
+      host_job("activation host a cycle behind ready", HOST_LATE, HOST_HOLD, 0, 1, 1);
+      host_job("weight host a cycle behind ready", HOST_HOLD, HOST_LATE, 0, 1, 1);
+      host_job("both hosts a cycle behind ready", HOST_LATE, HOST_LATE, 0, 1, 1);
+      host_job("activation host a cycle behind ready", HOST_LATE, HOST_HOLD, 0, 4, 3);
+      host_job("weight host a cycle behind ready", HOST_HOLD, HOST_LATE, 0, 4, 3);
+      host_job("both hosts a cycle behind ready", HOST_LATE, HOST_LATE, 0, 64, 2);
+    endtask
+
+    task automatic test_host_half();
+      write_reg(ADDR_IRQ_ENABLE, DONE);
+      set_traffic(0, 0, READY_ALWAYS);
+      for (int phase = 0; phase < 2; phase++) begin
+        host_job($sformatf("activation host in cycles of phase %0d of 2", phase), HOST_HALF, HOST_HOLD,
+                 phase, 1, 1);
+        host_job($sformatf("weight host in cycles of phase %0d of 2", phase), HOST_HOLD, HOST_HALF,
+                 phase, 1, 1);
+        host_job($sformatf("activation host in cycles of phase %0d of 2", phase), HOST_HALF, HOST_HOLD,
+                 phase, 4, 3);
+        host_job($sformatf("weight host in cycles of phase %0d of 2", phase), HOST_HOLD, HOST_HALF,
+                 phase, 4, 3);
+        host_job($sformatf("both hosts in cycles of phase %0d of 2", phase), HOST_HALF, HOST_HALF,
+                 phase, 64, 2);
+      end
+    endtask
+
+    // ========================================================================
     // Test: registers
     // ========================================================================
 
@@ -2867,6 +2959,12 @@
         "reset_start":   test_reset_start();
         "reset_done":    test_reset_done();
         "progress":      test_progress();
+        "host_late":     test_host_late();
+        "host_half":     test_host_half();
+        "hosts": begin
+          test_host_late();
+          test_host_half();
+        end
         "full_count":    test_full_count();
         "error_kinds":   test_error_kinds();
         "error_clear":   test_error_clear();
diff -ruN a/tb/pass_strobe_check.sv b/tb/pass_strobe_check.sv
--- a/tb/pass_strobe_check.sv
+++ b/tb/pass_strobe_check.sv
@@ -0,0 +1,55 @@
+// ----------------------------------------------------------------------------
+// pass_strobe_check.sv  State that the pass strobe loads, at most one bit
+// ----------------------------------------------------------------------------
+// The pass strobe of the pass crossing falls at once with the compute reset,
+// which is asynchronous to clk, so at an edge near that fall each register
+// that the strobe loads may take its new value or keep its old one on its
+// own. That is safe only if the whole state loaded on the strobe differs
+// between strobe taken and not taken in at most one bit. At every edge with
+// the strobe high this check compares the two.
+//
+// The crossing of releases 1.1 to 1.5 also loads a binary twin of the count
+// on the strobe. Compiled with PASS_BINARY_TWIN defined, the check takes the
+// twin into the state, as that crossing needs.
+module pass_strobe_check #(
+  parameter int WIDTH = 17
+) (
+  input logic             clk,
+  input logic             count_rst_n,
+  input logic             pass_written,
+  input logic [WIDTH-1:0] state_kept,
+  input logic [WIDTH-1:0] state_taken
+);
+
+  logic [WIDTH-1:0] moved;
+
+  always @(posedge clk) begin
+    if (count_rst_n === 1'b1 && pass_written === 1'b1) begin
+      moved = state_kept ^ state_taken;
+      if ($isunknown(moved))
+        gemm_core_tb.fail($sformatf("%m: state loaded on the pass strobe unknown"));
+      else if ($countones(moved) > 1)
+        gemm_core_tb.fail($sformatf("%m: state loaded on the pass strobe moves in %0d bits, from %h to %h",
+                                    $countones(moved), state_kept, state_taken));
+    end
+  end
+
+endmodule
+
+`ifdef PASS_BINARY_TWIN
+bind pass_crossing pass_strobe_check #(.WIDTH(34)) u_pass_strobe_check (
+  .clk          (clk),
+  .count_rst_n  (count_rst_n),
+  .pass_written (pass_written),
+  .state_kept   ({pass_binary_q, pass_gray_q}),
+  .state_taken  ({pass_binary_next, pass_gray_next})
+);
+`else
+bind pass_crossing pass_strobe_check #(.WIDTH(17)) u_pass_strobe_check (
+  .clk          (clk),
+  .count_rst_n  (count_rst_n),
+  .pass_written (pass_written),
+  .state_kept   (pass_gray_q),
+  .state_taken  (pass_gray_next)
+);
+`endif
diff -ruN a/tb/wrap/pass_count_preset.sv b/tb/wrap/pass_count_preset.sv
--- a/tb/wrap/pass_count_preset.sv
+++ b/tb/wrap/pass_count_preset.sv
@@ -3,9 +3,9 @@
 // ----------------------------------------------------------------------------
 // Simulator runs of make progress-wrap only; the sign-off bench does not
 // reach inside the design. With +pass_preset=N, at the first falling clk
-// edge after each release of the count's reset, the binary count and its
-// Gray word in the pass crossing are set to N and its code, as if N passes
-// had been written since the fabric reset. The synchronizers and the total
+// edge after each release of the count's reset, the Gray word in the pass
+// crossing is set to the code of N, as if N passes had been written since
+// the fabric reset. The crossing holds no binary twin of the count. The synchronizers and the total
 // register follow within four hclk edges. PASSES is the total less the base
 // taken at START, modulo 2^17, so with N close to 2^17 the jobs of a run
 // carry the total across 0. The module counts every hclk edge at which the
@@ -49,8 +49,7 @@
         skipped++;
         $display("pass count not preset at %0.3f ns, START is the first access", $realtime);
       end else begin
-        gemm_core_tb.dut.u_control.u_pass_crossing.pass_binary_q = preset[16:0];
-        gemm_core_tb.dut.u_control.u_pass_crossing.pass_gray_q   = preset[16:0] ^ (preset[16:0] >> 1);
+        gemm_core_tb.dut.u_control.u_pass_crossing.pass_gray_q = preset[16:0] ^ (preset[16:0] >> 1);
         presets++;
         $display("pass count preset to %0d at %0.3f ns", preset, $realtime);
       end
