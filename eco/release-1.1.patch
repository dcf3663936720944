diff --git a/rtl/bank_dispatch.sv b/rtl/bank_dispatch.sv
index 34d70b3..2a9bcd9 100644
--- a/rtl/bank_dispatch.sv
+++ b/rtl/bank_dispatch.sv
@@ -8,6 +8,7 @@ module bank_dispatch (
   input  logic [1:0]       beat_keep,
   input  logic             beat_last,
   output logic             beat_pop,
+  input  logic             fifo_empty,
   output logic             ingress_open,
   input  logic             ctx_valid,
   input  logic [39:0]      ctx_base,
@@ -42,6 +43,7 @@ module bank_dispatch (
   input  logic [1:0]       walker_idle,
   input  logic [1:0]       waiters_free_all,
   output logic             flushing,
+  output logic             engine_idle,
   output logic [1:0]       stat_indices,
   output logic             stat_list
 );
@@ -330,4 +332,13 @@ module bank_dispatch (
     end
   end
 
+  // ==========================================================================
+  // ENGINE IDLE
+  // ==========================================================================
+
+  // The drained position moves when the drain reads a beat, so beats in the fabric side's read
+  // stage and skid buffer are not seen. Seeing them would take a new synchronizer.
+  assign engine_idle = ~flushing & ~ctx_valid & fifo_empty & ~beat_valid & ~in_list & (in_flight == 3'd0)
+                       & core_idle & (window_used == 9'd0);
+
 endmodule
diff --git a/rtl/gather_engine.sv b/rtl/gather_engine.sv
index 4ff6022..de8aac1 100644
--- a/rtl/gather_engine.sv
+++ b/rtl/gather_engine.sv
@@ -98,6 +98,7 @@ module gather_engine #(
   logic [1:0]       beat_keep;
   logic             beat_last;
   logic             beat_pop;
+  logic             fifo_empty;
   logic             ctx_valid;
   logic [39:0]      ctx_base;
   logic             ctx_esize;
@@ -125,6 +126,7 @@ module gather_engine #(
   logic             write_queues_empty;
   logic             core_flush;
   logic             flushing;
+  logic             engine_idle;
   logic [1:0]       stat_indices;
   logic             stat_list;
   logic             lists_aborted_f;
@@ -150,6 +152,7 @@ module gather_engine #(
     .beat_keep        (beat_keep),
     .beat_last        (beat_last),
     .beat_pop         (beat_pop),
+    .fifo_empty       (fifo_empty),
     .scan_en          (scan_en)
   );
 
@@ -202,6 +205,7 @@ module gather_engine #(
     .beat_keep          (beat_keep),
     .beat_last          (beat_last),
     .beat_pop           (beat_pop),
+    .fifo_empty         (fifo_empty),
     .ingress_open       (ingress_open),
     .ctx_valid          (ctx_valid),
     .ctx_base           (ctx_base),
@@ -236,6 +240,7 @@ module gather_engine #(
     .walker_idle        (walker_idle),
     .waiters_free_all   (waiters_free_all),
     .flushing           (flushing),
+    .engine_idle        (engine_idle),
     .stat_indices       (stat_indices),
     .stat_list          (stat_list)
   );
@@ -439,6 +444,7 @@ module gather_engine #(
     .ctx_ordered     (ctx_ordered),
     .ctx_pop         (ctx_pop),
     .flushing        (flushing),
+    .engine_idle     (engine_idle),
     .lists_aborted_f (lists_aborted_f),
     .stat_indices    (stat_indices),
     .stat_list       (stat_list),
diff --git a/rtl/index_fifo.sv b/rtl/index_fifo.sv
index dae6557..e88a452 100644
--- a/rtl/index_fifo.sv
+++ b/rtl/index_fifo.sv
@@ -20,6 +20,7 @@ module index_fifo (
   output logic [1:0]  beat_keep,
   output logic        beat_last,
   input  logic        beat_pop,
+  output logic        fifo_empty,
   input  logic        scan_en
 );
 
@@ -242,5 +243,6 @@ module index_fifo (
   assign beat_data = out_beat[63:0];
   assign beat_keep = out_beat[65:64];
   assign beat_last = out_beat[66];
+  assign fifo_empty = empty;
 
 endmodule
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index a746aec..5fd4e21 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -14,6 +14,7 @@ module register_file (
   output logic        ctx_ordered,
   input  logic        ctx_pop,
   input  logic        flushing,
+  input  logic        engine_idle,
   input  logic        lists_aborted_f,
   input  logic [1:0]  stat_indices,
   input  logic        stat_list,
@@ -23,7 +24,7 @@ module register_file (
   input  logic        stat_miss_sent
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5347_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5347_0002;
 
   localparam logic [5:0] ADDR_ID         = 6'h00;
   localparam logic [5:0] ADDR_BASE_LO    = 6'h02;
@@ -233,7 +234,7 @@ module register_file (
       ADDR_ID:         read_value = ID_VALUE;
       ADDR_BASE_LO:    read_value = base_lo;
       ADDR_BASE_HI:    read_value = {24'd0, base_hi};
-      ADDR_STATUS:     read_value = {26'd0, overflow, aborted, flushing, queued};
+      ADDR_STATUS:     read_value = {25'd0, engine_idle, overflow, aborted, flushing, queued};
       ADDR_INDICES:    read_value = index_count;
       ADDR_ELEMENTS:   read_value = element_count;
       ADDR_MISSES:     read_value = miss_count;
diff --git a/tb/gather_bench_pkg.sv b/tb/gather_bench_pkg.sv
index b331d30..b268a03 100644
--- a/tb/gather_bench_pkg.sv
+++ b/tb/gather_bench_pkg.sv
@@ -36,11 +36,24 @@ package gather_bench_pkg;
   localparam logic [7:0] REG_COLLISION_COUNT = 8'h30;
   localparam logic [7:0] REG_LIST_COUNT      = 8'h34;
 
-  localparam logic [31:0] ENGINE_ID = 32'h5347_0001;
+  localparam logic [31:0] ENGINE_ID = 32'h5347_0002;
 
   localparam int STATUS_FLUSHING = 3;
   localparam int STATUS_ABORTED  = 4;
   localparam int STATUS_OVERFLOW = 5;
+  localparam int STATUS_IDLE     = 6;
+
+  // STATUS.IDLE BOUNDS
+
+  // Nanoseconds at the nominal clock periods, scaled with +period_ns (Gather engine interface,
+  // sections Register port and STATUS.idle). The access edge R is the sixth or seventh mclk edge
+  // after r0, the rclk edge that takes the request, and t is the transfer.
+  localparam real INDEX_HIDDEN_NS     = 3.83;    // R earlier than t + 3.83 does not see an index beat
+  localparam real INDEX_SHOWN_NS      = 5.0;     // R later than t + 5.0 does
+  localparam real LAST_BEAT_HIDDEN_NS = 1.33;    // if fab_out_ready has never held a beat back
+  localparam real LAST_BEAT_SHOWN_NS  = 3.0;
+  localparam int  DRAIN_AHEAD_BEATS   = 3;       // read stage and two skid entries
+  localparam real TABLE_CLEAR_NS      = 120.0;   // flushing holds at least this long after mrst_n rises
 
   // ERROR LOG
 
diff --git a/tb/gather_engine_tb.sv b/tb/gather_engine_tb.sv
index 84ea5a2..25db68b 100644
--- a/tb/gather_engine_tb.sv
+++ b/tb/gather_engine_tb.sv
@@ -27,6 +27,10 @@ module gather_engine_tb;
     mclk_half = period_ns / 2.0;
     fclk_half = period_ns * 0.8333 / 2.0;
     rclk_half = period_ns * 10.0 / 2.0;
+    status_check.scale = period_ns;
+    status_check.mclk_first_rise = mclk_half;
+    status_check.mclk_period = 2.0 * mclk_half;
+    registers.rclk_period = 2.0 * rclk_half;
     fork
       forever #(mclk_half) mclk = ~mclk;
       begin
@@ -168,13 +172,21 @@ module gather_engine_tb;
   int    seed = 1;
 
   task automatic finish_bench();
+    status_check.judge_pending();
     if (error_count == 0 && !scoreboard.idle()) begin
       bench_error($sformatf("%0d lists still open at the end", scoreboard.open_lists.size()));
     end
+    if (error_count == 0 && (status_check.judged_idle == 0 || status_check.judged_busy == 0 ||
+                             status_check.judged_first == 0)) begin
+      bench_error("STATUS.idle: no read was held to idle, to busy or to the first read after a reset");
+    end
     $display("lists %0d closed %0d aborted %0d, beats %0d, elements %0d, requests %0d, returns %0d, counter reads in traffic %0d",
              scoreboard.lists_added, scoreboard.lists_closed, scoreboard.lists_aborted,
              scoreboard.beats_checked, scoreboard.elements_checked, controller.requests_seen,
              controller.returns_sent, counter_samples);
+    $display("STATUS reads %0d: idle required in %0d, busy required in %0d, first after a reset %0d, in a table clear %0d, flushing in %0d",
+             status_check.reads, status_check.judged_idle, status_check.judged_busy, status_check.judged_first,
+             status_check.judged_clear, status_check.flushing_reads);
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -212,6 +224,10 @@ module gather_engine_tb;
     end
   end
 
+  always @(mrst_n or frst_n or rrst_n) begin
+    status_check.reset_levels(mrst_n, frst_n, rrst_n);
+  end
+
   // PORTS CLOSE AT ASSERTION
 
   always @(negedge mrst_n) begin
@@ -453,8 +469,12 @@ module gather_engine_tb;
     void'(queue_list(list_context, list_indices));
   endtask
 
+  realtime idle_reached_time = 0.0;
+
+  // Every list is out: STATUS then reads idle, and the reads taken while the lists ran are judged.
   task automatic wait_idle(string what);
-    longint start;
+    longint      start;
+    logic [31:0] status;
 
     start = mclk_cycle;
     while (!scoreboard.idle() || !indices.idle()) begin
@@ -463,10 +483,43 @@ module gather_engine_tb;
         finish_bench();
       end
     end
+    idle_reached_time = $realtime;
     repeat (20) @(posedge mclk);
+    read_status(status);
+    status_check.judge_pending();
     $display("[%0t] %s done after %0d mclk cycles", $time, what, mclk_cycle - start);
   endtask
 
+  // Waits for a list's first index beat to be taken and for its beats sent before a hold.
+  task automatic wait_list_progress(int number, int beats_out, string what);
+    for (int cycle = 0; cycle < 20000; cycle++) begin
+      if (scoreboard.history[number].started && scoreboard.history[number].beat_times.size() >= beats_out) begin
+        return;
+      end
+      @(posedge mclk);
+    end
+    bench_error($sformatf("%s: list %0d never started or sent %0d beats", what, number, beats_out));
+    finish_bench();
+  endtask
+
+  // A STATUS read taken while work is held back. The status model judges it once the list is
+  // out, and must then have found the engine busy.
+  task automatic read_held_status(string what, output status_read held);
+    logic [31:0] status;
+
+    read_status(status);
+    held = status_check.latest;
+    if (status[2:0] != 0 || status[STATUS_FLUSHING]) begin
+      bench_error($sformatf("%s: STATUS reads %h, expected no context queued and no flush", what, status));
+    end
+  endtask
+
+  function automatic void expect_judged_busy(status_read held, string what);
+    if (held.verdict != 2) begin
+      bench_error($sformatf("%s: the STATUS read taken at %0t was not held to busy", what, held.take_time));
+    end
+  endfunction
+
   // INDEX PATTERNS
 
   function automatic list_context_t make_context(logic [39:0] base, bit wide, bit ordered = 1'b0);
@@ -613,14 +666,26 @@ module gather_engine_tb;
     logic [31:0] value;
     int          epoch;
     int          counter;
+    bit          status_turn;
 
     counter = 0;
+    status_turn = 1'b0;
     forever begin
       if (!counter_watch) begin
         @(posedge rclk);
         continue;
       end
       counter_reading = 1'b1;
+
+      // Every other read is STATUS, which the status model judges.
+      status_turn = !status_turn;
+      if (status_turn) begin
+        read_status(value);
+        counter_reading = 1'b0;
+        repeat (2) @(posedge rclk);
+        continue;
+      end
+
       epoch = core_epoch;
       register_read(counter_address[counter], value);
       if (epoch == core_epoch && mrst_n) begin
@@ -802,6 +867,7 @@ module gather_engine_tb;
   // RESETS
 
   int      aborts_at_reset = 0;
+  int      empty_closes_at_reset = 0;
   bit      reset_register_overlap = 1'b0;   // a register access was in flight at the latest reset
   int      first_new_list = 0;
   longint  data_beats_allowed = 0;
@@ -828,12 +894,14 @@ module gather_engine_tb;
   end
 
   function automatic void core_reset_begin();
+    status_check.judge_pending();
     reset_epoch++;
     core_epoch++;
     feeder_enabled = 1'b0;
     indices.pause = 1'b1;
     abort_watch = 1'b0;
     aborts_at_reset = scoreboard.lists_aborted;
+    empty_closes_at_reset = scoreboard.empty_closes;
     scoreboard.core_reset();
     controller.clear_demand();
     fork
@@ -864,6 +932,7 @@ module gather_engine_tb;
   endfunction
 
   function automatic void fabric_reset_begin();
+    status_check.judge_pending();
     flush_deadline = 0.0;
     reset_epoch++;
     feeder_enabled = 1'b0;
@@ -956,7 +1025,8 @@ module gather_engine_tb;
       return;
     end
     start = indices.list_start_time[first_new_list];
-    if (scoreboard.lists_aborted > aborts_at_reset && start < scoreboard.last_abort_time) begin
+    if (scoreboard.lists_aborted + scoreboard.empty_closes > aborts_at_reset + empty_closes_at_reset &&
+        start < scoreboard.last_abort_time) begin
       bench_error($sformatf("%s: list %0d taken at %0t before the last abort end beat at %0t", what,
                             first_new_list, start, scoreboard.last_abort_time));
     end
@@ -966,13 +1036,17 @@ module gather_engine_tb;
     end
   endtask
 
+  // An empty list closed after the reset may have been closed by an abort beat, so it allows
+  // either value.
   task automatic check_aborted_flag(string what);
     logic [31:0] status;
     bit          expected;
+    bit          either;
 
     expected = scoreboard.lists_aborted > aborts_at_reset;
+    either = !expected && scoreboard.empty_closes > empty_closes_at_reset;
     read_status(status);
-    if (status[STATUS_ABORTED] !== expected) begin
+    if (status[STATUS_ABORTED] !== expected && !either) begin
       bench_error($sformatf("%s: STATUS.aborted is %b after %0d abort end beats", what,
                             status[STATUS_ABORTED], scoreboard.lists_aborted - aborts_at_reset));
     end
@@ -1023,11 +1097,12 @@ module gather_engine_tb;
     logic [31:0]   list_indices[$];
     logic [31:0]   status;
     list_context_t list_context;
+    status_read    held;
 
     expect_register(REG_ID, ENGINE_ID, "smoke ID");
     read_status(status);
-    if (status[5:0] !== 6'd0) begin
-      bench_error($sformatf("smoke: STATUS after reset is %h", status));
+    if (status !== 32'h0000_0040) begin
+      bench_error($sformatf("smoke: STATUS after reset is %h, expected idle alone", status));
     end
     expect_register(8'h04, 32'h0, "smoke unmapped");
     expect_register(REG_CTX_PUSH, 32'h0, "smoke CTX_PUSH reads 0");
@@ -1044,6 +1119,26 @@ module gather_engine_tb;
     end
     wait_idle("smoke lengths");
 
+    // A list held before its last index beat, with nine elements written and the beats before
+    // them sent, so that the output position stands inside the next beat and only the open list
+    // keeps the engine busy
+    for (int wide = 0; wide < 2; wide++) begin
+      int number;
+
+      indices.hold_last = 1'b1;
+      random_indices(11, 3, list_indices);
+      list_style = 2;
+      beat_plan = '{2, 2, 2, 2, 1, 2};
+      number = queue_list(make_context({$urandom(), $urandom()}, wide), list_indices);
+      list_style = 0;
+      wait_list_progress(number, wide ? 4 : 2, "smoke open list");
+      repeat (30) @(posedge mclk);
+      read_held_status("smoke open list", held);
+      indices.hold_last = 1'b0;
+      wait_idle("smoke open list");
+      expect_judged_busy(held, $sformatf("smoke open list of %0d-byte elements", wide ? 8 : 4));
+    end
+
     list_style = 1;
     counter_watch = 1'b1;
     random_lists(24, 12);
@@ -1089,9 +1184,111 @@ module gather_engine_tb;
         wait_idle("smoke held end");
       end
     end
+
+    idle_bounds_sweep();
     check_counters("smoke");
   endtask
 
+  // IDLE BOUNDS
+
+  // A one-index list whose beat is released fclk_delay fclk cycles after an rclk edge, and a
+  // STATUS read requested rclk_delay rclk cycles after the same edge. rclk is 10 mclk and 12 fclk
+  // cycles long, so the offset between the transfer and the access edge steps by one fclk cycle.
+  task automatic timed_list_and_read(int fclk_delay, int rclk_delay, bit queue_context, output int number,
+                                     output status_read read);
+    logic [31:0] list_indices[$];
+    logic [31:0] status;
+
+    indices.pause = 1'b1;
+    random_indices(1, 3, list_indices);
+    number = queue_list(make_context({$urandom(), $urandom()}, 1'b0), list_indices);
+    if (queue_context) begin
+      feeder_enabled = 1'b1;
+      while (next_context_list <= number || pushing) begin
+        @(posedge rclk);
+      end
+      feeder_enabled = 1'b0;
+    end
+    @(posedge rclk);
+    fork
+      begin
+        repeat (fclk_delay) @(negedge fclk);
+        indices.pause = 1'b0;
+      end
+      begin
+        repeat (rclk_delay) @(posedge rclk);
+        read_status(status);
+      end
+    join
+    read = status_check.latest;
+  endtask
+
+  // Sweeps the transfer of an index beat, and then the last output beat of its list, across the
+  // access edge of a STATUS read, so that the status model holds reads on both sides of each
+  // bound (Gather engine interface, section STATUS.idle).
+  task automatic idle_bounds_sweep();
+    status_read read;
+    int         number;
+    realtime    latency;
+    int         shown;
+    int         hidden;
+    int         saved_min;
+    int         saved_max;
+
+    saved_min = controller.latency_min;
+    saved_max = controller.latency_max;
+    controller.latency_min = 10;
+    controller.latency_max = 10;
+    feeder_enabled = 1'b0;
+    while (pushing || registers.busy) begin
+      @(posedge rclk);
+    end
+
+    // Index beat stored with no context queued, from after the access edge to 8 ns before it
+    shown = 0;
+    hidden = 0;
+    for (int fclk_delay = 17; fclk_delay <= 32; fclk_delay++) begin
+      timed_list_and_read(fclk_delay, 0, 1'b0, number, read);
+      feeder_enabled = 1'b1;
+      wait_idle("idle bounds, stored beat");
+      feeder_enabled = 1'b0;
+      shown += read.verdict == 2;
+      hidden += read.verdict == 1;
+    end
+    if (shown < 3 || hidden < 3) begin
+      bench_error($sformatf("idle bounds: the stored-beat sweep held %0d reads to busy and %0d to idle, expected 3 or more of each",
+                            shown, hidden));
+    end
+
+    // Output beat at a fixed return latency, first timed alone and then swept from 2 ns after the
+    // access edge to 8 ns before it
+    timed_list_and_read(0, 20, 1'b1, number, read);
+    wait_idle("idle bounds, latency");
+    latency = scoreboard.history[number].beat_times[0] - scoreboard.history[number].first_taken_time;
+    shown = 0;
+    hidden = 0;
+    for (int step = 0; step < 14; step++) begin
+      int rclk_delay;
+      int fclk_delay;
+
+      rclk_delay = int'(latency / (10.0 * period_ns)) + 1;
+      fclk_delay = int'((10.0 * period_ns * (rclk_delay + 2) + 5.7 * period_ns + 2.0 * period_ns - latency -
+                         1.25 * period_ns) / (0.8333 * period_ns)) - step;
+      timed_list_and_read(fclk_delay, rclk_delay, 1'b1, number, read);
+      wait_idle("idle bounds, last beat");
+      shown += read.verdict == 2;
+      hidden += read.verdict == 1;
+    end
+    if (shown < 2 || hidden < 3) begin
+      bench_error($sformatf("idle bounds: the last-beat sweep held %0d reads to busy and %0d to idle, expected 2 and 3 or more",
+                            shown, hidden));
+    end
+
+    controller.latency_min = saved_min;
+    controller.latency_max = saved_max;
+    feeder_enabled = 1'b1;
+  endtask
+
   // TEST: COALESCE
 
   task automatic test_coalesce();
@@ -1703,6 +1900,23 @@ module gather_engine_tb;
     end
     wait_idle("window full");
 
+    // Output held while a list of 64 elements is written, so that only the beats waiting in the
+    // reorder buffer keep the engine busy
+    begin
+      status_read held;
+      int         number;
+
+      outputs.hold(3000);
+      random_indices(64, 3, list_indices);
+      number = queue_list(make_context({$urandom(), $urandom()}, 1'b0), list_indices);
+      wait_list_progress(number, 0, "window held output");
+      repeat (1000) @(posedge mclk);
+      read_held_status("window held output", held);
+      outputs.hold(0);
+      wait_idle("window held output");
+      expect_judged_busy(held, "window held output");
+    end
+
     outputs.ready_percent = 35;
     indices.gap_percent = 30;
     list_style = 1;
@@ -1746,6 +1960,7 @@ module gather_engine_tb;
     logic [31:0]   status;
     logic [33:0]   line;
     list_context_t full_contexts[4];
+    status_read    held;
 
     // Overlapping lists of both sizes over one region with unaligned bases, lines outstanding
     controller.latency_min = 150;
@@ -1833,6 +2048,26 @@ module gather_engine_tb;
       bench_error($sformatf("contexts: line requested %0d times, expected twice", controller.line_requests[line]));
     end
     line_version.delete(line);
+
+    // Index beats stored while no context is queued: dispatch holds them at the list start
+    feeder_enabled = 1'b0;
+    while (pushing) begin
+      @(posedge rclk);
+    end
+    for (int length = 1; length <= 20; length += 19) begin
+      int number;
+
+      random_indices(length, 3, list_indices);
+      number = queue_list(make_context({$urandom(), $urandom()}, 1'b0), list_indices);
+      wait_list_progress(number, 0, "contexts stored beats");
+      repeat (30) @(posedge mclk);
+      read_held_status("contexts stored beats", held);
+      feeder_enabled = 1'b1;
+      wait_idle("contexts stored beats");
+      expect_judged_busy(held, $sformatf("contexts: %0d indices stored without a context", length));
+      feeder_enabled = 1'b0;
+    end
+    feeder_enabled = 1'b1;
     check_counters("contexts");
   endtask
 
@@ -2351,7 +2586,7 @@ module gather_engine_tb;
       send(make_context({8'h5C, $urandom()}, $urandom_range(1)), list_indices);
     end
     wait_idle("workload random");
-    phase_end = $realtime - 20.0 * period_ns;
+    phase_end = idle_reached_time;
     sustained = (scoreboard.elements_checked - elements_before) * 1000.0 * period_ns / (phase_end - phase_start);
     check_counters("workload");
 
diff --git a/tb/gather_model.sv b/tb/gather_model.sv
index 26f77a7..9dfa4bc 100644
--- a/tb/gather_model.sv
+++ b/tb/gather_model.sv
@@ -14,15 +14,42 @@ package gather_model_pkg;
     int             taken = 0;
     bit             started = 1'b0;     // first index beat accepted at the port
     bit             abortable = 1'b0;   // a core reset may close it early
+    bit             lost = 1'b0;        // dropped with the fabric side
+    realtime        first_taken_time = -1.0;
+    realtime        beat_times[$];      // fab_out transfer of each beat
+    bit             closed_unheld = 1'b0;   // no beat held back on fab_out since frst_n
+
+    // Lists that a reset cut short or dropped say nothing about STATUS.idle.
+    function automatic bit counted();
+      return started && !abortable && !lost;
+    endfunction
+
+    function automatic bit closed();
+      return beat_times.size() >= beats.size();
+    endfunction
+
+    function automatic int beats_sent_by(realtime limit);
+      int sent = 0;
+
+      foreach (beat_times[i]) begin
+        if (beat_times[i] <= limit) begin
+          sent++;
+        end
+      end
+      return sent;
+    endfunction
   endclass
 
   // REFERENCE MODEL AND SCOREBOARD
 
   class gather_model;
     expected_list open_lists[$];
+    expected_list history[$];           // every list added, in list order
+    realtime      last_held_back = -1.0;    // fclk edge at which fab_out_ready last held a beat back
     int           lists_added = 0;
     int           lists_closed = 0;
     int           lists_aborted = 0;
+    int           empty_closes = 0;          // empty lists closed after a core reset, maybe by an abort beat
     int           closed_through = -1;
     realtime      last_abort_time = 0.0;
     longint       abortable_data_beats = 0;  // data beats taken for lists that a core reset may cut
@@ -77,6 +104,7 @@ package gather_model_pkg;
       list.number = lists_added;
       lists_added++;
       open_lists.push_back(list);
+      history.push_back(list);
       return list;
     endfunction
 
@@ -103,6 +131,7 @@ package gather_model_pkg;
     function automatic void fabric_reset();
       while (open_lists.size() > 0) begin
         closed_through = open_lists[0].number;
+        open_lists[0].lost = 1'b1;
         void'(open_lists.pop_front());
       end
     endfunction
@@ -111,6 +140,7 @@ package gather_model_pkg;
       foreach (open_lists[i]) begin
         if (open_lists[i].number == number) begin
           open_lists[i].started = 1'b1;
+          open_lists[i].first_taken_time = $realtime;
         end
       end
     endfunction
@@ -134,9 +164,17 @@ package gather_model_pkg;
       list = open_lists[0];
       expected = list.beats[list.taken];
 
+      list.beat_times.push_back($realtime);
+      list.closed_unheld = last_held_back < 0.0;
       if (words_match(seen, expected)) begin
         list.taken++;
-        if (list.abortable) begin
+
+        // An empty list ends with the beat that an abort would send, so after a core reset the
+        // two cannot be told apart, and the beat carries no data.
+        if (list.abortable && seen.keep == 4'b0000) begin
+          empty_closes++;
+          last_abort_time = $realtime;
+        end else if (list.abortable) begin
           abortable_data_beats++;
         end
         elements_checked += list.list_context.wide ? $countones(seen.keep) / 2 : $countones(seen.keep);
@@ -165,4 +203,226 @@ package gather_model_pkg;
 
   gather_model scoreboard = new();
 
+  // STATUS READS
+
+  class status_read;
+    logic [31:0] value;
+    realtime     take_time;         // r0
+    realtime     first_edge;        // sixth mclk edge after r0, the earliest access edge R
+    realtime     last_edge;         // seventh, the latest
+    realtime     request_time;
+    realtime     ack_time;
+    realtime     last_release;      // latest release of mrst_n or frst_n before the request
+    bit          timed;             // no reset of any kind near the handshake
+    int          verdict = 0;       // 0 either value allowed, 1 idle required, 2 busy required
+    string       reason = "";
+  endclass
+
+  // Predicts STATUS.idle from the lists seen at the fabric ports, within the bounds of the read's
+  // access edge, and checks what the other STATUS fields of the same cycle imply for it. Reads are
+  // judged once the beats that they depend on have been sent, at the latest at the next reset.
+  class status_model;
+    real         scale = 1.0;
+    realtime     mclk_first_rise = 0.5;
+    realtime     mclk_period = 1.0;
+    status_read  pending[$];
+    status_read  latest;
+    bit          core_reset_n = 1'b1;
+    bit          fabric_reset_n = 1'b1;
+    bit          port_reset_n = 1'b1;
+    realtime     last_reset_edge = -1.0e9;
+    realtime     reset_fall_time = -1.0;     // mrst_n or frst_n fell with both high before
+    realtime     last_release = -1.0;        // mrst_n and frst_n both high again
+    realtime     core_release = -1.0e9;
+    bit          first_clear_due = 1'b0;
+    bit          push_open = 1'b0;
+    realtime     last_push_end = -1.0;
+    longint      reads = 0;
+    longint      judged_idle = 0;
+    longint      judged_busy = 0;
+    longint      judged_first = 0;
+    longint      judged_clear = 0;
+    longint      flushing_reads = 0;
+
+    function automatic void reset_levels(bit core_n, bit fabric_n, bit port_n);
+      if ((!core_n || !fabric_n) && core_reset_n && fabric_reset_n) begin
+        reset_fall_time = $realtime;
+        first_clear_due = 1'b1;
+      end
+      if (core_n && fabric_n && (!core_reset_n || !fabric_reset_n)) begin
+        last_release = $realtime;
+      end
+      if (core_n && !core_reset_n) begin
+        core_release = $realtime;
+      end
+      core_reset_n = core_n;
+      fabric_reset_n = fabric_n;
+      port_reset_n = port_n;
+      last_reset_edge = $realtime;
+    endfunction
+
+    // Newest list counted for idle whose first beat was taken at or before a time
+    function automatic int newest_started(realtime limit);
+      for (int i = scoreboard.history.size() - 1; i >= 0; i--) begin
+        if (scoreboard.history[i].counted() && scoreboard.history[i].first_taken_time <= limit) begin
+          return i;
+        end
+      end
+      return -1;
+    endfunction
+
+    function automatic void record(logic [31:0] value, realtime take_time, realtime request_time,
+                                   realtime rclk_period);
+      status_read read;
+      bit         idle;
+
+      read = new();
+      read.value = value;
+      read.take_time = take_time;
+      read.first_edge = mclk_first_rise + mclk_period * ($floor((take_time - mclk_first_rise) / mclk_period) + 6.0);
+      read.last_edge = read.first_edge + mclk_period;
+      read.request_time = request_time;
+      read.ack_time = $realtime;
+      read.last_release = last_release;
+      read.timed = core_reset_n && fabric_reset_n && port_reset_n &&
+                   last_reset_edge < request_time - 3.0 * rclk_period;
+      latest = read;
+      reads++;
+      idle = value[STATUS_IDLE];
+
+      // Fields of one cycle
+      if (value[31:7] !== '0) begin
+        bench_error($sformatf("STATUS reads %h, unused bits 31:7 are not 0", value));
+      end
+      flushing_reads += value[STATUS_FLUSHING];
+      if (idle && value[STATUS_FLUSHING]) begin
+        bench_error($sformatf("STATUS reads %h, idle together with flushing", value));
+      end
+      if (idle && value[2:0] != 0) begin
+        bench_error($sformatf("STATUS reads %h, idle with %0d contexts queued", value, value[2:0]));
+      end
+
+      // Table clear after mrst_n
+      if (core_reset_n && fabric_reset_n && request_time >= core_release &&
+          read.last_edge <= core_release + TABLE_CLEAR_NS * scale) begin
+        judged_clear++;
+        if (!value[STATUS_FLUSHING] || idle) begin
+          bench_error($sformatf("STATUS read taken %0.2f ns after mrst_n rose reads %h, expected flushing and not idle in the table clear",
+                                take_time - core_release, value));
+        end
+      end
+
+      // First read after a reset that shows the flush done
+      if (first_clear_due && core_reset_n && fabric_reset_n && request_time >= last_release &&
+          !value[STATUS_FLUSHING]) begin
+        int newest;
+
+        first_clear_due = 1'b0;
+        newest = newest_started(read.ack_time);
+        if (!push_open && last_push_end < reset_fall_time &&
+            (newest < 0 || scoreboard.history[newest].first_taken_time < reset_fall_time)) begin
+          judged_first++;
+          read.verdict = 1;
+          if (!idle) begin
+            bench_error($sformatf("first STATUS read with flushing clear after the reset reads %h, expected idle with no context or index beat since",
+                                  value));
+          end
+        end
+      end
+
+      if (read.timed) begin
+        pending.push_back(read);
+      end
+    endfunction
+
+    // The bounds are strict, so a transfer that lies exactly at one is judged on neither side.
+    function automatic void judge(status_read read);
+      realtime edge_min;
+      realtime edge_max;
+      int      newest;
+      bit      idle;
+      int      verdict = 0;
+      string   reason;
+
+      edge_min = read.first_edge;
+      edge_max = read.last_edge;
+      idle = read.value[STATUS_IDLE];
+
+      // Busy: an index beat that every possible R sees, with its list not yet out of the drain.
+      // Lists leave in order, so the newest such list decides.
+      newest = newest_started(edge_min - INDEX_SHOWN_NS * scale - 0.001);
+      if (newest >= 0) begin
+        expected_list list;
+        int           owed;
+
+        list = scoreboard.history[newest];
+        owed = 0;
+        for (int i = newest; i >= 0 && owed <= DRAIN_AHEAD_BEATS; i--) begin
+          expected_list earlier;
+          int           sent;
+
+          earlier = scoreboard.history[i];
+          if (!earlier.counted()) begin
+            continue;
+          end
+          sent = earlier.beats_sent_by(edge_max);
+          if (sent >= earlier.beats.size()) begin
+            break;
+          end
+          owed += earlier.beats.size() - sent;
+        end
+        if (owed > DRAIN_AHEAD_BEATS) begin
+          verdict = 2;
+          reason = $sformatf("list %0d started at %0t and %0d beats not yet sent", list.number,
+                             list.first_taken_time, owed);
+        end else if (list.closed() && list.closed_unheld &&
+                     edge_max < list.beat_times[$] + LAST_BEAT_HIDDEN_NS * scale) begin
+          verdict = 2;
+          reason = $sformatf("list %0d started at %0t, its last beat sent at %0t with no beat ever held back",
+                             list.number, list.first_taken_time, list.beat_times[$]);
+        end
+      end
+
+      // Idle: every list that a read may see has sent its last beat long enough before, nothing is
+      // queued and no reset came after it.
+      newest = newest_started(edge_max - INDEX_HIDDEN_NS * scale);
+      if (verdict == 0 && newest >= 0 && !read.value[STATUS_FLUSHING] && read.value[2:0] == 0) begin
+        expected_list list;
+
+        list = scoreboard.history[newest];
+        if (list.closed() && list.beat_times[$] + LAST_BEAT_SHOWN_NS * scale < edge_min &&
+            list.beat_times[$] > read.last_release) begin
+          verdict = 1;
+          reason = $sformatf("the last beat of list %0d was sent at %0t", list.number, list.beat_times[$]);
+        end
+      end
+
+      if (verdict == 2) begin
+        judged_busy++;
+        if (idle) begin
+          bench_error($sformatf("STATUS read taken at %0t reads %h, idle although %s", read.take_time,
+                                read.value, reason));
+        end
+      end else if (verdict == 1) begin
+        judged_idle++;
+        if (!idle) begin
+          bench_error($sformatf("STATUS read taken at %0t reads %h, not idle although %s", read.take_time,
+                                read.value, reason));
+        end
+      end
+      if (verdict != 0) begin
+        read.verdict = verdict;
+        read.reason = reason;
+      end
+    endfunction
+
+    function automatic void judge_pending();
+      while (pending.size() > 0) begin
+        judge(pending.pop_front());
+      end
+    endfunction
+  endclass
+
+  status_model status_check = new();
+
 endpackage
diff --git a/tb/index_driver.sv b/tb/index_driver.sv
index 47254c8..4543df0 100644
--- a/tb/index_driver.sv
+++ b/tb/index_driver.sv
@@ -17,6 +17,7 @@ module index_driver
 
   int gap_percent = 0;
   bit pause       = 0;      // offer no new list while set
+  bit hold_last   = 0;      // offer no beat that ends a list while set
   bit record      = 0;      // log accepted lanes for throughput
 
   // STATE
@@ -92,7 +93,8 @@ module index_driver
       fab_idx_valid <= 1'b0;
       in_list = 1'b0;
     end else if (!fab_idx_valid || taken) begin
-      if (queued.size() > 0 && !(pause && queued[0].first) && $urandom_range(99) >= gap_percent) begin
+      if (queued.size() > 0 && !(pause && queued[0].first) && !(hold_last && queued[0].beat.last) &&
+          $urandom_range(99) >= gap_percent) begin
         offered = queued.pop_front();
         fab_idx_valid <= 1'b1;
         fab_idx_data <= offered.beat.data;
diff --git a/tb/output_monitor.sv b/tb/output_monitor.sv
index 6554472..e8efd39 100644
--- a/tb/output_monitor.sv
+++ b/tb/output_monitor.sv
@@ -46,6 +46,11 @@ module output_monitor
     output_beat_t beat;
 
     cycle++;
+    if (!frst_n) begin
+      scoreboard.last_held_back = -1.0;
+    end else if (fab_out_valid && !fab_out_ready) begin
+      scoreboard.last_held_back = $realtime;
+    end
     beat.data = fab_out_data;
     beat.keep = fab_out_keep;
     beat.last = fab_out_last;
diff --git a/tb/register_driver.sv b/tb/register_driver.sv
index 58acf59..d333241 100644
--- a/tb/register_driver.sv
+++ b/tb/register_driver.sv
@@ -2,6 +2,7 @@
 
 module register_driver
   import gather_bench_pkg::*;
+  import gather_model_pkg::*;
 (
   input  logic        rclk,
   input  logic        rrst_n,
@@ -23,6 +24,9 @@ module register_driver
   int          next_ticket = 0;
   int          serving = 0;
   realtime     request_time = 0.0;      // reg_req rise of the latest access
+  realtime     take_time = 0.0;         // rclk edge at which the port takes it (r0)
+  realtime     ack_rise_time = -1.0e9;
+  realtime     rclk_period = 10.0;
   bit          previous_req = 1'b0;
   bit          previous_ack = 1'b0;
   bit          holding_rdata = 1'b0;
@@ -49,18 +53,34 @@ module register_driver
       @(posedge rclk);
     end
 
+    // The request is driven 10 ps after an edge. Driven at the edge itself, Verilator lets the
+    // port take it at that edge and other simulators at the next one.
     @(posedge rclk);
+    #0.01;
     while (!rrst_n) begin
       @(posedge rclk);
+      #0.01;
     end
     reg_req <= 1'b1;
     reg_write <= write;
     reg_addr <= address;
     reg_wdata <= wdata;
     request_time = $realtime;
+    if (write && address == REG_CTX_PUSH) begin
+      status_check.push_open = 1'b1;
+    end
 
+    // The port takes the request at the next edge, but never before the third edge after the
+    // previous acknowledge rose (Gather engine interface, section Register port).
+    take_time = 0.0;
     forever begin
       @(posedge rclk);
+      if (take_time == 0.0) begin
+        take_time = $realtime;
+        if (take_time < ack_rise_time + 3.0 * rclk_period) begin
+          take_time = ack_rise_time + 3.0 * rclk_period;
+        end
+      end
       if (!rrst_n || reg_ack) begin
         break;
       end
@@ -72,9 +92,16 @@ module register_driver
       if (write && rdata !== '0) begin
         bench_error($sformatf("register write %h returned reg_rdata %h, expected 0", address, rdata));
       end
+      if (!write && address == REG_STATUS) begin
+        status_check.record(rdata, take_time, request_time, rclk_period);
+      end
     end else begin
       aborted++;
     end
+    if (write && address == REG_CTX_PUSH) begin
+      status_check.push_open = 1'b0;
+      status_check.last_push_end = $realtime;
+    end
     reg_req <= 1'b0;
 
     while (rrst_n && reg_ack) begin
@@ -154,6 +181,10 @@ module register_driver
     previous_ack = rrst_n && reg_ack;
   end
 
+  always @(posedge reg_ack) begin
+    ack_rise_time = $realtime;
+  end
+
   // The port is judged by its value at the edge. When rrst_n falls in the time step of an edge,
   // the reset gate lowers reg_ack later in that step, so that edge is judged 10 ps after it.
   realtime reset_fall_time = -1.0;
