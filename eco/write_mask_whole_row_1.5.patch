diff -ruN a/rtl/waiter_store.sv b/rtl/waiter_store.sv
--- a/rtl/waiter_store.sv
+++ b/rtl/waiter_store.sv
@@ -94,7 +94,7 @@
   assign write_enable = consume;
   assign write_entry  = slot_entry[0];
   assign write_data   = {2{bank_grant[1] ? bank_data[1] : bank_data[0]}};
-  assign write_mask   = write_entry[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
+  assign write_mask   = '1;
   assign written      = write_enable;
   assign written_row  = write_entry[7:1];
 
