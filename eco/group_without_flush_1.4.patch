--- a/rtl/reorder_buffer.sv
+++ b/rtl/reorder_buffer.sv
@@ -343,7 +343,7 @@
     logic [15:0][3:0] records_stored;
 
     assign head_near    = (|head_beat[16*g +: 16]) || head_beat[(16*g + 255) % 256];
-    assign group_enable = flush || head_near || landing_group[0][g] || landing_group[1][g]
+    assign group_enable = head_near || landing_group[0][g] || landing_group[1][g]
                           || landing_group[2][g] || landing_group[3][g] || record_group[0][g]
                           || record_group[1][g];
 
