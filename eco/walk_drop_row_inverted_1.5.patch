--- a/rtl/chain_walker.sv
+++ b/rtl/chain_walker.sv
@@ -200,7 +200,7 @@
     end
   end
 
-  assign walk_drop = read_done && write_done && write_row == read_entry[7:1];
+  assign walk_drop = read_done && write_done && write_row != read_entry[7:1];
 
   assign read_register = direct_start ? arrive_register : walk_register;
   assign read_last     = direct_start ? arrive_count == 9'd1 : remaining == 9'd1;
