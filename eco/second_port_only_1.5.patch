diff -ruN a/rtl/chain_walker.sv b/rtl/chain_walker.sv
--- a/rtl/chain_walker.sv
+++ b/rtl/chain_walker.sv
@@ -27,12 +27,10 @@
   // DECLARATIONS
   logic             reset_active;
 
-  // A line goes into whichever line register is free, and a register can take the next line in
-  // the cycle in which the element of its chain's last waiter is extracted.
+  // A line goes into whichever line register is free, and the register is freed when the element
+  // of its chain's last waiter has been extracted.
   logic [1:0][511:0] line;
   logic [1:0]       line_busy;
-  logic [1:0]       line_done;          // last element extracted in this cycle
-  logic [1:0]       line_open;
   logic [1:0]       line_clk;
   logic             load_target;
   logic [1:0]       line_load;
@@ -82,14 +80,8 @@
   assign unused_spare = walk_data[31:23];
 
   // LOAD
-  // The turn-around takes the extraction from the data stage's registered valid, last and register
-  // bits and the write register's handshake, never from the read data, so the hand-off to the
-  // return stage stays off the walk loop.
-  assign line_done[0] = data_move && data_last && !data_register;
-  assign line_done[1] = data_move && data_last && data_register;
-  assign line_open    = ~line_busy | line_done;
-  assign stage_free   = |line_open;
-  assign load_target  = !line_open[0];
+  assign stage_free  = !(&line_busy);
+  assign load_target = line_busy[0];
   assign line_load   = {stage_load && load_target, stage_load && !load_target};
 
   for (genvar k = 0; k < 2; k++) begin : g_line
@@ -277,7 +269,8 @@
       for (int k = 0; k < 2; k++) begin
         if (line_load[k]) begin
           line_busy[k] <= 1'b1;
-        end else if (line_done[k] || (chain_arrive && arrive_empty && arrive_register == 1'(k))) begin
+        end else if ((data_move && data_last && data_register == 1'(k))
+                  || (chain_arrive && arrive_empty && arrive_register == 1'(k))) begin
           line_busy[k] <= 1'b0;
         end
       end
