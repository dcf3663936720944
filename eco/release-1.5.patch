diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -5,7 +5,6 @@
     "rtl/reset_sync.sv",
     "rtl/clock_gate.sv",
     "rtl/sram_2p_128x64.sv",
-    "rtl/sram_1p_256x32.sv",
     "rtl/index_fifo.sv",
     "rtl/address_hash.sv",
     "rtl/bank_dispatch.sv",
@@ -53,7 +52,7 @@
   },
   "spec": "doc/specification.rst",
   "model": "tb/gather_model.sv",
-  "macros": ["fakeregfile_128x64", "fakeram7_256x32"],
+  "macros": ["fakeregfile_128x64"],
   "platform": "asap7",
   "flow": {"config": "flow/config.mk", "sdc": ["constraints/gather_engine.func.sdc"]},
   "goal": {"figure": null, "claimed": null},
diff -ruN a/rtl/chain_walker.sv b/rtl/chain_walker.sv
--- a/rtl/chain_walker.sv
+++ b/rtl/chain_walker.sv
@@ -13,6 +13,9 @@
   output logic              walk_read,
   output logic [7:0]        walk_address,
   input  logic [31:0]       walk_data,
+  output logic              walk_drop,
+  input  logic              written,
+  input  logic [6:0]        written_row,
   output logic              rob_write_valid,
   output logic [9:0]        rob_write_pos,
   output logic              rob_write_esize,
@@ -24,10 +27,12 @@
   // DECLARATIONS
   logic             reset_active;
 
-  // A line goes into whichever line register is free, and the register is freed when the element
-  // of its chain's last waiter has been extracted.
+  // A line goes into whichever line register is free, and a register can take the next line in
+  // the cycle in which the element of its chain's last waiter is extracted.
   logic [1:0][511:0] line;
   logic [1:0]       line_busy;
+  logic [1:0]       line_done;          // last element extracted in this cycle
+  logic [1:0]       line_open;
   logic [1:0]       line_clk;
   logic             load_target;
   logic [1:0]       line_load;
@@ -52,10 +57,15 @@
   logic             walk_register;
   logic             direct_start;       // an idle walker reads the arriving head at once
   logic             walking;
+  logic             walk_step;          // a read that advances the walk
   logic             last_read;
   logic             next_start;
   logic             read_register;
   logic             read_last;
+  logic             read_done;          // the memory read at the last edge
+  logic [7:0]       read_entry;
+  logic             write_done;         // a bank wrote at the last edge
+  logic [6:0]       write_row;
 
   logic             write_move;
   logic             data_accept;
@@ -72,8 +82,14 @@
   assign unused_spare = walk_data[31:23];
 
   // LOAD
-  assign stage_free  = !(&line_busy);
-  assign load_target = line_busy[0];
+  // The turn-around takes the extraction from the data stage's registered valid, last and register
+  // bits and the write register's handshake, never from the read data, so the hand-off to the
+  // return stage stays off the walk loop.
+  assign line_done[0] = data_move && data_last && !data_register;
+  assign line_done[1] = data_move && data_last && data_register;
+  assign line_open    = ~line_busy | line_done;
+  assign stage_free   = |line_open;
+  assign load_target  = !line_open[0];
   assign line_load   = {stage_load && load_target, stage_load && !load_target};
 
   for (genvar k = 0; k < 2; k++) begin : g_line
@@ -153,22 +169,42 @@
 
   // STALL CHAIN
   assign write_move  = !rob_write_valid || rob_write_ready;
-  assign data_accept = !data_valid || write_move;
-  assign data_move   = data_valid && write_move;
+  assign data_accept = (!data_valid || write_move) && !walk_drop;
+  assign data_move   = data_valid && write_move && !walk_drop;
 
   // WALK LOOP
   // A stalled read leaves the memory disabled, so its read data and the next pointer stay put.
-  // Read data can only stall behind a full write register, so the port is kept for it only then;
-  // otherwise it is taken at the edge where a bank write would change it.
   assign direct_start = chain_arrive && !arrive_empty && !walk_active && !chain_pending && chain_expect[2];
   assign walking      = walk_active || direct_start;
-  assign walk_claim   = walk_active || chain_expect[2] || (data_valid && rob_write_valid);
-  assign walk_read    = walking && data_accept;
-  assign walk_address = direct_start ? arrive_head : select_head ? start_head : walk_data[7:0];
+  assign walk_claim   = walk_active || chain_expect[2] || walk_drop;
+  assign walk_step    = walking && data_accept;
+  assign walk_read    = walk_step || walk_drop;
+  assign walk_address = walk_drop ? read_entry : direct_start ? arrive_head : select_head ? start_head : walk_data[7:0];
+
+  // REPEATED READ
+  // The register file does not define a row read at the edge at which the row is written, even
+  // in the other half. Such a read is dropped one cycle later, from registered terms, and read
+  // again while the walk and the data stage hold. The repeat never meets a write, because both
+  // entries of its row are then live.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_done <= 1'b0;
+      read_entry <= '0;
+      write_done <= 1'b0;
+      write_row <= '0;
+    end else begin
+      read_done <= walk_read;
+      read_entry <= walk_address;
+      write_done <= written;
+      write_row <= written_row;
+    end
+  end
+
+  assign walk_drop = read_done && write_done && write_row == read_entry[7:1];
 
   assign read_register = direct_start ? arrive_register : walk_register;
   assign read_last     = direct_start ? arrive_count == 9'd1 : remaining == 9'd1;
-  assign last_read     = walk_read && read_last;
+  assign last_read     = walk_step && read_last;
   assign next_start    = chain_pending && (!walk_active || last_read);
 
   always_ff @(posedge clk) begin
@@ -185,7 +221,7 @@
     end else if (last_read) begin
       walk_active <= 1'b0;
       select_head <= 1'b0;
-    end else if (walk_read) begin
+    end else if (walk_step) begin
       walk_active <= 1'b1;
       select_head <= 1'b0;
       remaining <= (direct_start ? arrive_count : remaining) - 9'd1;
@@ -227,7 +263,7 @@
       data_register <= 1'b0;
       data_last <= 1'b0;
     end else if (data_accept) begin
-      data_valid <= walk_read;
+      data_valid <= walk_step;
       data_register <= read_register;
       data_last <= last_read;
     end
@@ -241,8 +277,7 @@
       for (int k = 0; k < 2; k++) begin
         if (line_load[k]) begin
           line_busy[k] <= 1'b1;
-        end else if ((data_move && data_last && data_register == 1'(k))
-                  || (chain_arrive && arrive_empty && arrive_register == 1'(k))) begin
+        end else if (line_done[k] || (chain_arrive && arrive_empty && arrive_register == 1'(k))) begin
           line_busy[k] <= 1'b0;
         end
       end
@@ -266,7 +301,7 @@
       rob_write_data <= '0;
     end else begin
       if (write_move) begin
-        rob_write_valid <= data_valid;
+        rob_write_valid <= data_move;
       end
       if (data_move) begin
         rob_write_pos <= walk_data[21:12];
@@ -277,9 +312,20 @@
   end
 
   // ASSERTIONS
+  logic drop_last;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_last <= 1'b0;
+    end else begin
+      drop_last <= walk_drop;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst_n) begin
       assert (!chain_arrive || chain_expect[2]);
+      assert (!(walk_drop && drop_last));
     end
   end
 
diff -ruN a/rtl/gather_engine.sv b/rtl/gather_engine.sv
--- a/rtl/gather_engine.sv
+++ b/rtl/gather_engine.sv
@@ -188,6 +188,9 @@
   logic [1:0]       walk_read;
   logic [1:0][7:0]  walk_address;
   logic [1:0][31:0] walk_data;
+  logic [1:0]       walk_drop;
+  logic [1:0]       waiter_written;
+  logic [1:0][6:0]  waiter_written_row;
   logic [1:0]       walker_idle;
   logic [1:0]       waiters_free_all;
   logic [1:0]       rob_write_valid;
@@ -303,6 +306,9 @@
       .walk_read        (walk_read[p]),
       .walk_address     (walk_address[p]),
       .walk_data        (walk_data[p]),
+      .walk_drop        (walk_drop[p]),
+      .written          (waiter_written[p]),
+      .written_row      (waiter_written_row[p]),
       .bank_request     (waiter_request[2*p+1:2*p]),
       .bank_grant       (waiter_grant[2*p+1:2*p]),
       .free_entry       (free_entry[p]),
@@ -325,6 +331,9 @@
       .walk_read       (walk_read[p]),
       .walk_address    (walk_address[p]),
       .walk_data       (walk_data[p]),
+      .walk_drop       (walk_drop[p]),
+      .written         (waiter_written[p]),
+      .written_row     (waiter_written_row[p]),
       .rob_write_valid (rob_write_valid[p]),
       .rob_write_pos   (rob_write_pos[p]),
       .rob_write_esize (rob_write_esize[p]),
diff -ruN a/rtl/waiter_store.sv b/rtl/waiter_store.sv
--- a/rtl/waiter_store.sv
+++ b/rtl/waiter_store.sv
@@ -7,6 +7,9 @@
   input  logic              walk_read,
   input  logic [7:0]        walk_address,
   output logic [31:0]       walk_data,
+  input  logic              walk_drop,
+  output logic              written,
+  output logic [6:0]        written_row,
   input  logic [1:0]        bank_request,
   output logic [1:0]        bank_grant,
   output logic [7:0]        free_entry,
@@ -16,12 +19,18 @@
 );
 
   // DECLARATIONS
-  logic         memory_enable;
-  logic         memory_write;
-  logic [7:0]   memory_address;
-  logic [31:0]  memory_write_data;
-  logic         memory_clock_enable;
-  logic         memory_clk;
+  logic         read_enable;
+  logic [7:0]   read_entry;
+  logic         read_half;          // half of the row that the last read asked for
+  logic [63:0]  read_data;
+  logic         read_clock_enable;
+  logic         read_clk;
+  logic         write_enable;
+  logic [7:0]   write_entry;
+  logic [63:0]  write_data;
+  logic [63:0]  write_mask;
+  logic         write_clock_enable;
+  logic         write_clk;
 
   logic         grant_priority;     // bank that wins the next contested cycle
   logic         port_open;
@@ -42,12 +51,15 @@
 
   logic         release_valid;      // walker read of the previous cycle
   logic [7:0]   release_entry;
+  logic         release_used;       // that read was not dropped
+  logic         release_met_write;  // that read met a write to its row
   logic [8:0]   live_count;
   logic         consume_last;       // bank write of the previous cycle
 
-  // PORT ARBITRATION
-  // Requests and the walker claim are registered, so the grant is ready early in the bank loop.
-  assign port_open     = !walk_claim && slot_valid[0];
+  // WRITE PORT ARBITRATION
+  // The walker reads on its own port, so the write port is open whenever a free entry is
+  // pre-selected. One grant per cycle keeps one allocation per pair on the miss queue's lanes.
+  assign port_open     = slot_valid[0];
   assign bank_grant[0] = port_open && bank_request[0] && (grant_priority == 1'b0 || !bank_request[1]);
   assign bank_grant[1] = port_open && bank_request[1] && (grant_priority == 1'b1 || !bank_request[0]);
 
@@ -61,32 +73,61 @@
     end
   end
 
-  // MEMORY PORT
-  assign consume           = !walk_claim && (bank_write[0] || bank_write[1]);
-  assign memory_enable     = walk_claim ? walk_read : consume;
-  assign memory_write      = !walk_claim;
-  assign memory_address    = walk_claim ? walk_address : slot_entry[0];
-  assign memory_write_data = bank_grant[1] ? bank_data[1] : bank_data[0];
-
-  // MEMORY CLOCK GATE
-  // The walker's claim, its direct-start read included, or a bank's grant.
-  assign memory_clock_enable = walk_claim || (|bank_grant);
+  // READ PORT
+  // The walker alone reads, its claim and direct start included. Waiter k is in row k[7:1], and the
+  // half select follows the address of the read that gave the data, which holds without a read.
+  assign read_enable = walk_claim && walk_read;
+  assign read_entry  = walk_address;
 
-  memory_clock_gate u_memory_gate (
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_half <= 1'b0;
+    end else if (read_enable) begin
+      read_half <= read_entry[0];
+    end
+  end
+
+  assign walk_data = read_half ? read_data[63:32] : read_data[31:0];
+
+  // WRITE PORT
+  assign consume      = bank_write[0] || bank_write[1];
+  assign write_enable = consume;
+  assign write_entry  = slot_entry[0];
+  assign write_data   = {2{bank_grant[1] ? bank_data[1] : bank_data[0]}};
+  assign write_mask   = write_entry[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
+  assign written      = write_enable;
+  assign written_row  = write_entry[7:1];
+
+  // MEMORY CLOCK GATES
+  assign read_clock_enable  = walk_claim;
+  assign write_clock_enable = |bank_grant;
+
+  memory_clock_gate u_memory_read_gate (
+    .clk          (clk),
+    .enable       (read_clock_enable),
+    .test_enable  (scan_en),
+    .reset_active (~rst_n),
+    .gated_clk    (read_clk)
+  );
+
+  memory_clock_gate u_memory_write_gate (
     .clk          (clk),
-    .enable       (memory_clock_enable),
+    .enable       (write_clock_enable),
     .test_enable  (scan_en),
     .reset_active (~rst_n),
-    .gated_clk    (memory_clk)
+    .gated_clk    (write_clk)
   );
 
-  sram_1p_256x32 u_memory (
-    .clk        (memory_clk),
-    .enable     (memory_enable),
-    .write      (memory_write),
-    .addr       (memory_address),
-    .write_data (memory_write_data),
-    .read_data  (walk_data)
+  sram_2p_128x64 u_memory (
+    .write_clk    (write_clk),
+    .write_enable (write_enable),
+    .write_addr   (write_entry[7:1]),
+    .write_data   (write_data),
+    .write_mask   (write_mask),
+    .read_clk     (read_clk),
+    .read_enable  (read_enable),
+    .read_addr    (read_entry[7:1]),
+    .read_data    (read_data)
   );
 
   assign free_entry = slot_entry[0];
@@ -159,18 +200,22 @@
       release_valid <= 1'b0;
       release_entry <= '0;
     end else begin
-      release_valid <= walk_claim && walk_read;
-      release_entry <= walk_address;
+      release_valid <= read_enable;
+      release_entry <= read_entry;
       for (int i = 0; i < 256; i++) begin
         if (refill && refill_entry == 8'(i)) begin
           available[i] <= 1'b0;
-        end else if (release_valid && release_entry == 8'(i)) begin
+        end else if (release_used && release_entry == 8'(i)) begin
           available[i] <= 1'b1;
         end
       end
     end
   end
 
+  // A read that met a write to its row is dropped by the walker and read again, so only the
+  // repeat releases its entry.
+  assign release_used = release_valid && !walk_drop;
+
   // LIVE WAITERS
   // Counted a cycle late from registered events, to keep the adder out of the bank loop.
   always_ff @(posedge clk) begin
@@ -179,9 +224,9 @@
       live_count <= '0;
     end else begin
       consume_last <= consume;
-      if (consume_last && !release_valid) begin
+      if (consume_last && !release_used) begin
         live_count <= live_count + 9'd1;
-      end else if (release_valid && !consume_last) begin
+      end else if (release_used && !consume_last) begin
         live_count <= live_count - 9'd1;
       end
     end
@@ -191,8 +236,21 @@
 
   // ASSERTIONS
   always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      release_met_write <= 1'b0;
+    end else begin
+      release_met_write <= read_enable && write_enable && read_entry[7:1] == write_entry[7:1];
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (rst_n) begin
-      assert (!memory_enable || memory_clock_enable);
+      assert (!(release_used && release_met_write));
+      assert (!(read_enable && write_enable && read_entry == write_entry));
+      assert (!read_enable || read_clock_enable);
+      assert (!write_enable || write_clock_enable);
+      assert (!(bank_grant[0] && bank_grant[1]));
+      assert (!(bank_write[0] && bank_write[1]));
     end
   end
 
