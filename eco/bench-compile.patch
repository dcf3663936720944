--- a/tb/gather_engine_tb.sv
+++ b/tb/gather_engine_tb.sv
@@ -2089,10 +2089,31 @@
 
   // TEST: MRESET
 
-  task automatic core_reset_round(int round);
-    logic [31:0] status;
+  // REGISTER ACCESSES OVER A RESET
+  // An access that outlives the task that starts it takes its operands from these,
+  // because a forked process that refers to a task's own variables keeps the simulator
+  // from flattening the testbench, and its long process then takes about 20 minutes to
+  // compile.
+  string       id_read_what;
+  bit          port_access_write;
+  logic [7:0]  port_access_address;
+  logic [31:0] port_access_wdata;
+  logic [31:0] port_access_data;
+  bit          port_access_done;
+
+  task automatic id_read_over_reset();
+    string       what = id_read_what;
     logic [31:0] data;
     bit          done;
+
+    registers.access(1'b0, REG_ID, '0, data, done);
+    if (done && data !== ENGINE_ID) begin
+      bench_error($sformatf("%s: ID read over the reset returned %h", what, data));
+    end
+  endtask
+
+  task automatic core_reset_round(int round);
+    logic [31:0] status;
     string       what;
 
     what = $sformatf("mreset round %0d", round);
@@ -2117,13 +2138,9 @@
         @(posedge rclk);
       end
     end else begin
+      id_read_what = what;
       fork
-        begin
-          registers.access(1'b0, REG_ID, '0, data, done);
-          if (done && data !== ENGINE_ID) begin
-            bench_error($sformatf("%s: ID read over the reset returned %h", what, data));
-          end
-        end
+        id_read_over_reset();
       join_none
       repeat (2) @(posedge rclk);
     end
@@ -2265,12 +2282,13 @@
 
   task automatic port_reset_round(logic [7:0] address, bit write, logic [31:0] wdata, int delay_cycles,
                                   output logic [31:0] old_value, output logic [31:0] new_value);
-    logic [31:0] data;
-    bit          done;
-
     register_read(address, old_value);
+    port_access_write = write;
+    port_access_address = address;
+    port_access_wdata = wdata;
     fork
-      registers.access(write, address, wdata, data, done);
+      registers.access(port_access_write, port_access_address, port_access_wdata, port_access_data,
+                       port_access_done);
     join_none
     @(posedge rclk);
     repeat (delay_cycles) @(posedge rclk);
@@ -2373,8 +2391,6 @@
   // A random traffic state, then the reset at an offset from a transfer between clocks.
   task automatic minimum_reset_round(int kind, int offset);
     logic [31:0] list_indices[$];
-    logic [31:0] data;
-    bit          done;
     bit          core;
     bit          fabric;
     bit          port;
@@ -2422,13 +2438,9 @@
         while (registers.busy) begin
           @(posedge rclk);
         end
+        id_read_what = what;
         fork
-          begin
-            registers.access(1'b0, REG_ID, '0, data, done);
-            if (done && data !== ENGINE_ID) begin
-              bench_error($sformatf("%s: ID read over the reset returned %h", what, data));
-            end
-          end
+          id_read_over_reset();
         join_none
         @(posedge rclk);
         #((kind == 3 ? offset * rclk_period_ns : offset * rclk_period_ns / 2.0) +
