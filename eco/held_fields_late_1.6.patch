diff -ru a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -1,3 +1,5 @@
+`timescale 1ns / 1ps
+
 // Four-phase register handshake from rclk into mclk.
 module register_port (
   input  logic        rclk,
@@ -106,6 +108,13 @@
   logic        request_sync;
   logic        register_reset_n_m;
 
+  // Held fields as the mclk side sees them, the write flag and the word 600 ps behind the data
+  logic       held_write_late;
+  logic [5:0] held_word_late;
+
+  assign #0.6 held_write_late = held_write;
+  assign #0.6 held_word_late = held_word;
+
   sync_2ff u_sync_request (
     .clk (mclk),
     .d   (request),
@@ -166,8 +175,8 @@
       access_word <= '0;
       access_wdata <= '0;
     end else if (state == IDLE && request_sync) begin
-      access_write <= held_write;
-      access_word <= held_word;
+      access_write <= held_write_late;
+      access_word <= held_word_late;
       access_wdata <= held_wdata;
     end
   end
