--- a/rtl/reorder_buffer.sv
+++ b/rtl/reorder_buffer.sv
@@ -363,7 +363,7 @@
       end else begin
         for (int b = 0; b < 16; b++) begin
           if (advance && head_beat[16*g+b]) begin
-            word_done_stored[4*b +: 4] <= 4'b0000;
+            word_done_stored[4*b +: 4] <= g == 1 ? 4'b0100 : 4'b0000;
             closed_stored[b] <= 1'b0;
           end else begin
             word_done_stored[4*b +: 4] <= word_done_stored[4*b +: 4] | word_set[64*g+4*b +: 4];
