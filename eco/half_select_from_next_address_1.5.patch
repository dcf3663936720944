diff -ruN a/rtl/waiter_store.sv b/rtl/waiter_store.sv
--- a/rtl/waiter_store.sv
+++ b/rtl/waiter_store.sv
@@ -82,7 +82,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_half <= 1'b0;
-    end else if (read_enable) begin
+    end else begin
       read_half <= read_entry[0];
     end
   end
