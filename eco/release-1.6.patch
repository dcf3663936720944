diff -ru a/rtl/index_fifo.sv b/rtl/index_fifo.sv
--- a/rtl/index_fifo.sv
+++ b/rtl/index_fifo.sv
@@ -88,7 +88,9 @@
   assign abort_entry = ~core_reset_n_f & ~abort_seen;
 
   // Ready is low in the entry cycle, because engine_open_f falls with core_reset_n_f and drop is
-  // not yet set, so no beat is taken while the list in progress is counted.
+  // not yet set, so no beat is taken while the list in progress is counted. A list that an
+  // earlier reset is still dropping was counted then and keeps ready high, so a later reset
+  // neither counts it again nor sets drop when its last beat is taken in the entry cycle.
   always_ff @(posedge fclk) begin
     if (!fclk_rst_n) begin
       abort_seen <= 1'b0;
@@ -100,12 +102,12 @@
       if (accept) begin
         in_list <= ~fab_idx_last;
       end
-      if (abort_entry && in_list) begin
+      if (abort_entry && in_list && !drop) begin
         drop <= 1'b1;
       end else if (accept && fab_idx_last) begin
         drop <= 1'b0;
       end
-      list_owed_inc <= (accept & fab_idx_last & ~drop) | (abort_entry & in_list);
+      list_owed_inc <= (accept & fab_idx_last & ~drop) | (abort_entry & in_list & ~drop);
     end
   end
 
diff -ru a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -49,22 +49,26 @@
   always_ff @(posedge rclk) begin
     if (!rclk_rst_n) begin
       request <= 1'b0;
-      held_write <= 1'b0;
-      held_word <= '0;
-      held_wdata <= '0;
     end else if (idle && reg_req) begin
       request <= 1'b1;
+    end else if (done) begin
+      request <= 1'b0;
+    end
+  end
+
+  // The fields have no reset, because rrst_n can clear the request at an edge at which the mclk
+  // side still sees it high and captures the fields.
+  always_ff @(posedge rclk) begin
+    if (idle && reg_req) begin
       held_write <= reg_write;
       held_word <= reg_addr[7:2];
       held_wdata <= reg_wdata;
-    end else if (done) begin
-      request <= 1'b0;
     end
   end
 
   // The result is sampled in every waiting cycle, and the acknowledge takes the sample from the
-  // edge at which the synchronizer caught it high. A core reset clears result and acknowledge at
-  // one edge, so that sample is never a cleared result, and a lost acknowledge leaves the request
+  // edge at which the synchronizer caught it high. A core reset clears the acknowledge but keeps
+  // result, so that sample always holds the read data, and a lost acknowledge leaves the request
   // up for the access after the reset.
   always_ff @(posedge rclk) begin
     if (!rclk_rst_n) begin
@@ -176,10 +180,9 @@
   assign access = mclk_rst_n & (state == ACCESS);
 
   // The result settles a cycle before the acknowledge rises, so rclk never samples it changing.
+  // It has no reset, because a core reset can fall just before rclk first sees the acknowledge.
   always_ff @(posedge mclk) begin
-    if (!mclk_rst_n) begin
-      result <= '0;
-    end else if (state == RESULT) begin
+    if (state == RESULT) begin
       result <= access_rdata;
     end
   end
