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
diff -ruN a/rtl/waiter_store.sv b/rtl/waiter_store.sv
--- a/rtl/waiter_store.sv
+++ b/rtl/waiter_store.sv
@@ -16,12 +16,18 @@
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
@@ -45,9 +51,10 @@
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
 
@@ -61,32 +68,59 @@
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
@@ -159,8 +193,8 @@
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
@@ -192,7 +226,10 @@
   // ASSERTIONS
   always_ff @(posedge clk) begin
     if (rst_n) begin
-      assert (!memory_enable || memory_clock_enable);
+      assert (!read_enable || read_clock_enable);
+      assert (!write_enable || write_clock_enable);
+      assert (!(bank_grant[0] && bank_grant[1]));
+      assert (!(bank_write[0] && bank_write[1]));
     end
   end
 
