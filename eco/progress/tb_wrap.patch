diff -ruN a/tb/wrap/pass_count_preset.sv b/tb/wrap/pass_count_preset.sv
--- /dev/null
+++ b/tb/wrap/pass_count_preset.sv
@@ -0,0 +1,55 @@
+// ----------------------------------------------------------------------------
+// pass_count_preset.sv  Preset of the pass count near the end of its range
+// ----------------------------------------------------------------------------
+// Simulator runs of make progress-wrap only; the sign-off bench does not
+// reach inside the design. With +pass_preset=N, at the first falling clk
+// edge after each release of the count's reset, the binary count and its
+// Gray word in the pass crossing are set to N and its code, as if N passes
+// had been written since the fabric reset. The synchronizers and the total
+// register follow within four hclk edges. PASSES is the total less the base
+// taken at START, modulo 2^17, so with N close to 2^17 the jobs of a run
+// carry the total across 0. The module counts every hclk edge at which the
+// total falls, and prints the presets and that count at the end.
+module pass_count_preset;
+
+  localparam int unsigned RANGE = 1 << 17;
+
+  int unsigned preset;
+  bit          enabled;
+  int          presets;
+  int          wraps;
+  logic [16:0] total_before;
+
+  initial begin
+    enabled = $value$plusargs("pass_preset=%d", preset) != 0;
+    if (enabled && preset >= RANGE)
+      $fatal(1, "pass_preset %0d lies outside the 17-bit count", preset);
+    presets = 0;
+    wraps   = 0;
+  end
+
+  always @(posedge gemm_core_tb.dut.u_control.u_pass_crossing.count_rst_n) begin
+    if (enabled) begin
+      @(negedge gemm_core_tb.dut.u_control.u_pass_crossing.clk);
+      gemm_core_tb.dut.u_control.u_pass_crossing.pass_binary_q = preset[16:0];
+      gemm_core_tb.dut.u_control.u_pass_crossing.pass_gray_q   = preset[16:0] ^ (preset[16:0] >> 1);
+      presets++;
+      $display("pass count preset to %0d at %0.3f ns", preset, $realtime);
+    end
+  end
+
+  always @(posedge gemm_core_tb.dut.u_control.u_pass_crossing.hclk) begin
+    if (gemm_core_tb.dut.u_control.u_pass_crossing.pass_total_q < total_before
+        && !$isunknown(total_before)
+        && !$isunknown(gemm_core_tb.dut.u_control.u_pass_crossing.pass_total_q)
+        && total_before > RANGE - 1024)
+      wraps++;
+    total_before = gemm_core_tb.dut.u_control.u_pass_crossing.pass_total_q;
+  end
+
+  final
+    $display("pass_wrap: %0d presets, total carried across 0 %0d times", presets, wraps);
+
+endmodule
+
+bind gemm_core_tb pass_count_preset u_pass_count_preset ();
