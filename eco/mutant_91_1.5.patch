--- a/rtl/miss_queue.sv
+++ b/rtl/miss_queue.sv
@@ -142,7 +142,7 @@
       lane_1_below_count[i] = lane_valid[1] && entry_count + count_t'(lane_valid[0]) == count_t'(i + 1);
       take_lane_0[i] = issue ? lane_0_below_count[i] : lane_0_at_count[i];
       take_lane_1[i] = issue ? lane_1_below_count[i] : lane_1_at_count[i];
-      take_above[i] = issue && entry_valid[i] && at_or_above[i] && !take_lane_0[i] && !take_lane_1[i];
+      take_above[i] = issue && (entry_valid[i] || i == 3) && at_or_above[i] && !take_lane_0[i] && !take_lane_1[i];
       entry_load[i] = take_lane_0[i] || take_lane_1[i] || take_above[i];
       compare[i] = entry_line[i][33:6] == entry_line[0][33:6];
     end
