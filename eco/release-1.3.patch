diff -ru a/rtl/gather_engine.sv b/rtl/gather_engine.sv
--- a/rtl/gather_engine.sv
+++ b/rtl/gather_engine.sv
@@ -445,6 +445,7 @@
     .ctx_pop         (ctx_pop),
     .flushing        (flushing),
     .engine_idle     (engine_idle),
+    .miss_held       (miss_hold),
     .lists_aborted_f (lists_aborted_f),
     .stat_indices    (stat_indices),
     .stat_list       (stat_list),
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -15,6 +15,7 @@
   input  logic        ctx_pop,
   input  logic        flushing,
   input  logic        engine_idle,
+  input  logic        miss_held,
   input  logic        lists_aborted_f,
   input  logic [1:0]  stat_indices,
   input  logic        stat_list,
@@ -24,7 +25,7 @@
   input  logic        stat_miss_sent
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5347_0002;
+  localparam logic [31:0] ID_VALUE = 32'h5347_0003;
 
   localparam logic [5:0] ADDR_ID         = 6'h00;
   localparam logic [5:0] ADDR_BASE_LO    = 6'h02;
@@ -234,7 +235,7 @@
       ADDR_ID:         read_value = ID_VALUE;
       ADDR_BASE_LO:    read_value = base_lo;
       ADDR_BASE_HI:    read_value = {24'd0, base_hi};
-      ADDR_STATUS:     read_value = {25'd0, engine_idle, overflow, aborted, flushing, queued};
+      ADDR_STATUS:     read_value = {24'd0, miss_held, engine_idle, overflow, aborted, flushing, queued};
       ADDR_INDICES:    read_value = index_count;
       ADDR_ELEMENTS:   read_value = element_count;
       ADDR_MISSES:     read_value = miss_count;
diff -ru a/tb/gather_bench_pkg.sv b/tb/gather_bench_pkg.sv
--- a/tb/gather_bench_pkg.sv
+++ b/tb/gather_bench_pkg.sv
@@ -36,12 +36,11 @@
   localparam logic [7:0] REG_COLLISION_COUNT = 8'h30;
   localparam logic [7:0] REG_LIST_COUNT      = 8'h34;
 
-  localparam logic [31:0] ENGINE_ID = 32'h5347_0002;
-
   localparam int STATUS_FLUSHING = 3;
   localparam int STATUS_ABORTED  = 4;
   localparam int STATUS_OVERFLOW = 5;
   localparam int STATUS_IDLE     = 6;
+  localparam int STATUS_HELD     = 7;
 
   // CLOCK PERIODS
 
diff -ru a/tb/gather_engine_tb.sv b/tb/gather_engine_tb.sv
--- a/tb/gather_engine_tb.sv
+++ b/tb/gather_engine_tb.sv
@@ -1461,8 +1461,13 @@
     logic [31:0]   status;
     logic [31:0]   index;
     longint        start;
+    int            first_list;
     bit            stall_tags [logic [8:0]];
 
+    // The held round comes first, so that it still runs when an earlier wait for idle would end
+    // the run on an error.
+    miss_held_round();
+
     // Every index a new line on a tag of its own, so every probe allocates and pushes a miss and
     // none collides.
     controller.stall_every = 700;
@@ -1470,6 +1475,7 @@
     controller.latency_min = 10;
     controller.latency_max = 40;
     indices.pause = 1'b1;
+    first_list = scoreboard.lists_added;
     for (int n = 0; n < 6; n++) begin
       list_context = make_context({$urandom(), $urandom()}, n % 2);
       list_indices.delete();
@@ -1487,7 +1493,7 @@
     // start with no context, and a context that arrived late in the stall would reopen it into
     // queues that the held misses had never filled. The four lists carry 256 indices, more than the
     // engine can hold behind its miss queue at any accepted depth.
-    while (next_context_list < 4 || pushing) begin
+    while (next_context_list < first_list + 4 || pushing) begin
       @(posedge rclk);
     end
     read_status(status);
@@ -1560,6 +1566,109 @@
     check_counters("missfull");
   endtask
 
+  // STATUS.miss_held
+
+  // With the request port stopped, distinct lines are allocated one at a time, each by a list of
+  // two indices in one line, and HIT_COUNT and STATUS are read after each. The second index
+  // appends once its line is allocated, so a step that adds no hit has had its allocation held.
+  // miss_held must read 0 up to the line before that one and 1 from it on (Gather engine
+  // interface, section STATUS.miss_held). Both writes then return 0, and once the port runs
+  // again and the queue has drained, miss_held reads 0.
+  localparam int HELD_DEPTH_MIN = 16;
+  localparam int HELD_DEPTH_MAX = 40;
+
+  task automatic miss_held_round();
+    list_context_t list_context;
+    logic [31:0]   list_indices[$];
+    logic [33:0]   line;
+    logic [5:0]    high;
+    logic [31:0]   taken;
+    logic [31:0]   hits;
+    logic [31:0]   hits_before;
+    logic [31:0]   status;
+    logic [31:0]   data;
+    bit            done;
+    int            requests_before;
+    int            rise;           // first step that reads miss_held 1
+    int            held;           // first step whose allocation is held
+
+    used_tags.delete();
+    high = 6'($urandom());
+    list_context = make_context({high, 34'd0}, 1'b0);
+    controller.ready_percent = 0;
+    progress_watch = 1'b0;
+    repeat (4) @(posedge mclk);
+    register_read(REG_INDEX_COUNT, taken);
+    register_read(REG_HIT_COUNT, hits_before);
+    requests_before = controller.requests_seen - requests_at_reset;
+    rise = -1;
+    held = -1;
+
+    for (int step = 1; step <= HELD_DEPTH_MAX + 1 && held < 0; step++) begin
+      line = lone_line(high, 22'd0, 1'(step % 2));
+      list_indices.delete();
+      list_indices.push_back(index_in_line(list_context, line, 0));
+      list_indices.push_back(index_in_line(list_context, line, 1));
+      send(list_context, list_indices);
+      wait_indices_taken(taken + 2 * step, "missfull miss_held");
+      repeat (30) @(posedge mclk);
+      register_read(REG_HIT_COUNT, hits);
+      read_status(status);
+
+      if (hits == hits_before) begin
+        held = step;
+      end else if (hits != hits_before + 1) begin
+        bench_error($sformatf("missfull miss_held: line %0d added %0d hits, expected 1 or none", step,
+                              hits - hits_before));
+      end
+      hits_before = hits;
+      if (status[STATUS_HELD] && rise < 0) begin
+        rise = step;
+      end else if (!status[STATUS_HELD] && rise >= 0) begin
+        bench_error($sformatf("missfull miss_held: STATUS reads %h after line %0d, miss_held fell while mem_req_ready is low",
+                              status, step));
+      end
+    end
+
+    if (held < 0) begin
+      bench_error($sformatf("missfull miss_held: no allocation held in %0d lines with mem_req_ready low",
+                            HELD_DEPTH_MAX + 1));
+    end else if (held < HELD_DEPTH_MIN || held > HELD_DEPTH_MAX) begin
+      bench_error($sformatf("missfull miss_held: line %0d is the first held allocation, outside the accepted depths %0d to %0d",
+                            held, HELD_DEPTH_MIN, HELD_DEPTH_MAX));
+    end else if (rise != held - 1) begin
+      bench_error($sformatf("missfull miss_held: miss_held first read 1 after line %0d, expected after line %0d, the line before the first held allocation",
+                            rise, held - 1));
+    end
+    $display("[%0t] missfull miss_held: set by line %0d, allocation of line %0d held", $time, rise, held);
+
+    // Writes while the flag is set
+    registers.access(1'b1, REG_ID, 32'hFFFF_FFFF, data, done);
+    if (!done || data !== '0) begin
+      bench_error($sformatf("missfull miss_held: a write to ID returned %h with miss_held set", data));
+    end
+    registers.access(1'b1, REG_STATUS, 32'h0000_0030, data, done);
+    if (!done || data !== '0) begin
+      bench_error($sformatf("missfull miss_held: a write of 1 to STATUS[5:4] returned %h with miss_held set", data));
+    end
+    read_status(status);
+    if (!status[STATUS_HELD]) begin
+      bench_error($sformatf("missfull miss_held: STATUS reads %h after the writes, expected miss_held set", status));
+    end
+    expect_register(REG_ID, ENGINE_ID, "missfull miss_held ID after a write");
+
+    // Drain
+    controller.ready_percent = 100;
+    wait_requests(requests_before + held, "missfull miss_held");
+    read_status(status);
+    if (status[STATUS_HELD]) begin
+      bench_error($sformatf("missfull miss_held: STATUS reads %h after all %0d lines were requested, expected miss_held clear",
+                            status, held));
+    end
+    progress_watch = 1'b1;
+    wait_idle("missfull miss_held");
+  endtask
+
   // Line in DRAM group {high, group} of a context based at {high, 34'd0}
   function automatic logic [33:0] group_line(logic [5:0] high, logic [21:0] group, logic [5:0] column);
     return {high, group, column};
diff -ru a/tb/gather_model.sv b/tb/gather_model.sv
--- a/tb/gather_model.sv
+++ b/tb/gather_model.sv
@@ -4,6 +4,8 @@
 
   import gather_bench_pkg::*;
 
+  localparam logic [31:0] ENGINE_ID = 32'h5347_0003;
+
   // EXPECTED LIST
 
   class expected_list;
@@ -290,8 +292,11 @@
       idle = value[STATUS_IDLE];
 
       // Fields of one cycle
-      if (value[31:7] !== '0) begin
-        bench_error($sformatf("STATUS reads %h, unused bits 31:7 are not 0", value));
+      if (value[31:8] !== '0) begin
+        bench_error($sformatf("STATUS reads %h, unused bits 31:8 are not 0", value));
+      end
+      if (idle && value[STATUS_HELD]) begin
+        bench_error($sformatf("STATUS reads %h, idle together with miss_held", value));
       end
       flushing_reads += value[STATUS_FLUSHING];
       if (idle && value[STATUS_FLUSHING]) begin
