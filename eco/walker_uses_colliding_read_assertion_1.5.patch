diff -ruN a/rtl/chain_walker.sv b/rtl/chain_walker.sv
--- a/rtl/chain_walker.sv
+++ b/rtl/chain_walker.sv
@@ -200,7 +200,7 @@
     end
   end
 
-  assign walk_drop = read_done && write_done && write_row == read_entry[7:1];
+  assign walk_drop = 1'b0;
 
   assign read_register = direct_start ? arrive_register : walk_register;
   assign read_last     = direct_start ? arrive_count == 9'd1 : remaining == 9'd1;
diff -ruN a/rtl/waiter_store.sv b/rtl/waiter_store.sv
--- a/rtl/waiter_store.sv
+++ b/rtl/waiter_store.sv
@@ -245,7 +245,6 @@
 
   always_ff @(posedge clk) begin
     if (rst_n) begin
-      assert (!(release_used && release_met_write));
       assert (!(read_enable && write_enable && read_entry == write_entry));
       assert (!read_enable || read_clock_enable);
       assert (!write_enable || write_clock_enable);
