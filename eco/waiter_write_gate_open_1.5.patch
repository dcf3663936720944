--- a/rtl/waiter_store.sv
+++ b/rtl/waiter_store.sv
@@ -100,7 +100,7 @@
 
   // MEMORY CLOCK GATES
   assign read_clock_enable  = walk_claim;
-  assign write_clock_enable = |bank_grant;
+  assign write_clock_enable = 1'b1;
 
   memory_clock_gate u_memory_read_gate (
     .clk          (clk),
