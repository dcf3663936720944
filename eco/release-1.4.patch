diff --git a/rtl/bank_pipeline.sv b/rtl/bank_pipeline.sv
index 5aaecae..22c007f 100644
--- a/rtl/bank_pipeline.sv
+++ b/rtl/bank_pipeline.sv
@@ -4,6 +4,7 @@ module bank_pipeline #(
 ) (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              scan_en,
   input  logic [1:0]        probe_push,
   input  logic [1:0][46:0]  probe_entry,
   output logic              probe_space,
@@ -118,6 +119,14 @@ module bank_pipeline #(
   logic [6:0]        table_write_set;
   entry_t            table_write_data;
   logic              table_read;
+  logic              table_read_clock_enable;
+  logic              table_write_clock_enable;
+  logic              table_read_clk;
+  logic              table_write_clk;
+  logic [3:0]        current_slot;        // replay slot of the current replay, one-hot
+  logic              next_is_current;     // a held operation is chosen again
+  logic              keep_read;           // a probe held for the waiter port keeps its read data
+  logic              read_kept;           // read data is the last row read, unwritten since
 
   logic [7:0]        pending_count;
   logic [33:0]       current_line;
@@ -260,16 +269,53 @@ module bank_pipeline #(
   assign read_set_if_other = held_if_other ? next_held.set : next_consumed.set;
   assign read_set          = tag_match ? read_set_if_match : read_set_if_other;
 
-  // The read enable looks only at registers, so it may read for an operation that is then held.
-  assign table_read = !clearing && (return_valid || (|replay_base) || queue_count != 4'd0);
+  // The read enable is formed from registers and the waiter grant, so it may read for an operation
+  // that is then held. A probe or replay held for the waiter port, with no return or other replay
+  // ready, is chosen again and keeps its read data unless the table was written at or after its
+  // last read edge. A write at that edge counts too, because that read returned the old row.
+  assign current_slot    = current.kind == OP_REPLAY ? 4'b0001 << current.slot : 4'b0000;
+  assign next_is_current = !return_valid && replay_base == current_slot;
+  assign keep_read       = is_probe && !waiter_grant && next_is_current && read_kept;
+  assign table_read      = !clearing && (return_valid || (|replay_base) || queue_count != 4'd0) && !keep_read;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_kept <= 1'b0;
+    end else if (table_write) begin
+      read_kept <= 1'b0;
+    end else if (table_read) begin
+      read_kept <= 1'b1;
+    end
+  end
+
+  // MEMORY CLOCK GATES
+  // Write: the clearing, a return, or a probe or replay with the waiter port granted.
+  assign table_read_clock_enable  = table_read;
+  assign table_write_clock_enable = clearing || is_return || (is_probe && waiter_grant);
+
+  memory_clock_gate u_table_read_gate (
+    .clk          (clk),
+    .enable       (table_read_clock_enable),
+    .test_enable  (scan_en),
+    .reset_active (~rst_n),
+    .gated_clk    (table_read_clk)
+  );
+
+  memory_clock_gate u_table_write_gate (
+    .clk          (clk),
+    .enable       (table_write_clock_enable),
+    .test_enable  (scan_en),
+    .reset_active (~rst_n),
+    .gated_clk    (table_write_clk)
+  );
 
   sram_2p_128x64 u_table (
-    .write_clk    (clk),
+    .write_clk    (table_write_clk),
     .write_enable (table_write),
     .write_addr   (table_write_set),
     .write_data   (table_write_data),
     .write_mask   ({64{1'b1}}),
-    .read_clk     (clk),
+    .read_clk     (table_read_clk),
     .read_enable  (table_read),
     .read_addr    (read_set),
     .read_data    (read_data)
@@ -444,6 +490,8 @@ module bank_pipeline #(
     if (rst_n) begin
       assert (!is_return || data_pending);
       assert (!waiter_write || waiter_grant);
+      assert (!table_read || table_read_clock_enable);
+      assert (!table_write || table_write_clock_enable);
     end
   end
 
diff --git a/rtl/clock_gate.sv b/rtl/clock_gate.sv
index d7015c0..e3db1c0 100644
--- a/rtl/clock_gate.sv
+++ b/rtl/clock_gate.sv
@@ -20,3 +20,25 @@ module clock_gate (
   );
 
 endmodule
+
+// Clock gate of a memory clock pin, sized for the pin's load, open while its domain is in reset.
+module memory_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  input  logic reset_active,
+  output logic gated_clk
+);
+
+  logic enable_or_reset;
+
+  assign enable_or_reset = enable | reset_active;
+
+  ICGx5_ASAP7_75t_R u_icg (
+    .CLK  (clk),
+    .ENA  (enable_or_reset),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff --git a/rtl/gather_engine.sv b/rtl/gather_engine.sv
index fe467fd..06d2c44 100644
--- a/rtl/gather_engine.sv
+++ b/rtl/gather_engine.sv
@@ -268,6 +268,7 @@ module gather_engine #(
     ) u_bank_pipeline (
       .clk               (mclk),
       .rst_n             (mclk_rst_n),
+      .scan_en           (scan_en),
       .probe_push        (probe_push[b]),
       .probe_entry       (probe_entry),
       .probe_space       (probe_space[b]),
@@ -297,6 +298,7 @@ module gather_engine #(
     waiter_store u_waiter_store (
       .clk              (mclk),
       .rst_n            (mclk_rst_n),
+      .scan_en          (scan_en),
       .walk_claim       (walk_claim[p]),
       .walk_read        (walk_read[p]),
       .walk_address     (walk_address[p]),
diff --git a/rtl/reorder_buffer.sv b/rtl/reorder_buffer.sv
index 0ad848e..8c32d75 100644
--- a/rtl/reorder_buffer.sv
+++ b/rtl/reorder_buffer.sv
@@ -208,17 +208,54 @@ module reorder_buffer (
   logic [3:0][63:0] read_data;
 
   for (genvar m = 0; m < 4; m++) begin : g_memory
+    logic write_clock_enable;
+    logic read_clock_enable;
+    logic write_clk;
+    logic read_clk;
+
+    // Write while the memory's queue holds an entry, read on the drain's read.
+    assign write_clock_enable = queue_valid[m][0];
+    assign read_clock_enable  = read_enable[m];
+
+    memory_clock_gate u_write_gate (
+      .clk          (mclk),
+      .enable       (write_clock_enable),
+      .test_enable  (scan_en),
+      .reset_active (~mclk_rst_n),
+      .gated_clk    (write_clk)
+    );
+
+    memory_clock_gate u_read_gate (
+      .clk          (fclk),
+      .enable       (read_clock_enable),
+      .test_enable  (scan_en),
+      .reset_active (~fclk_rst_n),
+      .gated_clk    (read_clk)
+    );
+
     sram_2p_128x64 u_sram (
-      .write_clk    (mclk),
+      .write_clk    (write_clk),
       .write_enable (queue_valid[m][0]),
       .write_addr   (queue_slot[m][0][8:2]),
       .write_data   (queue_data[m][0]),
       .write_mask   ({{32{queue_half[m][0][1]}}, {32{queue_half[m][0][0]}}}),
-      .read_clk     (fclk),
+      .read_clk     (read_clk),
       .read_enable  (read_enable[m]),
       .read_addr    (read_row),
       .read_data    (read_data[m])
     );
+
+    always_ff @(posedge mclk) begin
+      if (mclk_rst_n) begin
+        assert (!queue_valid[m][0] || write_clock_enable);
+      end
+    end
+
+    always_ff @(posedge fclk) begin
+      if (fclk_rst_n) begin
+        assert (!read_enable[m] || read_clock_enable);
+      end
+    end
   end
 
   // ==========================================================================
diff --git a/rtl/waiter_store.sv b/rtl/waiter_store.sv
index 944ab54..c2fbc39 100644
--- a/rtl/waiter_store.sv
+++ b/rtl/waiter_store.sv
@@ -2,6 +2,7 @@
 module waiter_store (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              scan_en,
   input  logic              walk_claim,
   input  logic              walk_read,
   input  logic [7:0]        walk_address,
@@ -19,6 +20,8 @@ module waiter_store (
   logic         memory_write;
   logic [7:0]   memory_address;
   logic [31:0]  memory_write_data;
+  logic         memory_clock_enable;
+  logic         memory_clk;
 
   logic         grant_priority;     // bank that wins the next contested cycle
   logic         port_open;
@@ -65,8 +68,20 @@ module waiter_store (
   assign memory_address    = walk_claim ? walk_address : slot_entry[0];
   assign memory_write_data = bank_grant[1] ? bank_data[1] : bank_data[0];
 
+  // MEMORY CLOCK GATE
+  // The walker's claim, its direct-start read included, or a bank's grant.
+  assign memory_clock_enable = walk_claim || (|bank_grant);
+
+  memory_clock_gate u_memory_gate (
+    .clk          (clk),
+    .enable       (memory_clock_enable),
+    .test_enable  (scan_en),
+    .reset_active (~rst_n),
+    .gated_clk    (memory_clk)
+  );
+
   sram_1p_256x32 u_memory (
-    .clk        (clk),
+    .clk        (memory_clk),
     .enable     (memory_enable),
     .write      (memory_write),
     .addr       (memory_address),
@@ -174,4 +189,11 @@ module waiter_store (
 
   assign waiters_free_all = live_count == 9'd0 && !consume_last;
 
+  // ASSERTIONS
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (!memory_enable || memory_clock_enable);
+    end
+  end
+
 endmodule
