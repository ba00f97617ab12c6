--- a/tb/ribwort_rmsc_tb.sv
+++ b/tb/ribwort_rmsc_tb.sv
@@ -478,6 +478,7 @@
   task automatic compare_pixel(int line, int index, logic [11:0] value);
     logic [11:0] wanted;
     wanted = expected[line_first[line] + index][11:0];
+    if (line_row[line] < 0 && index == 2) check_deferred(line, value);
     if (value !== wanted) begin
       pixel_errors++;
       report($sformatf("%s pixel %0d: got 0x%03x, expected 0x%03x", line_name(line), index,
@@ -485,6 +486,25 @@
     end
   endtask
 
+  // Commit deferred, status word 2 bit 3 (release 1.4)
+  int deferred_checked = 0;
+  int deferred_set = 0;
+  int deferred_errors = 0;
+
+  task automatic check_deferred(int line, logic [11:0] value);
+    logic wanted;
+    wanted = expected[line_first[line] + 2][3];
+    deferred_checked++;
+    if (wanted) deferred_set++;
+    $display("[%s] %s word 2 bit 3 (commit deferred): expected %b, seen %b", run_name,
+             line_name(line), wanted, value[3]);
+    if (value[3] !== wanted) begin
+      deferred_errors++;
+      report($sformatf("%s word 2 bit 3 (commit deferred): got %b, expected %b", line_name(line),
+                       value[3], wanted));
+    end
+  endtask
+
   // Skip what the reset cut off, up to and past its marker
   task automatic finish_abort();
     if (in_line && !line_opt[current])
@@ -745,6 +765,10 @@
     end else begin
       report("no output line was measured");
     end
+    $display("[%s] status word 2 bit 3 (commit deferred) checked in %0d status lines, %0d expected 1, %0d mismatches",
+             run_name, deferred_checked, deferred_set, deferred_errors);
+    if (test_name == "deferred" && deferred_set == 0)
+      report("no status line with word 2 bit 3 (commit deferred) set was checked");
     if (test_name == "workload") begin
       if (active_time > 0.0)
         $display("FIGURE active_mpixel_per_s %0.2f", active_pixels / active_time * 1000.0);
