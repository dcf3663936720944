--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -164,10 +164,16 @@
     if (!mclk_rst_n) begin
       access_write <= 1'b0;
       access_word <= '0;
-      access_wdata <= '0;
     end else if (state == IDLE && request_sync) begin
       access_write <= held_write;
       access_word <= held_word;
+    end
+  end
+
+  always_ff @(posedge mclk) begin
+    if (!mclk_rst_n) begin
+      access_wdata <= '0;
+    end else if (request_sync) begin
       access_wdata <= held_wdata;
     end
   end
