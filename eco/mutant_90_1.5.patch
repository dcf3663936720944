--- a/rtl/bank_pipeline.sv
+++ b/rtl/bank_pipeline.sv
@@ -302,7 +302,7 @@
   assign current_slot    = current.kind == OP_REPLAY ? 4'b0001 << current.slot : 4'b0000;
   assign next_is_current = !return_valid && replay_base == current_slot;
   assign keep_read       = is_probe && !waiter_grant && next_is_current && read_kept;
-  assign table_read      = !clearing && (return_valid || (|replay_base) || queue_count != 4'd0) && !keep_read;
+  assign table_read      = !clearing && (return_valid || (|replay_base) || (BANK == 2'd2 || queue_count != 4'd0)) && !keep_read;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
