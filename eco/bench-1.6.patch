diff -ru a/tb/gather_engine_tb.sv b/tb/gather_engine_tb.sv
--- a/tb/gather_engine_tb.sv
+++ b/tb/gather_engine_tb.sv
@@ -2284,7 +2284,176 @@
     check_counters(what);
   endtask
 
+  // SECOND CORE RESET WHILE A LIST IS DROPPED
+
+  // A list is cut short by mrst_n with its last beat held back, so the index port drops the rest
+  // of it after its abort end beat. A second mrst_n comes while it is still dropped, and its last
+  // beat is offered at the first to sixth fclk edge after that assertion, which covers the cycle
+  // in which the fabric side first sees the reset, or later in the table clear or after it. The
+  // list was closed once, so the second reset owes nothing and sends no closing beat, and from the
+  // list's end fab_idx_ready stays low until the table clear is done (Gather engine interface,
+  // section mrst_n alone). The next list must then come back whole.
+  localparam int SECOND_RESET_EDGES = 6;
+
+  longint  closing_beats = 0;
+  int      last_beat_edge = 0;        // fclk edge after the second assertion, 0 for after release
+  realtime last_beat_offer = 0.0;
+  bit      closed_watch = 1'b0;
+  int      closed_ended = 0;          // lists ended at the index port before the second reset
+  realtime closed_from = 0.0;
+  realtime closed_until = 0.0;
+  realtime closed_fall = 0.0;
+  string   closed_what = "";
+  int      aborted_in_clear = 0;
+
+  // The fabric side may run on for 3 fclk cycles before it sees the reset, so the port is judged
+  // only from then on, and only once the dropped list has ended.
+  always @(posedge fclk) begin
+    if (frst_n && fab_out_valid && fab_out_ready && fab_out_last) begin
+      closing_beats++;
+    end
+    if (closed_watch && fab_idx_ready && indices.lists_ended > closed_ended && $realtime > indices.last_accept_time &&
+        $realtime > closed_from && $realtime < closed_until) begin
+      bench_error($sformatf("%s: fab_idx_ready high %0.2f ns after the second mrst_n fell, with the dropped list ended and the table clear not done",
+                            closed_what, $realtime - closed_fall));
+      closed_watch = 1'b0;
+    end
+  end
+
+  task automatic offer_last_beat();
+    if (last_beat_edge > 1) begin
+      repeat (last_beat_edge - 1) @(posedge fclk);
+      #0.05;
+    end
+    last_beat_offer = $realtime;
+    indices.hold_last = 1'b0;
+  endtask
+
+  task automatic second_reset_point(int point);
+    logic [31:0] list_indices[$];
+    int          dropped;
+    int          fresh;
+    int          aborted_before;
+    int          ended_before;
+    longint      closing_before;
+    realtime     second_fall;
+    logic [31:0] status;
+    string       what;
+
+    last_beat_edge = (point < SECOND_RESET_EDGES) ? point + 1 : 0;
+    what = (last_beat_edge > 0) ? $sformatf("mreset second reset, last beat at fclk edge %0d", last_beat_edge)
+                                : $sformatf("mreset second reset, last beat %0s the table clear",
+                                            point == SECOND_RESET_EDGES ? "in" : "after");
+
+    // List cut short with its last beat held back
+    indices.hold_last = 1'b1;
+    random_indices(12, 0, list_indices);
+    dropped = queue_list(random_context(), list_indices);
+    wait_list_progress(dropped, 0, what);
+    for (int cycle = 0; cycle < 20000 && (indices.queued.size() > 1 || fab_idx_valid); cycle++) begin
+      @(posedge fclk);
+    end
+    repeat (20 + 5 * point) @(posedge mclk);
+
+    // First reset and its abort end beat
+    aborted_before = scoreboard.lists_aborted;
+    closing_before = closing_beats;
+    pulse_resets(1'b1, 1'b0, 1'b0, 20.0 * mclk_period_ns, 0.0, 0.0);
+    for (int cycle = 0; cycle < 5000 && scoreboard.closed_through < dropped; cycle++) begin
+      @(posedge fclk);
+    end
+    if (scoreboard.closed_through < dropped) begin
+      bench_error($sformatf("%s: list %0d, cut short by the first mrst_n, got no abort end beat while its last beat was held back",
+                            what, dropped));
+      finish_bench();
+    end
+    if (point == SECOND_RESET_EDGES + 1) begin
+      wait_not_flushing(what);
+    end else begin
+      repeat (40) @(posedge mclk);
+    end
+    if (closing_beats - closing_before != 1 || scoreboard.lists_aborted - aborted_before != 1) begin
+      bench_error($sformatf("%s: %0d closing beats, %0d of them abort end beats, after the first mrst_n, expected one abort end beat for list %0d",
+                            what, closing_beats - closing_before, scoreboard.lists_aborted - aborted_before, dropped));
+    end
+
+    // Second reset, 0.3 fclk cycles after an edge
+    @(posedge fclk);
+    #(0.3 * fclk_period_ns);
+    aborted_before = scoreboard.lists_aborted;
+    closing_before = closing_beats;
+    ended_before = indices.lists_ended;
+    second_fall = $realtime;
+    closed_what = what;
+    closed_ended = ended_before;
+    closed_from = second_fall + 3.0 * fclk_period_ns;
+    closed_fall = second_fall;
+    closed_until = second_fall + 20.0 * mclk_period_ns + table_clear_ns();
+    closed_watch = 1'b1;
+    if (last_beat_edge > 0) begin
+      fork
+        offer_last_beat();
+      join_none
+    end
+    pulse_resets(1'b1, 1'b0, 1'b0, 20.0 * mclk_period_ns, 0.0, 0.0);
+    if (last_beat_edge == 0) begin
+      repeat (point == SECOND_RESET_EDGES ? 30 : 200) @(posedge mclk);
+      offer_last_beat();
+    end
+    for (int cycle = 0; cycle < 100 && indices.lists_ended == ended_before; cycle++) begin
+      @(posedge fclk);
+    end
+    if (indices.lists_ended == ended_before) begin
+      bench_error($sformatf("%s: the last beat of the dropped list %0d was never taken", what, dropped));
+      finish_bench();
+    end
+    if (indices.last_accept_time - last_beat_offer > 4.0 * fclk_period_ns) begin
+      bench_error($sformatf("%s: the last beat of the dropped list %0d was taken %0.2f ns after it was offered", what,
+                            dropped, indices.last_accept_time - last_beat_offer));
+    end
+    $display("[%0t] %s: list %0d ended %0.2f ns after the second mrst_n fell", $time, what, dropped,
+             indices.last_accept_time - second_fall);
+
+    // Next list
+    random_indices(16, 0, list_indices);
+    fresh = queue_list(random_context(), list_indices);
+    recover(1'b1, 1'b0, what);
+    if (closing_beats != closing_before) begin
+      bench_error($sformatf("%s: %0d closing beats after the second mrst_n, which owed nothing because list %0d was already closed",
+                            what, closing_beats - closing_before, dropped));
+    end
+
+    // The fabric side holds the first reset's abort report until the core reopens, so a second
+    // reset inside the first one's table clear reads it as its own. STATUS.aborted is judged only
+    // after a first reset whose table clear has ended, and counted in the others.
+    if (point == SECOND_RESET_EDGES + 1) begin
+      check_aborted_flag(what);
+    end else begin
+      read_status(status);
+      aborted_in_clear += status[STATUS_ABORTED];
+    end
+    wait_idle(what);
+    closed_watch = 1'b0;
+    check_reopen(what);
+    if (closing_beats - closing_before != 1 || scoreboard.lists_aborted != aborted_before ||
+        !scoreboard.history[fresh].closed()) begin
+      bench_error($sformatf("%s: %0d closing beats, %0d of them abort end beats, after the second mrst_n, expected only the last beat of list %0d whole",
+                            what, closing_beats - closing_before, scoreboard.lists_aborted - aborted_before, fresh));
+    end
+    check_counters(what);
+  endtask
+
+  task automatic second_reset_round();
+    aborted_in_clear = 0;
+    for (int point = 0; point < SECOND_RESET_EDGES + 2; point++) begin
+      second_reset_point(point);
+    end
+    $display("mreset second reset: STATUS.aborted read 1 after %0d of %0d second resets in the first one's table clear",
+             aborted_in_clear, SECOND_RESET_EDGES + 1);
+  endtask
+
   task automatic test_mreset();
+    second_reset_round();
     for (int round = 0; round < 3; round++) begin
       core_reset_round(round);
     end
