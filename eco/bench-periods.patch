diff --git a/tb/gather_bench_pkg.sv b/tb/gather_bench_pkg.sv
index b268a03..11ff18c 100644
--- a/tb/gather_bench_pkg.sv
+++ b/tb/gather_bench_pkg.sv
@@ -43,17 +43,71 @@ package gather_bench_pkg;
   localparam int STATUS_OVERFLOW = 5;
   localparam int STATUS_IDLE     = 6;
 
+  // CLOCK PERIODS
+
+  // Set by the testbench from its settings before the first clock edge
+  real mclk_period_ns = 1.0;
+  real fclk_period_ns = 0.8333;
+  real rclk_period_ns = 10.0;
+
+  function automatic real longer(real first, real second);
+    return first > second ? first : second;
+  endfunction
+
+  function automatic real whole_cycles(real length, real period);
+    return $ceil(length / period - 1.0e-6) * period;
+  endfunction
+
+  function automatic real down_10ps(real length);
+    return $floor(length * 100.0 + 1.0e-6) / 100.0;
+  endfunction
+
+  function automatic real up_10ps(real length);
+    return $ceil(length * 100.0 - 1.0e-6) / 100.0;
+  endfunction
+
   // STATUS.IDLE BOUNDS
 
-  // Nanoseconds at the nominal clock periods, scaled with +period_ns (Gather engine interface,
-  // sections Register port and STATUS.idle). The access edge R is the sixth or seventh mclk edge
-  // after r0, the rclk edge that takes the request, and t is the transfer.
-  localparam real INDEX_HIDDEN_NS     = 3.83;    // R earlier than t + 3.83 does not see an index beat
-  localparam real INDEX_SHOWN_NS      = 5.0;     // R later than t + 5.0 does
-  localparam real LAST_BEAT_HIDDEN_NS = 1.33;    // if fab_out_ready has never held a beat back
-  localparam real LAST_BEAT_SHOWN_NS  = 3.0;
-  localparam int  DRAIN_AHEAD_BEATS   = 3;       // read stage and two skid entries
-  localparam real TABLE_CLEAR_NS      = 120.0;   // flushing holds at least this long after mrst_n rises
+  // Gather engine interface, sections Register port and STATUS.idle. The access edge R is the sixth
+  // or seventh mclk edge after r0, the rclk edge that takes the request, and t is the transfer. Each
+  // bound is rounded to 10 ps toward the side that judges fewer reads, as the interface's table is.
+  function automatic real index_hidden_ns();       // R earlier than t + this does not see an index beat
+    return down_10ps(fclk_period_ns + 3.0 * mclk_period_ns);
+  endfunction
+
+  function automatic real index_shown_ns();        // R later than t + this does
+    return up_10ps(longer(5.0 * mclk_period_ns, fclk_period_ns + 4.0 * mclk_period_ns));
+  endfunction
+
+  function automatic real last_beat_hidden_ns();   // if fab_out_ready has never held a beat back
+    return down_10ps(3.0 * mclk_period_ns - 2.0 * fclk_period_ns);
+  endfunction
+
+  function automatic real last_beat_shown_ns();
+    return up_10ps(longer(3.0 * mclk_period_ns, 4.0 * mclk_period_ns - 2.0 * fclk_period_ns));
+  endfunction
+
+  function automatic real table_clear_ns();        // flushing holds at least this long after mrst_n rises
+    return 120.0 * mclk_period_ns;
+  endfunction
+
+  localparam int DRAIN_AHEAD_BEATS = 3;            // read stage and two skid entries
+
+  // MINIMUM RESET LENGTHS
+
+  // Gather engine interface, section Minimum reset lengths: each sum rounded up to whole cycles of
+  // the slowest clock in it
+  function automatic real core_minimum_ns();
+    return whole_cycles(mclk_period_ns + 4.0 * fclk_period_ns, longer(mclk_period_ns, fclk_period_ns));
+  endfunction
+
+  function automatic real fabric_minimum_ns();
+    return whole_cycles(4.0 * mclk_period_ns + 3.0 * fclk_period_ns, longer(mclk_period_ns, fclk_period_ns));
+  endfunction
+
+  function automatic real port_minimum_ns();
+    return whole_cycles(4.0 * mclk_period_ns + 3.0 * rclk_period_ns, longer(mclk_period_ns, rclk_period_ns));
+  endfunction
 
   // ERROR LOG
 
diff --git a/tb/gather_engine_tb.sv b/tb/gather_engine_tb.sv
index 25db68b..4b0ef3e 100644
--- a/tb/gather_engine_tb.sv
+++ b/tb/gather_engine_tb.sv
@@ -14,7 +14,7 @@ module gather_engine_tb;
 
   // CLOCKS
 
-  real  period_ns = 1.0;
+  real  mclk_setting_ns = 1.0;
   real  mclk_half;
   real  fclk_half;
   real  rclk_half;
@@ -22,12 +22,18 @@ module gather_engine_tb;
   logic fclk = 1'b0;
   logic rclk = 1'b0;
 
+  // Sign-off gives the mclk period as +period_ns. The simulator rounds each delay to 1 ps, so
+  // mclk's half period is rounded here and its period taken as simulated: cycle counts, the
+  // 32-cycle windows and the access edges of the status model rest on it, and an error of 0.5 ps
+  // in the half period would move the access edges by 100 ns over 100 us.
   initial begin
-    void'($value$plusargs("period_ns=%f", period_ns));
-    mclk_half = period_ns / 2.0;
-    fclk_half = period_ns * 0.8333 / 2.0;
-    rclk_half = period_ns * 10.0 / 2.0;
-    status_check.scale = period_ns;
+    void'($value$plusargs("period_ns=%f", mclk_setting_ns));
+    void'($value$plusargs("fclk_period_ns=%f", fclk_period_ns));
+    void'($value$plusargs("rclk_period_ns=%f", rclk_period_ns));
+    mclk_half = $floor(mclk_setting_ns * 500.0 + 0.5) / 1000.0;
+    mclk_period_ns = 2.0 * mclk_half;
+    fclk_half = fclk_period_ns / 2.0;
+    rclk_half = rclk_period_ns / 2.0;
     status_check.mclk_first_rise = mclk_half;
     status_check.mclk_period = 2.0 * mclk_half;
     registers.rclk_period = 2.0 * rclk_half;
@@ -197,12 +203,14 @@ module gather_engine_tb;
 
   // WATCHDOGS
 
-  real watchdog_us = 200.0;
-
+  // 200,000 mclk or 20,000 rclk cycles, whichever is longer
   initial begin
+    realtime limit;
+
     #1;
-    #(watchdog_us * 1000.0);
-    bench_error($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
+    limit = longer(200000.0 * mclk_period_ns, 20000.0 * rclk_period_ns);
+    #(limit);
+    bench_error($sformatf("watchdog: test %s still running after %0.1f us", test_name, limit / 1000.0));
     finish_bench();
   end
 
@@ -216,8 +224,8 @@ module gather_engine_tb;
     end else begin
       stuck_cycles++;
       if (stuck_cycles == 12000) begin
-        bench_error($sformatf("no output for 10 us with %0d lists open (first is list %0d, %0d of %0d beats taken)",
-                              scoreboard.open_lists.size(), scoreboard.open_lists[0].number,
+        bench_error($sformatf("no output for %0.1f us with %0d lists open (first is list %0d, %0d of %0d beats taken)",
+                              12000.0 * fclk_period_ns / 1000.0, scoreboard.open_lists.size(), scoreboard.open_lists[0].number,
                               scoreboard.open_lists[0].taken, scoreboard.open_lists[0].beats.size()));
         finish_bench();
       end
@@ -964,7 +972,7 @@ module gather_engine_tb;
         #(core_ns);
         mrst_n = 1'b1;
         core_reset_end(register_overlap || registers.busy);
-        flush_deadline = fabric ? 0.0 : $realtime + 131.0 * period_ns;
+        flush_deadline = fabric ? 0.0 : $realtime + 131.0 * mclk_period_ns;
       end
       if (fabric) begin
         #(fabric_ns);
@@ -1072,13 +1080,14 @@ module gather_engine_tb;
   // START
 
   // The resets fall at 0.1 ns, before the first clock edge, so they act at once and no edge
-  // samples a port before its reset has closed it.
+  // samples a port before its reset has closed it. They are held one rclk cycle longer than the
+  // longest minimum.
   task automatic start_engine();
     #0.1;
     mrst_n = 1'b0;
     frst_n = 1'b0;
     rrst_n = 1'b0;
-    #50;
+    #(longer(port_minimum_ns(), longer(core_minimum_ns(), fabric_minimum_ns())) + rclk_period_ns);
     mrst_n = 1'b1;
     #0.4;
     frst_n = 1'b1;
@@ -1192,8 +1201,10 @@ module gather_engine_tb;
   // IDLE BOUNDS
 
   // A one-index list whose beat is released fclk_delay fclk cycles after an rclk edge, and a
-  // STATUS read requested rclk_delay rclk cycles after the same edge. rclk is 10 mclk and 12 fclk
-  // cycles long, so the offset between the transfer and the access edge steps by one fclk cycle.
+  // STATUS read requested rclk_delay rclk cycles after the same edge. The port takes the beat one
+  // and a half fclk cycles after its release, and the read at r0, two rclk cycles after it is
+  // requested. At the nominal periods rclk is 10 mclk and 12 fclk cycles long, so the offset
+  // between the transfer and the access edge steps by one fclk cycle.
   task automatic timed_list_and_read(int fclk_delay, int rclk_delay, bit queue_context, output int number,
                                      output status_read read);
     logic [31:0] list_indices[$];
@@ -1234,6 +1245,8 @@ module gather_engine_tb;
     int         hidden;
     int         saved_min;
     int         saved_max;
+    realtime    access_offset;
+    int         first_delay;
 
     saved_min = controller.latency_min;
     saved_max = controller.latency_max;
@@ -1244,10 +1257,13 @@ module gather_engine_tb;
       @(posedge rclk);
     end
 
-    // Index beat stored with no context queued, from after the access edge to 8 ns before it
+    // Index beat stored with no context queued, in 16 steps from six fclk cycles before the shown
+    // bound to past the access edge, which is aimed at 5.7 mclk cycles after r0
+    access_offset = 5.7 * mclk_period_ns;
+    first_delay = int'((2.0 * rclk_period_ns + access_offset - index_shown_ns()) / fclk_period_ns - 1.5) - 6;
     shown = 0;
     hidden = 0;
-    for (int fclk_delay = 17; fclk_delay <= 32; fclk_delay++) begin
+    for (int fclk_delay = first_delay; fclk_delay < first_delay + 16; fclk_delay++) begin
       timed_list_and_read(fclk_delay, 0, 1'b0, number, read);
       feeder_enabled = 1'b1;
       wait_idle("idle bounds, stored beat");
@@ -1260,8 +1276,8 @@ module gather_engine_tb;
                             shown, hidden));
     end
 
-    // Output beat at a fixed return latency, first timed alone and then swept from 2 ns after the
-    // access edge to 8 ns before it
+    // Output beat at a fixed return latency, first timed alone and then swept from two mclk cycles
+    // after the access edge to 8 ns before it
     timed_list_and_read(0, 20, 1'b1, number, read);
     wait_idle("idle bounds, latency");
     latency = scoreboard.history[number].beat_times[0] - scoreboard.history[number].first_taken_time;
@@ -1271,9 +1287,9 @@ module gather_engine_tb;
       int rclk_delay;
       int fclk_delay;
 
-      rclk_delay = int'(latency / (10.0 * period_ns)) + 1;
-      fclk_delay = int'((10.0 * period_ns * (rclk_delay + 2) + 5.7 * period_ns + 2.0 * period_ns - latency -
-                         1.25 * period_ns) / (0.8333 * period_ns)) - step;
+      rclk_delay = int'(latency / rclk_period_ns) + 1;
+      fclk_delay = int'((rclk_period_ns * (rclk_delay + 2) + access_offset + 2.0 * mclk_period_ns - latency -
+                         1.5 * fclk_period_ns) / fclk_period_ns) - step;
       timed_list_and_read(fclk_delay, rclk_delay, 1'b1, number, read);
       wait_idle("idle bounds, last beat");
       shown += read.verdict == 2;
@@ -2112,7 +2128,7 @@ module gather_engine_tb;
       repeat (2) @(posedge rclk);
     end
     #0.37;
-    pulse_resets(1'b1, 1'b0, 1'b0, 20.0, 0.0, 0.0);
+    pulse_resets(1'b1, 1'b0, 1'b0, 20.0 * mclk_period_ns, 0.0, 0.0);
     $display("[%0t] %s: mrst_n released, %0d lists may end early", $time, what,
              scoreboard.open_lists.size());
 
@@ -2210,7 +2226,7 @@ module gather_engine_tb;
     end
     repeat (6) @(posedge mclk);
     #0.29;
-    pulse_resets(1'b0, 1'b1, 1'b0, 0.0, 12.0, 0.0);
+    pulse_resets(1'b0, 1'b1, 1'b0, 0.0, 12.0 * mclk_period_ns, 0.0);
 
     // A list offered from the first fclk cycle after release, and taken only at reopen
     random_indices(40, 0, fresh_indices);
@@ -2259,7 +2275,7 @@ module gather_engine_tb;
     @(posedge rclk);
     repeat (delay_cycles) @(posedge rclk);
     #2.3;
-    pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, 40.0);
+    pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, port_minimum_ns());
     register_read(address, new_value);
   endtask
 
@@ -2307,7 +2323,7 @@ module gather_engine_tb;
     end
     queued = status[2:0];
     rrst_n = 1'b0;
-    #40;
+    #(port_minimum_ns());
     rrst_n = 1'b1;
     register_write(REG_CTX_PUSH, 32'h1);
     read_status(status);
@@ -2336,10 +2352,6 @@ module gather_engine_tb;
 
   // TEST: RESETS_MIN
 
-  real core_minimum = 5.0;
-  real fabric_minimum = 7.0;
-  real port_minimum = 40.0;
-
   task automatic wait_transfer(bit index_port, string what);
     for (int cycle = 0; cycle < 20000; cycle++) begin
       if (index_port) begin
@@ -2378,14 +2390,14 @@ module gather_engine_tb;
         random_indices(8, 0, list_indices);
         send(random_context(), list_indices);
         wait_transfer(1'b1, what);
-        #(offset * (kind == 0 ? 1.0 : 0.8333) * period_ns + 0.21);
+        #(offset * (kind == 0 ? mclk_period_ns : fclk_period_ns) + 0.21);
       end
       // mrst_n or frst_n after a line return, while its beats cross to fclk
       2, 8: begin
         random_indices(8, 3, list_indices);
         send(random_context(), list_indices);
         wait_transfer(1'b0, what);
-        #(offset * period_ns + 0.33);
+        #(offset * mclk_period_ns + 0.33);
       end
       // frst_n while a beat waits on fab_out
       5: begin
@@ -2399,7 +2411,7 @@ module gather_engine_tb;
           bench_error($sformatf("%s: no beat offered to start the reset from", what));
           finish_bench();
         end
-        #(offset * 0.8333 * period_ns + 0.21);
+        #(offset * fclk_period_ns + 0.21);
       end
       // resets during a register access, the feeder idle so that only this access is cut
       3, 4, 6: begin
@@ -2419,7 +2431,8 @@ module gather_engine_tb;
           end
         join_none
         @(posedge rclk);
-        #((kind == 3 ? offset * 10.0 : offset * 5.0) * period_ns + (kind == 6 ? $urandom_range(0, 9999) * 0.001 : 0.6));
+        #((kind == 3 ? offset * rclk_period_ns : offset * rclk_period_ns / 2.0) +
+          (kind == 6 ? $urandom_range(0, 9999) * 0.001 : 0.6));
       end
       default: begin
         #($urandom_range(0, 9999) * 0.001);
@@ -2429,8 +2442,9 @@ module gather_engine_tb;
     core = kind inside {0, 2, 4, 6, 7};
     fabric = kind inside {1, 5, 6, 7, 8};
     port = kind inside {3, 6};
-    pulse_resets(core, fabric, port, kind == 6 ? port_minimum : (kind == 7 ? fabric_minimum : core_minimum),
-                 kind == 6 ? port_minimum : fabric_minimum, port_minimum);
+    pulse_resets(core, fabric, port,
+                 kind == 6 ? port_minimum_ns() : (kind == 7 ? fabric_minimum_ns() : core_minimum_ns()),
+                 kind == 6 ? port_minimum_ns() : fabric_minimum_ns(), port_minimum_ns());
     outputs.ready_percent = 100;
 
     if (core || fabric) begin
@@ -2557,7 +2571,7 @@ module gather_engine_tb;
       bench_error("workload: the index port never pushed back, so the peak in was not reached");
     end
     peak_indices = busiest_window(indices.accept_time, indices.accept_lanes, indices.first_refusal,
-                                  $realtime, 32.0 * period_ns);
+                                  $realtime, 32.0 * mclk_period_ns);
     $display("workload: %0d indices taken in %0.1f ns after the index port first pushed back",
              indices.lanes_accepted, indices.accept_time[indices.accept_time.size() - 1] - indices.first_refusal);
 
@@ -2571,7 +2585,7 @@ module gather_engine_tb;
     controller.hold_returns = 1'b0;
     wait_idle("workload peak");
     outputs.record = 1'b0;
-    peak_words = busiest_window(outputs.take_time, outputs.take_words, 0.0, $realtime, 32.0 * period_ns);
+    peak_words = busiest_window(outputs.take_time, outputs.take_words, 0.0, $realtime, 32.0 * mclk_period_ns);
 
     // Sustained: random lists of both sizes, random returns, no back-pressure. Lists are long and
     // keep base[39:32], so a context costs two register accesses and the 100 MHz port keeps ahead.
@@ -2587,13 +2601,13 @@ module gather_engine_tb;
     end
     wait_idle("workload random");
     phase_end = idle_reached_time;
-    sustained = (scoreboard.elements_checked - elements_before) * 1000.0 * period_ns / (phase_end - phase_start);
+    sustained = (scoreboard.elements_checked - elements_before) * 1000.0 * mclk_period_ns / (phase_end - phase_start);
     check_counters("workload");
 
     $display("FIGURE peak_indices_per_kcycle %0d", peak_indices * 1000 / 32);
     $display("FIGURE peak_elements_per_kcycle %0d", peak_words / 2 * 1000 / 32);
     $display("FIGURE sustained_elements_per_kcycle %0d", sustained);
-    $display("FIGURE cycles %0d", longint'((phase_end - phase_start) / period_ns));
+    $display("FIGURE cycles %0d", longint'((phase_end - phase_start) / mclk_period_ns));
     $display("FIGURE power_start_ns %0d", longint'(phase_start));
     $display("FIGURE power_end_ns %0d", longint'(phase_end));
   endtask
@@ -2604,7 +2618,11 @@ module gather_engine_tb;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
-    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);
+
+    // The clock block reads the periods, maybe after this block has started.
+    wait (mclk_half > 0.0);
+    $display("test %s seed %0d period %0.4f ns", test_name, seed, mclk_setting_ns);
+    $display("periods mclk %0.4f fclk %0.4f rclk %0.4f ns", mclk_setting_ns, fclk_period_ns, rclk_period_ns);
 
     fork
       context_feeder();
diff --git a/tb/gather_engine_xcheck.sv b/tb/gather_engine_xcheck.sv
index 7d28ff9..e2b5d9a 100644
--- a/tb/gather_engine_xcheck.sv
+++ b/tb/gather_engine_xcheck.sv
@@ -4,20 +4,51 @@ module gather_engine_xcheck;
 
   // CLOCKS
 
+  real  mclk_period_ns = 1.0;
+  real  fclk_period_ns = 0.8333;
+  real  rclk_period_ns = 10.0;
   logic mclk = 1'b0;
   logic fclk = 1'b0;
   logic rclk = 1'b0;
 
-  always #0.5 mclk = ~mclk;
+  // One process for each clock, as many as before, so that every seed draws the same traffic
+  // as it did before the periods were settings
   initial begin
+    void'($value$plusargs("period_ns=%f", mclk_period_ns));
+    forever #(mclk_period_ns / 2.0) mclk = ~mclk;
+  end
+  initial begin
+    void'($value$plusargs("fclk_period_ns=%f", fclk_period_ns));
     #0.137;
-    forever #0.41665 fclk = ~fclk;
+    forever #(fclk_period_ns / 2.0) fclk = ~fclk;
   end
   initial begin
+    void'($value$plusargs("rclk_period_ns=%f", rclk_period_ns));
     #0.311;
-    forever #5.0 rclk = ~rclk;
+    forever #(rclk_period_ns / 2.0) rclk = ~rclk;
   end
 
+  function automatic real longer(real first, real second);
+    return first > second ? first : second;
+  endfunction
+
+  // Minimum reset lengths of Gather engine interface, section Minimum reset lengths
+  function automatic real whole_cycles(real length, real period);
+    return $ceil(length / period - 1.0e-6) * period;
+  endfunction
+
+  function automatic real core_minimum_ns();
+    return whole_cycles(mclk_period_ns + 4.0 * fclk_period_ns, longer(mclk_period_ns, fclk_period_ns));
+  endfunction
+
+  function automatic real fabric_minimum_ns();
+    return whole_cycles(4.0 * mclk_period_ns + 3.0 * fclk_period_ns, longer(mclk_period_ns, fclk_period_ns));
+  endfunction
+
+  function automatic real port_minimum_ns();
+    return whole_cycles(4.0 * mclk_period_ns + 3.0 * rclk_period_ns, longer(mclk_period_ns, rclk_period_ns));
+  endfunction
+
   // DESIGN
 
   // Every input is unknown until the first reset ends.
@@ -147,9 +178,14 @@ module gather_engine_xcheck;
 
   string stage = "bring-up";
 
+  // 60,000 mclk or 6,000 rclk cycles, whichever is longer
   initial begin
-    #60000;
-    $error("still running after 60 us, in %s", stage);
+    realtime limit;
+
+    #0;
+    limit = longer(60000.0 * mclk_period_ns, 6000.0 * rclk_period_ns);
+    #(limit);
+    $error("still running after %0.1f us, in %s", limit / 1000.0, stage);
     $display("XCHECK FAIL watchdog in %s, %0d unknown outputs", stage, unknowns);
     $finish;
   end
@@ -354,12 +390,14 @@ module gather_engine_xcheck;
 
     $timeformat(-9, 1, " ns", 0);
 
-    // An unknown reset that falls to 0 asserts the synchronizers at once, as power-up does.
+    // An unknown reset that falls to 0 asserts the synchronizers at once, as power-up does. The
+    // resets are held 0.15 ns beyond one rclk cycle more than the longest minimum.
     #0.05;
+    $display("periods mclk %0.4f fclk %0.4f rclk %0.4f ns", mclk_period_ns, fclk_period_ns, rclk_period_ns);
     mrst_n = 1'b0;
     frst_n = 1'b0;
     rrst_n = 1'b0;
-    #50.15;
+    #(longer(port_minimum_ns(), longer(core_minimum_ns(), fabric_minimum_ns())) + rclk_period_ns + 0.15);
     mem_req_ready = 1'b0;
     mem_rsp_valid = 1'b0;
     mem_rsp_tag = '0;
@@ -393,7 +431,7 @@ module gather_engine_xcheck;
              pending_lines.size(), lists_out);
     mrst_n = 1'b0;
     staging_reset = 1'b1;
-    #5.0;
+    #(core_minimum_ns());
     mrst_n = 1'b1;
     stage = "traffic after mrst_n";
     wait_lists(8);
@@ -405,7 +443,7 @@ module gather_engine_xcheck;
     $display("frst_n at %0t, %0d requests outstanding, %0d lists out, an output list started", $realtime,
              pending_lines.size(), lists_out);
     frst_n = 1'b0;
-    #7.0;
+    #(fabric_minimum_ns());
     frst_n = 1'b1;
     stage = "traffic after frst_n";
     wait_lists(8);
@@ -419,7 +457,7 @@ module gather_engine_xcheck;
     $display("rrst_n at %0t, %0d requests outstanding, %0d lists out, a register access in flight", $realtime,
              pending_lines.size(), lists_out);
     rrst_n = 1'b0;
-    #40.0;
+    #(port_minimum_ns());
     rrst_n = 1'b1;
     stage = "traffic after rrst_n";
     wait_lists(8);
diff --git a/tb/gather_model.sv b/tb/gather_model.sv
index 9dfa4bc..3d4f165 100644
--- a/tb/gather_model.sv
+++ b/tb/gather_model.sv
@@ -222,7 +222,6 @@ package gather_model_pkg;
   // access edge, and checks what the other STATUS fields of the same cycle imply for it. Reads are
   // judged once the beats that they depend on have been sent, at the latest at the next reset.
   class status_model;
-    real         scale = 1.0;
     realtime     mclk_first_rise = 0.5;
     realtime     mclk_period = 1.0;
     status_read  pending[$];
@@ -304,7 +303,7 @@ package gather_model_pkg;
 
       // Table clear after mrst_n
       if (core_reset_n && fabric_reset_n && request_time >= core_release &&
-          read.last_edge <= core_release + TABLE_CLEAR_NS * scale) begin
+          read.last_edge <= core_release + table_clear_ns()) begin
         judged_clear++;
         if (!value[STATUS_FLUSHING] || idle) begin
           bench_error($sformatf("STATUS read taken %0.2f ns after mrst_n rose reads %h, expected flushing and not idle in the table clear",
@@ -350,7 +349,7 @@ package gather_model_pkg;
 
       // Busy: an index beat that every possible R sees, with its list not yet out of the drain.
       // Lists leave in order, so the newest such list decides.
-      newest = newest_started(edge_min - INDEX_SHOWN_NS * scale - 0.001);
+      newest = newest_started(edge_min - index_shown_ns() - 0.001);
       if (newest >= 0) begin
         expected_list list;
         int           owed;
@@ -376,7 +375,7 @@ package gather_model_pkg;
           reason = $sformatf("list %0d started at %0t and %0d beats not yet sent", list.number,
                              list.first_taken_time, owed);
         end else if (list.closed() && list.closed_unheld &&
-                     edge_max < list.beat_times[$] + LAST_BEAT_HIDDEN_NS * scale) begin
+                     edge_max < list.beat_times[$] + last_beat_hidden_ns()) begin
           verdict = 2;
           reason = $sformatf("list %0d started at %0t, its last beat sent at %0t with no beat ever held back",
                              list.number, list.first_taken_time, list.beat_times[$]);
@@ -385,12 +384,12 @@ package gather_model_pkg;
 
       // Idle: every list that a read may see has sent its last beat long enough before, nothing is
       // queued and no reset came after it.
-      newest = newest_started(edge_max - INDEX_HIDDEN_NS * scale);
+      newest = newest_started(edge_max - index_hidden_ns());
       if (verdict == 0 && newest >= 0 && !read.value[STATUS_FLUSHING] && read.value[2:0] == 0) begin
         expected_list list;
 
         list = scoreboard.history[newest];
-        if (list.closed() && list.beat_times[$] + LAST_BEAT_SHOWN_NS * scale < edge_min &&
+        if (list.closed() && list.beat_times[$] + last_beat_shown_ns() < edge_min &&
             list.beat_times[$] > read.last_release) begin
           verdict = 1;
           reason = $sformatf("the last beat of list %0d was sent at %0t", list.number, list.beat_times[$]);
