diff -ruN a/tb/late_sync/sync_2ff.sv b/tb/late_sync/sync_2ff.sv
--- /dev/null
+++ b/tb/late_sync/sync_2ff.sv
@@ -0,0 +1,93 @@
+// ----------------------------------------------------------------------------
+// sync_2ff.sv  Simulation model of the two-stage synchronizer, with a first
+//              stage that may resolve late
+// ----------------------------------------------------------------------------
+// Stands in for rtl/lib/sync_2ff.v in the simulator runs of make
+// progress-late-sync only. Where a bit of data_in differs from the first
+// stage at an edge, the first stage settles to the old value with the
+// percentage given by +late_sync_pct (50 unless given), drawn from the
+// simulator's seed, and takes the new value at the next edge. This is the
+// late case of the lag bound (Garret-GEMM core specification, section 7). A
+// bit that resolved late at one edge is taken at the next, since a word that
+// crosses is held for more than a period of the receiving clock.
+// +late_sync_skip=NAME,NAME keeps every instance whose path holds one of the
+// names on time.
+// At the end each instance prints its path and how many of the changes it
+// sampled resolved late (a late change counts once), so that a run shows
+// that the model was used.
+module sync_2ff #(
+    parameter WIDTH = 1
+) (
+    input  wire             clk,
+    input  wire             clear,
+    input  wire [WIDTH-1:0] data_in,
+    output wire [WIDTH-1:0] data_out
+);
+
+    reg [WIDTH-1:0] stage1_q;
+    reg [WIDTH-1:0] stage2_q;
+    reg [WIDTH-1:0] late_q;
+    int             late_pct;
+    int             late_count;
+    int             change_count;
+    bit             enabled;
+    string          path;
+    string          skip;
+    string          name;
+
+    initial begin
+        if (!$value$plusargs("late_sync_pct=%d", late_pct))
+            late_pct = 50;
+        late_count   = 0;
+        change_count = 0;
+        enabled      = 1'b1;
+        path         = $sformatf("%m");
+        if ($value$plusargs("late_sync_skip=%s", skip))
+            while (skip.len() > 0) begin
+                name = skip;
+                for (int i = 0; i < skip.len(); i++)
+                    if (skip[i] == ",") begin
+                        name = skip.substr(0, i - 1);
+                        break;
+                    end
+                skip = (name.len() < skip.len()) ? skip.substr(name.len() + 1, skip.len() - 1) : "";
+                for (int i = 0; name.len() > 0 && i + name.len() <= path.len(); i++)
+                    if (path.substr(i, i + name.len() - 1) == name)
+                        enabled = 1'b0;
+            end
+    end
+
+    always @(posedge clk) begin : capture
+        reg [WIDTH-1:0] taken;
+        reg [WIDTH-1:0] late;
+        if (clear) begin
+            stage1_q <= {WIDTH{1'b0}};
+            stage2_q <= {WIDTH{1'b0}};
+            late_q   <= {WIDTH{1'b0}};
+        end else begin
+            taken = data_in;
+            late  = {WIDTH{1'b0}};
+            for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
+                if ((data_in[bit_index] === 1'b0 || data_in[bit_index] === 1'b1)
+                        && data_in[bit_index] !== stage1_q[bit_index] && !late_q[bit_index]) begin
+                    change_count++;
+                    if (enabled && ($urandom % 100) < late_pct) begin
+                        taken[bit_index] = stage1_q[bit_index];
+                        late[bit_index]  = 1'b1;
+                        late_count++;
+                    end
+                end
+            end
+            stage1_q <= taken;
+            stage2_q <= stage1_q;
+            late_q   <= late;
+        end
+    end
+
+    assign data_out = stage2_q;
+
+    final
+        $display("late_sync %s: %0d of %0d changes resolved late%s", path, late_count,
+                 change_count, enabled ? "" : " (kept on time)");
+
+endmodule
