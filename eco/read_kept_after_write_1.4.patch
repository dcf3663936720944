--- a/rtl/bank_pipeline.sv
+++ b/rtl/bank_pipeline.sv
@@ -307,8 +307,6 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_kept <= 1'b0;
-    end else if (table_write) begin
-      read_kept <= 1'b0;
     end else if (table_read) begin
       read_kept <= 1'b1;
     end
