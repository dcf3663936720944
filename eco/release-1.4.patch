diff --git a/rtl/bank_pipeline.sv b/rtl/bank_pipeline.sv
index 5aaecae..756057a 100644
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
@@ -145,9 +154,41 @@ module bank_pipeline #(
   assign queue_first  = queue[queue_head];
   assign queue_second = queue[queue_head + 3'd1];
 
+  // Each entry has its own gate, opened by a push into it. Dispatch pushes nothing in a flush, and
+  // an entry written then would lie beyond the count that the flush clears, so no flush term is needed.
+  for (genvar i = 0; i < 8; i++) begin : g_queue_entry
+    logic   entry_load;
+    logic   entry_clk;
+    probe_t stored;
+
+    assign entry_load = (probe_push[0] && push_slot_0 == 3'(i)) || (probe_push[1] && push_slot_1 == 3'(i));
+
+    clock_gate u_gate (
+      .clk          (clk),
+      .enable       (entry_load),
+      .test_enable  (scan_en),
+      .reset_active (~rst_n),
+      .gated_clk    (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      if (!rst_n) begin
+        stored <= '0;
+      end else begin
+        if (probe_push[0] && push_slot_0 == 3'(i)) begin
+          stored <= probe_entry[0];
+        end
+        if (probe_push[1] && push_slot_1 == 3'(i)) begin
+          stored <= probe_entry[1];
+        end
+      end
+    end
+
+    assign queue[i] = stored;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      queue <= '0;
       queue_head <= '0;
       queue_count <= '0;
       probe_space <= 1'b0;
@@ -156,12 +197,6 @@ module bank_pipeline #(
       queue_count <= '0;
       probe_space <= 1'b1;
     end else begin
-      if (probe_push[0]) begin
-        queue[push_slot_0] <= probe_entry[0];
-      end
-      if (probe_push[1]) begin
-        queue[push_slot_1] <= probe_entry[1];
-      end
       queue_head <= queue_head + 3'(queue_pop);
       queue_count <= queue_count + 4'(push_count) - 4'(queue_pop);
       // The pop of this cycle is not counted, to keep it off the bank loop.
@@ -260,16 +295,53 @@ module bank_pipeline #(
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
@@ -344,9 +416,44 @@ module bank_pipeline #(
   assign waiter_data    = {9'd0, current.probe.esize, current.probe.pos, current.probe.offset, data.head};
 
   // REPLAY QUEUE UPDATE
+  // Each slot has its own gate, opened while a probe with the waiter port granted could collide
+  // into it. The collision itself comes from the tag compare, too late for a gate enable.
+  for (genvar k = 0; k < 4; k++) begin : g_replay_slot
+    logic   slot_enable;
+    logic   slot_load;
+    logic   slot_clk;
+    probe_t stored;
+
+    assign slot_enable = current.kind == OP_PROBE && is_probe && waiter_grant && replay_free_slot == 2'(k);
+    assign slot_load   = current.kind == OP_PROBE && do_collide && replay_free_slot == 2'(k);
+
+    clock_gate u_gate (
+      .clk          (clk),
+      .enable       (slot_enable),
+      .test_enable  (scan_en),
+      .reset_active (~rst_n),
+      .gated_clk    (slot_clk)
+    );
+
+    always_ff @(posedge slot_clk) begin
+      if (!rst_n) begin
+        stored <= '0;
+      end else if (slot_load) begin
+        stored <= current.probe;
+      end
+    end
+
+    assign replay[k] = stored;
+
+    always_ff @(posedge clk) begin
+      if (rst_n) begin
+        assert (!slot_load || slot_enable);
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      replay <= '0;
       replay_valid <= '0;
       replay_ready <= '0;
       replay_first_older <= '0;
@@ -367,7 +474,6 @@ module bank_pipeline #(
         replay_ready[current.slot] <= 1'b0;
       end
       if (current.kind == OP_PROBE && do_collide) begin
-        replay[replay_free_slot] <= current.probe;
         replay_valid[replay_free_slot] <= 1'b1;
         replay_ready[replay_free_slot] <= 1'b0;
         for (int k = 0; k < 4; k++) begin
@@ -444,6 +550,8 @@ module bank_pipeline #(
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
index 0ad848e..f81749f 100644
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
@@ -273,36 +310,93 @@ module reorder_buffer (
 
   always_ff @(posedge mclk) begin
     if (!mclk_rst_n || flush) begin
-      word_done <= '0;
-      closed <= '0;
-      head_beat <= 256'b1;
       complete_ptr <= '0;
       crossing_gray <= '0;
     end else begin
-      for (int b = 0; b < 256; b++) begin
-        if (advance && head_beat[b]) begin
-          word_done[4*b +: 4] <= 4'b0000;
-          closed[b] <= 1'b0;
-        end else begin
-          word_done[4*b +: 4] <= word_done[4*b +: 4] | word_set[4*b +: 4];
-          closed[b] <= closed[b] | closed_set[b];
-        end
-      end
-      if (advance) begin
-        head_beat <= {head_beat[254:0], head_beat[255]};
-      end
       complete_ptr <= complete_ptr_next;
       crossing_gray <= to_gray(complete_ptr_next);
     end
   end
 
-  // The records hold no reset. A core reset would otherwise change a record that the drain can
-  // still read in the cycles before the fabric side sees that reset, and a beat is never drained
-  // before dispatch has closed it.
-  always_ff @(posedge mclk) begin
-    for (int k = 0; k < 2; k++) begin
-      if (record_write[k]) begin
-        records[record_beat[k]] <= {record_last[k], record_words[k]};
+  // Beat groups
+  // Each group of 16 beats has a gate over its completion state and records, opened by a landing
+  // write or record in the group, the head in or just before it, and the flush. The flush must stay
+  // in the enable, or a group shut through it keeps its completion state after reopen.
+  logic [3:0][15:0] landing_group;   // one-hot group of each write queue head
+  logic [1:0][15:0] record_group;    // one-hot group of each record write
+
+  for (genvar m = 0; m < 4; m++) begin : g_landing
+    assign landing_group[m] = queue_valid[m][0] ? 16'd1 << queue_slot[m][0][8:5] : 16'd0;
+  end
+
+  for (genvar k = 0; k < 2; k++) begin : g_record
+    assign record_group[k] = record_write[k] ? 16'd1 << record_beat[k][7:4] : 16'd0;
+  end
+
+  for (genvar g = 0; g < 16; g++) begin : g_group
+    logic             group_enable;
+    logic             group_clk;
+    logic             head_near;     // head in this group or on the last beat before it
+    logic [63:0]      word_done_stored;
+    logic [15:0]      closed_stored;
+    logic [15:0]      head_stored;
+    logic [15:0][3:0] records_stored;
+
+    assign head_near    = (|head_beat[16*g +: 16]) || head_beat[(16*g + 255) % 256];
+    assign group_enable = flush || head_near || landing_group[0][g] || landing_group[1][g]
+                          || landing_group[2][g] || landing_group[3][g] || record_group[0][g]
+                          || record_group[1][g];
+
+    clock_gate u_gate (
+      .clk          (mclk),
+      .enable       (group_enable),
+      .test_enable  (scan_en),
+      .reset_active (~mclk_rst_n),
+      .gated_clk    (group_clk)
+    );
+
+    always_ff @(posedge group_clk) begin
+      if (!mclk_rst_n || flush) begin
+        word_done_stored <= '0;
+        closed_stored <= '0;
+        head_stored <= g == 0 ? 16'd1 : 16'd0;
+      end else begin
+        for (int b = 0; b < 16; b++) begin
+          if (advance && head_beat[16*g+b]) begin
+            word_done_stored[4*b +: 4] <= 4'b0000;
+            closed_stored[b] <= 1'b0;
+          end else begin
+            word_done_stored[4*b +: 4] <= word_done_stored[4*b +: 4] | word_set[64*g+4*b +: 4];
+            closed_stored[b] <= closed_stored[b] | closed_set[16*g+b];
+          end
+        end
+        if (advance) begin
+          head_stored <= {head_beat[16*g+14 : 16*g], head_beat[(16*g + 255) % 256]};
+        end
+      end
+    end
+
+    // The records hold no reset. A core reset would otherwise change a record that the drain can
+    // still read in the cycles before the fabric side sees that reset, and a beat is never drained
+    // before dispatch has closed it.
+    always_ff @(posedge group_clk) begin
+      for (int k = 0; k < 2; k++) begin
+        if (record_write[k] && record_beat[k][7:4] == 4'(g)) begin
+          records_stored[record_beat[k][3:0]] <= {record_last[k], record_words[k]};
+        end
+      end
+    end
+
+    assign word_done[64*g +: 64] = word_done_stored;
+    assign closed[16*g +: 16]    = closed_stored;
+    assign head_beat[16*g +: 16] = head_stored;
+    assign records[16*g +: 16]   = records_stored;
+
+    always_ff @(posedge mclk) begin
+      if (mclk_rst_n) begin
+        assert (!flush || group_enable);
+        assert (!(advance && head_near) || group_enable);
+        assert (!(|word_set[64*g +: 64]) && !(|closed_set[16*g +: 16]) || group_enable);
       end
     end
   end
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
