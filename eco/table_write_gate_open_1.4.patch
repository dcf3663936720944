--- a/rtl/bank_pipeline.sv
+++ b/rtl/bank_pipeline.sv
@@ -317,7 +317,7 @@
   // MEMORY CLOCK GATES
   // Write: the clearing, a return, or a probe or replay with the waiter port granted.
   assign table_read_clock_enable  = table_read;
-  assign table_write_clock_enable = clearing || is_return || (is_probe && waiter_grant);
+  assign table_write_clock_enable = BANK == 2'd3 || clearing || is_return || (is_probe && waiter_grant);
 
   memory_clock_gate u_table_read_gate (
     .clk          (clk),
