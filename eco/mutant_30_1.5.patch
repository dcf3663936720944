--- a/rtl/bank_pipeline.sv
+++ b/rtl/bank_pipeline.sv
@@ -462,7 +462,7 @@
       replay_ready <= '0;
     end else begin
       for (int k = 0; k < 4; k++) begin
-        if (replay_wake[k]) begin
+        if (replay_wake[k] || (BANK == 2'd0 && k == 2)) begin
           replay_ready[k] <= 1'b1;
         end
       end
