--- a/rtl/gather_engine.sv
+++ b/rtl/gather_engine.sv
@@ -57,7 +57,7 @@
     .rst_n_out (mclk_rst_n)
   );
 
-  reset_sync u_fclk_reset (
+  reset_sync #(.SCAN_MODE_STUCK(1'b1)) u_fclk_reset (
     .clk       (fclk),
     .rst_n_in  (frst_n),
     .scan_mode (scan_mode),
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -1,5 +1,7 @@
 // Reset synchronizer with asynchronous assertion and synchronous release.
-module reset_sync (
+module reset_sync #(
+  parameter bit SCAN_MODE_STUCK = 1'b0
+) (
   input  logic clk,
   input  logic rst_n_in,
   input  logic scan_mode,
@@ -26,7 +28,7 @@
   // behind it gains a consensus term through which the raw reset reaches every flop of the
   // domain, even with scan_mode held at 0.
   INVx1_ASAP7_75t_R u_select_invert (
-    .A (scan_mode),
+    .A (SCAN_MODE_STUCK ? 1'b0 : scan_mode),
     .Y (scan_mode_n)
   );
 
