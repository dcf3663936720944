--- a/rtl/bank_pipeline.sv
+++ b/rtl/bank_pipeline.sv
@@ -319,7 +319,7 @@
   assign table_read_clock_enable  = table_read;
   assign table_write_clock_enable = clearing || is_return || (is_probe && waiter_grant);
 
-  memory_clock_gate u_table_read_gate (
+  memory_clock_gate #(.ENABLE_STUCK(BANK == 2'd1)) u_table_read_gate (
     .clk          (clk),
     .enable       (table_read_clock_enable),
     .test_enable  (scan_en),
--- a/rtl/clock_gate.sv
+++ b/rtl/clock_gate.sv
@@ -22,7 +22,9 @@
 endmodule
 
 // Clock gate of a memory clock pin, sized for the pin's load, open while its domain is in reset.
-module memory_clock_gate (
+module memory_clock_gate #(
+  parameter bit ENABLE_STUCK = 1'b0
+) (
   input  logic clk,
   input  logic enable,
   input  logic test_enable,
@@ -36,7 +38,7 @@
 
   ICGx5_ASAP7_75t_R u_icg (
     .CLK  (clk),
-    .ENA  (enable_or_reset),
+    .ENA  (ENABLE_STUCK ? 1'b1 : enable_or_reset),
     .SE   (test_enable),
     .GCLK (gated_clk)
   );
