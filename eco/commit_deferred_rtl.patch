--- a/rtl/rmsc_config.sv
+++ b/rtl/rmsc_config.sv
@@ -28,7 +28,8 @@
   output logic [33*12-1:0] noise_table,
   output logic [11:0]      status_frame,
   output logic [2:0]       status_errors,
-  output logic [11:0]      status_good
+  output logic [11:0]      status_good,
+  output logic             status_deferred
 );
 
   // ==========================================================================
@@ -429,4 +430,14 @@
     end
   end
 
+  // A frame start that finds a commit in progress, or one beginning on its
+  // own edge, leaves the packet to the next frame
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_deferred <= 1'b0;
+    end else if (frame_start_now) begin
+      status_deferred <= write_enable;
+    end
+  end
+
 endmodule
--- a/rtl/rmsc_core.sv
+++ b/rtl/rmsc_core.sv
@@ -93,6 +93,7 @@
   logic [11:0]      status_frame;
   logic [2:0]       status_errors;
   logic [11:0]      status_good;
+  logic             status_deferred;
 
   rmsc_config u_config (
     .clk             (core_clk),
@@ -120,7 +121,8 @@
     .noise_table     (noise_table),
     .status_frame    (status_frame),
     .status_errors   (status_errors),
-    .status_good     (status_good)
+    .status_good     (status_good),
+    .status_deferred (status_deferred)
   );
 
   // Line buffers and windows
@@ -235,6 +237,7 @@
     .status_frame  (status_frame),
     .status_errors (status_errors),
     .status_good   (status_good),
+    .status_deferred (status_deferred),
     .remosaic_dirs (3'(REMOSAIC_DIRS)),
     .oclk          (oclk),
     .ser_data      (ser_data),
--- a/rtl/rmsc_output.sv
+++ b/rtl/rmsc_output.sv
@@ -22,6 +22,7 @@
   input  logic [11:0]     status_frame,
   input  logic [2:0]      status_errors,
   input  logic [11:0]     status_good,
+  input  logic            status_deferred,
   input  logic [2:0]      remosaic_dirs,
   output logic            oclk,
   output logic [11:0]     ser_data,
@@ -329,7 +330,7 @@
     case (pixel_index)
       12'd0:   status_word = 12'h5A5;
       12'd1:   status_word = status_frame;
-      12'd2:   status_word = {9'd0, status_errors};
+      12'd2:   status_word = {8'd0, status_deferred, status_errors};
       12'd3:   status_word = status_good;
       12'd4:   status_word = win_width;
       12'd5:   status_word = win_height;
