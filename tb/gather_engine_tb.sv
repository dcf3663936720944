`timescale 1ns / 1ps

`include "gather_bench_pkg.sv"
`include "gather_model.sv"
`include "controller_model.sv"
`include "index_driver.sv"
`include "output_monitor.sv"
`include "register_driver.sv"

module gather_engine_tb;

  import gather_bench_pkg::*;
  import gather_model_pkg::*;

  // CLOCKS

  real  period_ns = 1.0;
  real  mclk_half;
  real  fclk_half;
  real  rclk_half;
  logic mclk = 1'b0;
  logic fclk = 1'b0;
  logic rclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    mclk_half = period_ns / 2.0;
    fclk_half = period_ns * 0.8333 / 2.0;
    rclk_half = period_ns * 10.0 / 2.0;
    fork
      forever #(mclk_half) mclk = ~mclk;
      begin
        #(0.137);
        forever #(fclk_half) fclk = ~fclk;
      end
      begin
        #(0.311);
        forever #(rclk_half) rclk = ~rclk;
      end
    join_none
  end

  longint mclk_cycle = 0;

  always @(posedge mclk) begin
    mclk_cycle++;
  end

  // DESIGN

  logic         mrst_n = 1'b1;
  logic         frst_n = 1'b1;
  logic         rrst_n = 1'b1;
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic [33:0]  mem_req_addr;
  logic [8:0]   mem_req_tag;
  logic         mem_rsp_valid;
  logic         mem_rsp_ready;
  logic [8:0]   mem_rsp_tag;
  logic [511:0] mem_rsp_data;
  logic         fab_idx_valid;
  logic         fab_idx_ready;
  logic [63:0]  fab_idx_data;
  logic [1:0]   fab_idx_keep;
  logic         fab_idx_last;
  logic         fab_out_valid;
  logic         fab_out_ready;
  logic [127:0] fab_out_data;
  logic [3:0]   fab_out_keep;
  logic         fab_out_last;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  gather_engine dut (
    .mclk          (mclk),
    .fclk          (fclk),
    .rclk          (rclk),
    .mrst_n        (mrst_n),
    .frst_n        (frst_n),
    .rrst_n        (rrst_n),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_addr  (mem_req_addr),
    .mem_req_tag   (mem_req_tag),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_data  (mem_rsp_data),
    .fab_idx_valid (fab_idx_valid),
    .fab_idx_ready (fab_idx_ready),
    .fab_idx_data  (fab_idx_data),
    .fab_idx_keep  (fab_idx_keep),
    .fab_idx_last  (fab_idx_last),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .fab_out_data  (fab_out_data),
    .fab_out_keep  (fab_out_keep),
    .fab_out_last  (fab_out_last),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // MODELS

  controller_model controller (
    .mclk          (mclk),
    .mrst_n        (mrst_n),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_addr  (mem_req_addr),
    .mem_req_tag   (mem_req_tag),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_data  (mem_rsp_data)
  );

  index_driver indices (
    .fclk          (fclk),
    .frst_n        (frst_n),
    .fab_idx_valid (fab_idx_valid),
    .fab_idx_ready (fab_idx_ready),
    .fab_idx_data  (fab_idx_data),
    .fab_idx_keep  (fab_idx_keep),
    .fab_idx_last  (fab_idx_last)
  );

  output_monitor outputs (
    .fclk          (fclk),
    .frst_n        (frst_n),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .fab_out_data  (fab_out_data),
    .fab_out_keep  (fab_out_keep),
    .fab_out_last  (fab_out_last)
  );

  register_driver registers (
    .rclk      (rclk),
    .rrst_n    (rrst_n),
    .mrst_n    (mrst_n),
    .frst_n    (frst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // FINISH

  string test_name = "smoke";
  int    seed = 1;

  task automatic finish_bench();
    if (error_count == 0 && !scoreboard.idle()) begin
      bench_error($sformatf("%0d lists still open at the end", scoreboard.open_lists.size()));
    end
    $display("lists %0d closed %0d aborted %0d, beats %0d, elements %0d, requests %0d, returns %0d, counter reads in traffic %0d",
             scoreboard.lists_added, scoreboard.lists_closed, scoreboard.lists_aborted,
             scoreboard.beats_checked, scoreboard.elements_checked, controller.requests_seen,
             controller.returns_sent, counter_samples);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  // WATCHDOGS

  real watchdog_us = 200.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    bench_error($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
    finish_bench();
  end

  // Output must keep moving while lists are open and the bench is not holding it back.
  longint stuck_cycles = 0;
  bit     progress_watch = 1'b1;

  always @(posedge fclk) begin
    if (!progress_watch || scoreboard.idle() || (fab_out_valid && fab_out_ready) || outputs.holding()) begin
      stuck_cycles = 0;
    end else begin
      stuck_cycles++;
      if (stuck_cycles == 12000) begin
        bench_error($sformatf("no output for 10 us with %0d lists open (first is list %0d, %0d of %0d beats taken)",
                              scoreboard.open_lists.size(), scoreboard.open_lists[0].number,
                              scoreboard.open_lists[0].taken, scoreboard.open_lists[0].beats.size()));
        finish_bench();
      end
    end
  end

  // PORTS CLOSE AT ASSERTION

  always @(negedge mrst_n) begin
    #0.01;
    if (!mrst_n && (mem_req_valid || mem_rsp_ready)) begin
      bench_error("mem_req_valid or mem_rsp_ready still high 10 ps after mrst_n fell");
    end
  end

  always @(negedge frst_n) begin
    #0.01;
    if (!frst_n && (fab_idx_ready || fab_out_valid)) begin
      bench_error("fab_idx_ready or fab_out_valid still high 10 ps after frst_n fell");
    end
  end

  always @(negedge rrst_n) begin
    #0.01;
    if (!rrst_n && reg_ack) begin
      bench_error("reg_ack still high 10 ps after rrst_n fell");
    end
  end

  // REGISTER ACCESS

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    registers.write(address, data);
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] data);
    registers.read(address, data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;

    registers.read(address, data);
    if (data !== expected) begin
      bench_error($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  realtime last_flushing_request = 0.0;   // request edge of the latest STATUS read that showed flushing

  realtime flush_deadline = 0.0;    // end of the table clear after a core reset alone

  task automatic read_status(output logic [31:0] status);
    registers.read(REG_STATUS, status);
    if (status[STATUS_FLUSHING]) begin
      last_flushing_request = registers.request_time;
      if (flush_deadline > 0.0 && registers.request_time > flush_deadline) begin
        bench_error($sformatf("STATUS read requested at %0t shows flushing, later than 131 mclk cycles after mrst_n",
                              registers.request_time));
      end
    end
  endtask

  task automatic wait_not_flushing(string what);
    logic [31:0] status;

    for (int attempt = 0; attempt < 200; attempt++) begin
      read_status(status);
      if (!status[STATUS_FLUSHING]) begin
        return;
      end
    end
    bench_error($sformatf("%s: STATUS.flushing still set after 200 reads", what));
    finish_bench();
  endtask

  // CONTEXT FEEDER

  // Contexts are pushed in list order, never into a full queue: the feeder counts its own pushes
  // on top of the queue depth from its last STATUS read, and reads STATUS again at four.
  list_context_t planned_contexts [int];
  int            next_context_list = 0;
  int            first_context_list = 0;
  int            queued_bound = 0;
  bit            feeder_enabled = 1'b0;
  bit            staging_known = 1'b0;
  logic [39:0]   staging_base = '0;
  int            reset_epoch = 0;

  bit pushing = 1'b0;

  // A reset between the staging writes and the push ends the sequence, because the queue that
  // the push was meant for is gone.
  task automatic push_context(list_context_t list_context);
    logic [39:0] base;
    int          epoch;

    epoch = reset_epoch;
    pushing = 1'b1;
    base = list_context.base;
    if (!staging_known || staging_base[31:0] != base[31:0]) begin
      register_write(REG_CTX_BASE_LO, base[31:0]);
    end
    if (!staging_known || staging_base[39:32] != base[39:32]) begin
      register_write(REG_CTX_BASE_HI, {24'd0, base[39:32]});
    end
    if (epoch == reset_epoch) begin
      staging_base = base;
      staging_known = 1'b1;
      register_write(REG_CTX_PUSH, {30'd0, list_context.ordered, list_context.wide});
    end else begin
      staging_known = 1'b0;
    end
    pushing = 1'b0;
  endtask

  task automatic context_feeder();
    logic [31:0] status;
    int          epoch;

    forever begin
      if (!feeder_enabled || !planned_contexts.exists(next_context_list)) begin
        @(posedge rclk);
        continue;
      end
      epoch = reset_epoch;
      if (queued_bound >= 4) begin
        read_status(status);
        if (epoch == reset_epoch) begin
          queued_bound = status[2:0];
        end
        if (queued_bound >= 4 || !feeder_enabled || epoch != reset_epoch) begin
          repeat (4) @(posedge rclk);
          continue;
        end
      end
      push_context(planned_contexts[next_context_list]);
      if (epoch == reset_epoch) begin
        queued_bound++;
        next_context_list++;
      end
    end
  endtask

  // After a reset the queue is empty: push again from the first list that has not started.
  function automatic void restart_contexts();
    next_context_list = scoreboard.lists_added;
    foreach (scoreboard.open_lists[i]) begin
      if (!scoreboard.open_lists[i].started) begin
        next_context_list = scoreboard.open_lists[i].number;
        break;
      end
    end
    first_context_list = next_context_list;
    queued_bound = 0;
  endfunction

  // LISTS

  int          list_style = 0;      // 0 two indices a beat, 1 random lane patterns, 2 as beat_plan says
  int          beat_plan[$];        // indices in each beat, 1 in lane 0 or 2, one index a beat once empty
  int          list_elements [int];
  logic [33:0] list_lines [int][$];

  function automatic int queue_list(list_context_t list_context, logic [31:0] list_indices[$]);
    expected_list list;
    index_beat_t  beat;
    int           position;
    int           beat_total;
    logic [39:0]  address;

    list = scoreboard.add_list(list_context, list_indices);
    planned_contexts[list.number] = list_context;
    list_elements[list.number] = list_indices.size();
    foreach (list_indices[i]) begin
      address = element_address(list_context, list_indices[i]);
      controller.add_demand(address[39:6]);
      list_lines[list.number].push_back(address[39:6]);
    end

    position = 0;
    beat_total = 0;
    while (position < list_indices.size() || beat_total == 0) begin
      beat.data = {$urandom(), $urandom()};
      beat.keep = 2'b00;
      if (list_style == 2) begin
        int lanes;

        lanes = (beat_plan.size() > 0) ? beat_plan.pop_front() : 1;
        if (position < list_indices.size()) begin
          beat.data[31:0] = list_indices[position];
          beat.keep[0] = 1'b1;
          position++;
        end
        if (lanes == 2 && position < list_indices.size()) begin
          beat.data[63:32] = list_indices[position];
          beat.keep[1] = 1'b1;
          position++;
        end
      end else if (list_style == 0) begin
        if (position < list_indices.size()) begin
          beat.data[31:0] = list_indices[position];
          beat.keep[0] = 1'b1;
          position++;
        end
        if (position < list_indices.size()) begin
          beat.data[63:32] = list_indices[position];
          beat.keep[1] = 1'b1;
          position++;
        end
      end else begin
        int pattern;

        pattern = $urandom_range(19);
        if (pattern == 0 || position >= list_indices.size()) begin
          beat.keep = 2'b00;
        end else if (pattern <= 3 || position + 1 == list_indices.size()) begin
          beat.keep = ($urandom_range(1) == 0) ? 2'b01 : 2'b10;
        end else begin
          beat.keep = 2'b11;
        end
        if (beat.keep[0]) begin
          beat.data[31:0] = list_indices[position];
          position++;
        end
        if (beat.keep[1]) begin
          beat.data[63:32] = list_indices[position];
          position++;
        end
      end
      beat_total++;
      beat.last = (position >= list_indices.size()) && (list_style != 1 || $urandom_range(3) != 0);
      indices.add_beat(beat, list.number, beat_total == 1);
    end
    if (!beat.last) begin
      beat.data = {$urandom(), $urandom()};
      beat.keep = 2'b00;
      beat.last = 1'b1;
      indices.add_beat(beat, list.number, 1'b0);
    end
    return list.number;
  endfunction

  task automatic send(list_context_t list_context, logic [31:0] list_indices[$]);
    void'(queue_list(list_context, list_indices));
  endtask

  task automatic wait_idle(string what);
    longint start;

    start = mclk_cycle;
    while (!scoreboard.idle() || !indices.idle()) begin
      @(posedge mclk);
      if (error_count > 0) begin
        finish_bench();
      end
    end
    repeat (20) @(posedge mclk);
    $display("[%0t] %s done after %0d mclk cycles", $time, what, mclk_cycle - start);
  endtask

  // INDEX PATTERNS

  function automatic list_context_t make_context(logic [39:0] base, bit wide, bit ordered = 1'b0);
    list_context_t list_context;

    list_context.base = base;
    list_context.wide = wide;
    list_context.ordered = ordered;
    return list_context;
  endfunction

  function automatic list_context_t random_context();
    return make_context({$urandom(), $urandom()}, $urandom_range(1), 1'b0);
  endfunction

  // Pattern 0 dense run, 1 stride, 2 random in a small table, 3 random in a large one.
  function automatic void random_indices(int count, int pattern, ref logic [31:0] list_indices[$]);
    logic [31:0] start;
    int          stride;

    start = $urandom();
    stride = $urandom_range(1, 40);
    list_indices.delete();
    for (int i = 0; i < count; i++) begin
      case (pattern)
        0: list_indices.push_back(start + i);
        1: list_indices.push_back(start + i * stride);
        2: list_indices.push_back(start + $urandom_range(255));
        default: list_indices.push_back($urandom());
      endcase
    end
  endfunction

  task automatic random_lists(int count, int longest);
    logic [31:0] list_indices[$];

    for (int n = 0; n < count; n++) begin
      random_indices($urandom_range(longest), $urandom_range(3), list_indices);
      send(random_context(), list_indices);
    end
  endtask

  // Line number step above the base whose hash gives tag {pair, sub, set}.
  function automatic logic [33:0] make_line(list_context_t list_context, int step, logic [8:0] tag);
    logic [33:0] line;
    logic [8:0]  fold;

    fold = {tag[6:0], tag[7], tag[8]};
    line[33:9] = list_context.base[39:15] + 25'(step) + 25'd1;
    line[8:0] = fold ^ line[17:9] ^ line[26:18] ^ {2'b00, line[33:27]};
    if (line_tag(line) != tag) begin
      bench_error($sformatf("bench: line %h does not hash to tag %h", line, tag));
    end
    return line;
  endfunction

  // Index of element number slot of a line, for a context whose base lies below the line.
  function automatic logic [31:0] index_in_line(list_context_t list_context, logic [33:0] line, int slot);
    logic [39:0] base;
    logic [39:0] address;
    logic [39:0] offset;
    logic [31:0] index;

    base = list_context.wide ? {list_context.base[39:3], 3'b000} : {list_context.base[39:2], 2'b00};
    address = {line, 6'd0} + 40'(list_context.wide ? slot * 8 : slot * 4);
    offset = address - base;
    index = list_context.wide ? offset[34:3] : offset[33:2];
    if (element_address(list_context, index) != address) begin
      bench_error($sformatf("bench: line %h is out of reach of base %h", line, base));
    end
    return index;
  endfunction

  function automatic logic [33:0] line_of(list_context_t list_context, logic [31:0] index);
    logic [39:0] address;

    address = element_address(list_context, index);
    return address[39:6];
  endfunction

  // Wait for an INDEX_COUNT value
  task automatic wait_indices_taken(logic [31:0] count, string what);
    logic [31:0] taken;

    for (int attempt = 0; attempt < 200; attempt++) begin
      register_read(REG_INDEX_COUNT, taken);
      if (taken == count) begin
        return;
      end
    end
    bench_error($sformatf("%s: INDEX_COUNT stays at %0d, expected %0d", what, taken, count));
  endtask

  // COUNTERS

  int first_counted_list = 0;
  int requests_at_reset = 0;
  bit counters_valid = 1'b1;

  localparam int COUNTERS = 6;

  logic [7:0]  counter_address [COUNTERS] = '{REG_INDEX_COUNT, REG_ELEMENT_COUNT, REG_MISS_COUNT,
                                               REG_HIT_COUNT, REG_COLLISION_COUNT, REG_LIST_COUNT};
  string       counter_name [COUNTERS] = '{"INDEX_COUNT", "ELEMENT_COUNT", "MISS_COUNT", "HIT_COUNT",
                                           "COLLISION_COUNT", "LIST_COUNT"};
  logic [31:0] counter_floor [COUNTERS] = '{default: '0};   // last value read since the core reset
  int          core_epoch = 0;                              // steps at each edge of mrst_n
  bit          counter_watch = 1'b0;
  bit          counter_reading = 1'b0;
  longint      counter_samples = 0;

  function automatic longint indices_sent();
    longint total = 0;

    for (int n = first_counted_list; n < scoreboard.lists_added; n++) begin
      total += list_elements[n];
    end
    return total;
  endfunction

  // Most that a counter can hold now: indices and lists of the lists sent, and requests taken,
  // since the last core reset. COLLISION_COUNT has no such bound.
  function automatic longint counter_limit(int counter);
    case (counter)
      0, 1, 3: return indices_sent();
      2:       return controller.requests_seen - requests_at_reset;
      5:       return scoreboard.lists_added - first_counted_list;
      default: return 64'hFFFF_FFFF;
    endcase
  endfunction

  // Counters are reset only by mrst_n, so every read after another since then is at least as high.
  function automatic void note_counter(int counter, logic [31:0] value, string what);
    if (value < counter_floor[counter]) begin
      bench_error($sformatf("%s: %s reads %0d after an earlier read of %0d", what, counter_name[counter],
                            value, counter_floor[counter]));
    end
    counter_floor[counter] = value;
  endfunction

  // Reads each counter in turn while lists run. A read that overlaps a core reset may return the
  // value before or after it, so it is not judged.
  task automatic counter_watcher();
    logic [31:0] value;
    int          epoch;
    int          counter;

    counter = 0;
    forever begin
      if (!counter_watch) begin
        @(posedge rclk);
        continue;
      end
      counter_reading = 1'b1;
      epoch = core_epoch;
      register_read(counter_address[counter], value);
      if (epoch == core_epoch && mrst_n) begin
        counter_samples++;
        note_counter(counter, value, "counter read in traffic");
        if (value > counter_limit(counter)) begin
          bench_error($sformatf("counter read in traffic: %s reads %0d, more than the %0d that the lists and requests so far allow",
                                counter_name[counter], value, counter_limit(counter)));
        end
      end
      counter_reading = 1'b0;
      counter = (counter + 1) % COUNTERS;
      repeat (2) @(posedge rclk);
    end
  endtask

  task automatic stop_counter_watch();
    counter_watch = 1'b0;
    while (counter_reading) begin
      @(posedge rclk);
    end
  endtask

  task automatic expect_counter(int counter, logic [31:0] expected, string what);
    logic [31:0] data;

    registers.read(counter_address[counter], data);
    if (data !== expected) begin
      bench_error($sformatf("%s %s: register %h reads %h, expected %h", what, counter_name[counter],
                            counter_address[counter], data, expected));
    end
    note_counter(counter, data, what);
  endtask

  // Counters follow the lists started since the last core reset, and an frst_n flush leaves
  // them short of what the output shows. The final values must also be at least every value read
  // while the lists ran.
  task automatic check_counters(string what);
    longint      index_total;
    logic [31:0] misses;
    logic [31:0] collisions;

    if (!counters_valid) begin
      return;
    end
    index_total = indices_sent();
    misses = controller.requests_seen - requests_at_reset;
    expect_counter(0, index_total[31:0], what);
    expect_counter(1, index_total[31:0], what);
    expect_counter(5, scoreboard.lists_added - first_counted_list, what);
    expect_counter(2, misses, what);
    expect_counter(3, index_total[31:0] - misses, what);
    registers.read(REG_COLLISION_COUNT, collisions);
    note_counter(4, collisions, what);
  endtask

  task automatic wait_requests(int count, string what);
    for (int cycle = 0; cycle < 5000; cycle++) begin
      if (controller.requests_seen - requests_at_reset >= count) begin
        return;
      end
      @(posedge mclk);
    end
    bench_error($sformatf("%s: %0d line requests seen, expected %0d", what,
                          controller.requests_seen - requests_at_reset, count));
  endtask

  task automatic wait_line_requested(logic [33:0] line, string what);
    for (int cycle = 0; cycle < 5000; cycle++) begin
      if (controller.line_requests.exists(line)) begin
        return;
      end
      @(posedge mclk);
    end
    bench_error($sformatf("%s: line %h never requested", what, line));
  endtask

  task automatic wait_index_count(int count, string what);
    logic [31:0] taken;

    for (int attempt = 0; attempt < 100; attempt++) begin
      register_read(REG_INDEX_COUNT, taken);
      if (taken == count) begin
        return;
      end
    end
    bench_error($sformatf("%s: INDEX_COUNT stays at %0d, expected %0d", what, taken, count));
  endtask

  // The replay queue of a bank fills in slot order: X waits on set T in slot again, Y on set S in
  // slot other, and two more probes on set U in the rest. The return of T lets X go, and W, on
  // set S, takes its slot. The return of S must then replay Y first, the oldest replay of that set
  // (Gather engine specification, section Bank operation).
  task automatic replay_order_round(int bank, int again, int other);
    list_context_t list_context;
    logic [33:0]   held_s;
    logic [33:0]   held_t;
    logic [33:0]   held_u;
    logic [33:0]   line_x;
    logic [33:0]   line_y;
    logic [33:0]   line_w;
    logic [33:0]   fillers[2];
    logic [31:0]   replay_indices[$];
    logic [31:0]   collisions;
    int            filled;
    int            mark;
    int            first;
    int            step;

    step = 200 + 16 * (16 * bank + 4 * again + other);
    list_context = make_context(40'h00_8000_0000, 1'b0);
    held_s = make_line(list_context, step, {2'(bank), 7'h15});
    held_t = make_line(list_context, step + 1, {2'(bank), 7'h6A});
    held_u = make_line(list_context, step + 2, {2'(bank), 7'h33});
    line_x = make_line(list_context, step + 3, {2'(bank), 7'h6A});
    line_y = make_line(list_context, step + 4, {2'(bank), 7'h15});
    line_w = make_line(list_context, step + 5, {2'(bank), 7'h15});
    fillers[0] = make_line(list_context, step + 6, {2'(bank), 7'h33});
    fillers[1] = make_line(list_context, step + 7, {2'(bank), 7'h33});
    controller.held_lines[held_s] = 1'b1;
    controller.held_lines[held_t] = 1'b1;
    controller.held_lines[held_u] = 1'b1;
    register_read(REG_COLLISION_COUNT, collisions);

    replay_indices.push_back(index_in_line(list_context, held_s, 1));
    replay_indices.push_back(index_in_line(list_context, held_t, 2));
    replay_indices.push_back(index_in_line(list_context, held_u, 3));
    filled = 0;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot == again) begin
        replay_indices.push_back(index_in_line(list_context, line_x, 4));
      end else if (slot == other) begin
        replay_indices.push_back(index_in_line(list_context, line_y, 5));
      end else begin
        replay_indices.push_back(index_in_line(list_context, fillers[filled], 6));
        filled++;
      end
    end
    list_style = 2;
    send(list_context, replay_indices);
    wait_collisions(collisions + 4, "collide replay order");
    controller.held_lines.delete(held_t);
    wait_line_requested(line_x, "collide replay order");

    replay_indices.delete();
    replay_indices.push_back(index_in_line(list_context, line_w, 7));
    send(list_context, replay_indices);
    list_style = 0;
    wait_collisions(collisions + 5, "collide replay order");
    mark = controller.request_order.size();
    controller.held_lines.delete(held_s);
    wait_line_requested(line_w, "collide replay order");
    first = -1;
    for (int n = mark; n < controller.request_order.size() && first < 0; n++) begin
      if (controller.request_order[n] == line_y || controller.request_order[n] == line_w) begin
        first = n;
      end
    end
    if (first < 0 || controller.request_order[first] != line_y) begin
      bench_error($sformatf("collide: bank %0d replayed slot %0d before the older slot %0d of the same set",
                            bank, again, other));
    end
    controller.held_lines.delete(held_u);
    wait_idle("collide replay order");
  endtask

  task automatic wait_collisions(logic [31:0] count, string what);
    logic [31:0] seen;

    for (int attempt = 0; attempt < 50; attempt++) begin
      register_read(REG_COLLISION_COUNT, seen);
      if (seen >= count) begin
        return;
      end
    end
    bench_error($sformatf("%s: COLLISION_COUNT stays at %0d, expected %0d", what, seen, count));
  endtask

  // RESETS

  int      aborts_at_reset = 0;
  bit      reset_register_overlap = 1'b0;   // a register access was in flight at the latest reset
  int      first_new_list = 0;
  longint  data_beats_allowed = 0;
  bit      abort_watch = 1'b0;

  // Once the fabric side has seen the core reset, only the beat already on fab_out may still
  // carry data for a list that was cut short.
  task automatic watch_abort_beats();
    longint seen;

    repeat (5) @(posedge fclk);
    #0.01;
    seen = scoreboard.abortable_data_beats;
    data_beats_allowed = seen + (fab_out_valid ? 1 : 0);
    abort_watch = 1'b1;
  endtask

  always @(posedge fclk) begin
    #0.02;
    if (abort_watch && scoreboard.abortable_data_beats > data_beats_allowed) begin
      bench_error("fab_out: a data beat that was not on the port when the core reset reached it was sent");
      abort_watch = 1'b0;
    end
  end

  function automatic void core_reset_begin();
    reset_epoch++;
    core_epoch++;
    feeder_enabled = 1'b0;
    indices.pause = 1'b1;
    abort_watch = 1'b0;
    aborts_at_reset = scoreboard.lists_aborted;
    scoreboard.core_reset();
    controller.clear_demand();
    fork
      watch_abort_beats();
    join_none
  endfunction

  // Lists that started while the reset crossed to the fabric side are owed too.
  function automatic void core_reset_end(bit register_overlap);
    scoreboard.core_reset();
    restart_contexts();
    foreach (scoreboard.open_lists[i]) begin
      if (!scoreboard.open_lists[i].started) begin
        foreach (list_lines[scoreboard.open_lists[i].number][k]) begin
          controller.add_demand(list_lines[scoreboard.open_lists[i].number][k]);
        end
      end
    end
    indices.pause = 1'b0;
    first_new_list = next_context_list;
    first_counted_list = next_context_list;
    requests_at_reset = controller.requests_seen;
    counters_valid = 1'b1;
    core_epoch++;
    counter_floor = '{default: '0};
    staging_known = !register_overlap;
    staging_base = '0;
  endfunction

  function automatic void fabric_reset_begin();
    flush_deadline = 0.0;
    reset_epoch++;
    feeder_enabled = 1'b0;
    abort_watch = 1'b0;
    scoreboard.fabric_reset();
    indices.clear();
    counters_valid = 1'b0;
  endfunction

  // Assert the chosen resets together, now, and release each after its own length.
  task automatic pulse_resets(bit core, bit fabric, bit port, real core_ns, real fabric_ns, real port_ns);
    bit register_overlap;

    register_overlap = registers.busy;
    reset_register_overlap = register_overlap;
    if (fabric) begin
      frst_n = 1'b0;
      fabric_reset_begin();
    end
    if (core) begin
      mrst_n = 1'b0;
      core_reset_begin();
    end
    if (port) begin
      rrst_n = 1'b0;
    end
    fork
      if (core) begin
        #(core_ns);
        mrst_n = 1'b1;
        core_reset_end(register_overlap || registers.busy);
        flush_deadline = fabric ? 0.0 : $realtime + 131.0 * period_ns;
      end
      if (fabric) begin
        #(fabric_ns);
        frst_n = 1'b1;
      end
      if (port) begin
        #(port_ns);
        rrst_n = 1'b1;
      end
    join
    if (fabric) begin
      first_new_list = scoreboard.lists_added;
      next_context_list = first_new_list;
      first_context_list = first_new_list;
      queued_bound = 0;
    end
  endtask

  // Wait out the flush, check what the reset left, and let traffic go on.
  task automatic recover(bit core, bit fabric, string what);
    logic [31:0] status;
    int          stale;

    indices.pause = 1'b0;
    wait_not_flushing(what);
    read_status(status);
    stale = status[2:0];
    if (core && stale != 0) begin
      bench_error($sformatf("%s: %0d contexts queued after the core reset", what, stale));
    end

    if (fabric && !core && stale != 0 && !reset_register_overlap) begin
      bench_error($sformatf("%s: %0d contexts survived the flush", what, stale));
    end

    // A push still in flight at a fabric reset may land after the reopen. An empty list uses it
    // up, because its output does not depend on the context.
    if (fabric && !core && stale != 0) begin
      logic [31:0] none[$];

      if (scoreboard.lists_added != first_new_list) begin
        bench_error($sformatf("%s: bench queued lists before a stale context was used up", what));
      end
      for (int n = 0; n < stale; n++) begin
        void'(queue_list(make_context('0, 1'b0), none));
      end
      queued_bound = stale;
      next_context_list = scoreboard.lists_added;
    end
    feeder_enabled = 1'b1;
  endtask

  // New lists wait for the abort end beats and for the flush.
  task automatic check_reopen(string what);
    realtime start;

    if (!indices.list_start_time.exists(first_new_list)) begin
      return;
    end
    start = indices.list_start_time[first_new_list];
    if (scoreboard.lists_aborted > aborts_at_reset && start < scoreboard.last_abort_time) begin
      bench_error($sformatf("%s: list %0d taken at %0t before the last abort end beat at %0t", what,
                            first_new_list, start, scoreboard.last_abort_time));
    end
    if (start < last_flushing_request) begin
      bench_error($sformatf("%s: list %0d taken at %0t while STATUS read at %0t showed flushing", what,
                            first_new_list, start, last_flushing_request));
    end
  endtask

  task automatic check_aborted_flag(string what);
    logic [31:0] status;
    bit          expected;

    expected = scoreboard.lists_aborted > aborts_at_reset;
    read_status(status);
    if (status[STATUS_ABORTED] !== expected) begin
      bench_error($sformatf("%s: STATUS.aborted is %b after %0d abort end beats", what,
                            status[STATUS_ABORTED], scoreboard.lists_aborted - aborts_at_reset));
    end
    if (status[STATUS_ABORTED]) begin
      register_write(REG_STATUS, 32'h0000_0010);
      read_status(status);
      if (status[STATUS_ABORTED]) begin
        bench_error($sformatf("%s: STATUS.aborted not cleared by writing one", what));
      end
    end
  endtask

  task automatic wait_started_lists_closed();
    for (int cycle = 0; cycle < 20000; cycle++) begin
      if (scoreboard.idle() || !scoreboard.open_lists[0].abortable) begin
        return;
      end
      @(posedge mclk);
    end
    bench_error("lists cut short by the reset never closed");
  endtask

  // START

  // The resets fall at 0.1 ns, before the first clock edge, so they act at once and no edge
  // samples a port before its reset has closed it.
  task automatic start_engine();
    #0.1;
    mrst_n = 1'b0;
    frst_n = 1'b0;
    rrst_n = 1'b0;
    #50;
    mrst_n = 1'b1;
    #0.4;
    frst_n = 1'b1;
    #1.3;
    rrst_n = 1'b1;
    wait_not_flushing("start");
    restart_contexts();
    staging_known = 1'b1;
    staging_base = '0;
    feeder_enabled = 1'b1;
  endtask

  // TEST: SMOKE

  task automatic test_smoke();
    logic [31:0]   list_indices[$];
    logic [31:0]   status;
    list_context_t list_context;

    expect_register(REG_ID, ENGINE_ID, "smoke ID");
    read_status(status);
    if (status[5:0] !== 6'd0) begin
      bench_error($sformatf("smoke: STATUS after reset is %h", status));
    end
    expect_register(8'h04, 32'h0, "smoke unmapped");
    expect_register(REG_CTX_PUSH, 32'h0, "smoke CTX_PUSH reads 0");
    register_write(REG_ID, 32'hFFFF_FFFF);
    expect_register(REG_ID, ENGINE_ID, "smoke ID after a write");

    for (int wide = 0; wide < 2; wide++) begin
      for (int length = 1; length <= 9; length++) begin
        random_indices(length, length % 4, list_indices);
        send(make_context({$urandom(), $urandom()}, wide), list_indices);
      end
      list_indices.delete();
      send(make_context({$urandom(), $urandom()}, wide), list_indices);
    end
    wait_idle("smoke lengths");

    list_style = 1;
    counter_watch = 1'b1;
    random_lists(24, 12);
    wait_idle("smoke lane patterns");
    stop_counter_watch();

    // One-beat lists of one, two and three words and empty ones, four times round the window, so
    // that every beat of the window is read as each kind of last beat
    list_style = 0;
    list_context = make_context({$urandom(), $urandom()}, 1'b0);
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < 256; n++) begin
        random_indices((n + round) % 4, 2, list_indices);
        send(list_context, list_indices);
      end
    end
    wait_idle("smoke list ends");

    // The line of the last element is held after the others have returned, so the last beat of
    // every length has to wait for its own element and not only for its padding.
    for (int wide = 0; wide < 2; wide++) begin
      for (int length = 1; length <= 9; length++) begin
        logic [33:0] last_line;
        int          number;

        list_context = make_context({$urandom(), $urandom()}, wide);
        random_indices(length, 3, list_indices);
        last_line = line_of(list_context, list_indices[length - 1]);
        for (int i = 0; i < length - 1; i++) begin
          while (line_of(list_context, list_indices[i]) == last_line) begin
            list_indices[i] = $urandom();
          end
        end
        controller.held_lines[last_line] = 1'b1;
        number = queue_list(list_context, list_indices);
        wait_line_requested(last_line, "smoke held end");
        repeat (250) @(posedge mclk);
        if (scoreboard.closed_through >= number) begin
          bench_error($sformatf("smoke: list of %0d %0d-byte elements closed before the line of its last element returned",
                                length, wide ? 8 : 4));
        end
        controller.held_lines.delete(last_line);
        wait_idle("smoke held end");
      end
    end
    check_counters("smoke");
  endtask

  // TEST: COALESCE

  task automatic test_coalesce();
    logic [31:0]   list_indices[$];
    list_context_t list_context;
    logic [33:0]   lines[$];
    int            index_total;

    controller.hold_returns = 1'b1;
    list_context = make_context(40'h12_3456_7000, 1'b0);
    for (int n = 0; n < 3; n++) begin
      lines.push_back(make_line(list_context, n, 9'h040 + 9'(n * 37)));
    end

    // Every slot of three lines, with two of one line in most beats and one index twice
    for (int slot = 0; slot < 16; slot++) begin
      for (int n = 0; n < 3; n++) begin
        list_indices.push_back(index_in_line(list_context, lines[n], slot));
        list_indices.push_back(index_in_line(list_context, lines[n], 15 - slot));
      end
    end
    list_indices.push_back(list_indices[0]);
    list_indices.push_back(list_indices[0]);
    send(list_context, list_indices);
    index_total = list_indices.size();

    list_context = make_context(40'h12_3456_7000, 1'b1);
    list_indices.delete();
    for (int slot = 7; slot >= 0; slot--) begin
      list_indices.push_back(index_in_line(list_context, lines[0], slot));
      list_indices.push_back(index_in_line(list_context, lines[0], slot));
    end
    send(list_context, list_indices);
    index_total += list_indices.size();

    wait_requests(3, "coalesce");
    wait_index_count(index_total, "coalesce");
    repeat (100) @(posedge mclk);
    expect_register(REG_MISS_COUNT, 3, "coalesce MISS_COUNT before returns");
    expect_register(REG_HIT_COUNT, index_total - 3, "coalesce HIT_COUNT before returns");
    controller.hold_returns = 1'b0;
    wait_idle("coalesce held");

    // A chain of 256 waiters, all that a pair has, on one held line of each pair, the first pair
    // twice: every probe gets its waiter entry while the line is held, so one request and 255
    // appends are counted before the return.
    for (int round = 0; round < 3; round++) begin
      logic [33:0] line;
      logic [31:0] misses_before;
      logic [31:0] hits_before;

      list_context = make_context(40'h12_3456_7000, 1'b0);
      line = make_line(list_context, 8 + round, {round == 2, round[0], 7'(17 + 40 * round)});
      list_indices.delete();
      for (int i = 0; i < 256; i++) begin
        list_indices.push_back(index_in_line(list_context, line, (7 * i) % 16));
      end
      register_read(REG_MISS_COUNT, misses_before);
      register_read(REG_HIT_COUNT, hits_before);
      controller.held_lines[line] = 1'b1;
      send(list_context, list_indices);
      index_total += 256;
      wait_indices_taken(index_total, "coalesce full chain");
      repeat (100) @(posedge mclk);
      expect_register(REG_MISS_COUNT, misses_before + 1, $sformatf("coalesce full chain %0d MISS_COUNT", round));
      expect_register(REG_HIT_COUNT, hits_before + 255, $sformatf("coalesce full chain %0d HIT_COUNT", round));
      controller.held_lines.delete(line);
      wait_idle("coalesce full chain");
    end

    list_style = 1;
    counter_watch = 1'b1;
    for (int n = 0; n < 16; n++) begin
      random_indices($urandom_range(1, 40), n % 3, list_indices);
      send(random_context(), list_indices);
    end
    wait_idle("coalesce dense");
    stop_counter_watch();
    check_counters("coalesce");
  endtask

  // TEST: COLLIDE

  task automatic test_collide();
    logic [31:0]   list_indices[$];
    list_context_t list_context;
    logic [33:0]   lines[$];
    logic [31:0]   collisions;

    // Five lines on one set of bank 1, and two on a set of bank 2
    list_context = make_context(40'h00_8000_0000, 1'b0);
    for (int n = 0; n < 5; n++) begin
      lines.push_back(make_line(list_context, n * 3, 9'h0A5));
    end
    lines.push_back(make_line(list_context, 32, 9'h133));
    lines.push_back(make_line(list_context, 51, 9'h133));

    controller.hold_returns = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      foreach (lines[n]) begin
        list_indices.push_back(index_in_line(list_context, lines[n], slot * 3));
      end
    end
    send(list_context, list_indices);
    wait_requests(2, "collide");
    repeat (300) @(posedge mclk);
    if (controller.requests_seen - requests_at_reset != 2) begin
      bench_error($sformatf("collide: %0d line requests while the first two lines are held, expected 2",
                            controller.requests_seen - requests_at_reset));
    end
    controller.hold_returns = 1'b0;
    wait_idle("collide held");

    register_read(REG_COLLISION_COUNT, collisions);
    if (collisions == 0) begin
      bench_error("collide: COLLISION_COUNT is 0 after colliding lines");
    end

    // Replay order in every bank, for every slot that is taken again against every other slot.
    for (int bank = 0; bank < 4; bank++) begin
      for (int again = 0; again < 4; again++) begin
        for (int other = 0; other < 4; other++) begin
          if (other != again) begin
            replay_order_round(bank, again, other);
          end
        end
      end
    end

    // Colliding lines at random with returns in random order
    controller.latency_min = 5;
    controller.latency_max = 120;
    counter_watch = 1'b1;
    for (int n = 0; n < 12; n++) begin
      list_context = make_context(40'h00_8000_0000, $urandom_range(1));
      list_indices.delete();
      for (int i = 0; i < $urandom_range(4, 40); i++) begin
        list_indices.push_back(index_in_line(list_context, lines[$urandom_range(lines.size() - 1)],
                                             $urandom_range(list_context.wide ? 7 : 15)));
      end
      send(list_context, list_indices);
    end
    wait_idle("collide random");
    stop_counter_watch();
    check_counters("collide");
  endtask

  // TEST: MISSFULL

  task automatic test_missfull();
    logic [31:0]   list_indices[$];
    list_context_t list_context;
    logic [31:0]   taken;
    logic [31:0]   status;
    logic [31:0]   index;
    longint        start;
    bit            stall_tags [logic [8:0]];

    // Every index a new line on a tag of its own, so every probe allocates and pushes a miss and
    // none collides.
    controller.stall_every = 700;
    controller.stall_length = 500;
    controller.latency_min = 10;
    controller.latency_max = 40;
    indices.pause = 1'b1;
    for (int n = 0; n < 6; n++) begin
      list_context = make_context({$urandom(), $urandom()}, n % 2);
      list_indices.delete();
      for (int i = 0; list_indices.size() < 64; i++) begin
        index = i * 16 + $urandom_range(3) * 16 * 1024;
        if (!stall_tags.exists(line_tag(line_of(list_context, index)))) begin
          stall_tags[line_tag(line_of(list_context, index))] = 1'b1;
          list_indices.push_back(index);
        end
      end
      send(list_context, list_indices);
    end

    // The lists are held back until the first four contexts are queued. Dispatch waits at a list
    // start with no context, and a context that arrived late in the stall would reopen it into
    // queues that the held misses had never filled. The four lists carry 256 indices, more than the
    // engine can hold behind its miss queue at any accepted depth.
    while (next_context_list < 4 || pushing) begin
      @(posedge rclk);
    end
    read_status(status);
    if (status[2:0] != 4) begin
      bench_error($sformatf("missfull: STATUS shows %0d contexts queued after four pushes", status[2:0]));
    end

    // Traffic starts 40 cycles before a stall, so requests flow when it begins.
    while (controller.cycle % 700 != 660) begin
      @(posedge mclk);
    end
    start = indices.lanes_accepted;
    indices.pause = 1'b0;

    // Well into the stall, allocations are held and ingress has stopped.
    while (controller.cycle % 700 != 150) begin
      @(posedge mclk);
    end
    taken = indices.lanes_accepted;
    repeat (300) @(posedge mclk);
    taken = indices.lanes_accepted - taken;
    if (!mem_req_valid || taken > 0) begin
      bench_error($sformatf("missfull: %0d indices taken and mem_req_valid %b late in a 500-cycle stall",
                            taken, mem_req_valid));
    end
    if (indices.lanes_accepted - start >= 256) begin
      bench_error($sformatf("missfull: %0d indices taken in the stall, so ingress never stopped inside the four lists whose contexts were queued",
                            indices.lanes_accepted - start));
    end
    wait_idle("missfull stalls");

    controller.stall_every = 0;
    controller.ready_percent = 10;
    random_lists(4, 48);
    wait_idle("missfull slow ready");
    controller.ready_percent = 100;

    // DRAM grouping in a full queue, with one line of the open group at each place or none, for a
    // group and its complement
    begin
      logic [5:0]  high;
      logic [21:0] group;

      high = 6'($urandom());
      group = 22'($urandom());
      for (int place = -1; place < 16; place++) begin
        grouping_round(place, place % 2 == 0 ? high : ~high, place % 2 == 0 ? group : ~group);
        grouping_round(place, place % 2 == 0 ? ~high : high, place % 2 == 0 ? ~group : group);
      end
    end

    // Age limit while requests flow, with the late line landing at each place of the queue that
    // an unheld run reaches
    for (int older = 1; older < 12; older++) begin
      age_round(6'($urandom()), 22'($urandom()), older);
    end

    // Group order with every line queued before the group that it joins is opened, first X1 Y1 X2,
    // then several groups of more than one line each, then random patterns of three groups
    group_order_round('{0, 1, 0});
    group_order_round('{0, 1, 0, 1, 2, 0, 1, 2, 3, 2, 3, 1});
    for (int round = 0; round < 4; round++) begin
      int pattern[$];

      for (int n = 0; n < 12; n++) begin
        pattern.push_back($urandom_range(2));
      end
      group_order_round(pattern);
    end
    check_counters("missfull");
  endtask

  // Line in DRAM group {high, group} of a context based at {high, 34'd0}
  function automatic logic [33:0] group_line(logic [5:0] high, logic [21:0] group, logic [5:0] column);
    return {high, group, column};
  endfunction

  bit used_tags [logic [8:0]];

  // A line of a group that no other line of the round uses, on a free tag of the given pair
  function automatic logic [33:0] lone_line(logic [5:0] high, logic [21:0] avoid, bit pair);
    logic [21:0] group;
    logic [33:0] line;

    forever begin
      group = 22'($urandom());
      if (group == avoid) begin
        continue;
      end
      for (int column = 0; column < 64; column++) begin
        line = group_line(high, group, 6'(column));
        if (line_pair(line) == pair && !used_tags.exists(line_tag(line))) begin
          used_tags[line_tag(line)] = 1'b1;
          return line;
        end
      end
    end
  endfunction

  // First line of a group on a pair, from a column on
  function automatic logic [33:0] group_line_on(logic [5:0] high, logic [21:0] group, int column, bit pair);
    logic [33:0] line;

    for (int step = 0; step < 64; step++) begin
      line = group_line(high, group, 6'(column + step));
      if (line_pair(line) == pair) begin
        used_tags[line_tag(line)] = 1'b1;
        return line;
      end
    end
    return line;
  endfunction

  // With the request port stopped, a beat of two lines of group A is issued and waits at the
  // port, and nine beats of two lines of groups of their own fill the queue and the banks behind
  // it, with one line of A at a given place among them, or none for a negative place. The queue
  // must then send the line of A first, the group last issued, and the rest oldest first (Gather
  // engine specification, section Miss queue). Lane 0 always carries a line of pair 0 and
  // lane 1 one of pair 1, so both lanes allocate in each cycle. The two lines of a beat may leave
  // in either order.
  task automatic grouping_round(int place, logic [5:0] high, logic [21:0] group);
    list_context_t list_context;
    logic [31:0]   list_indices[$];
    logic [33:0]   slots[$];
    logic [33:0]   open_line;
    logic [33:0]   expected[$];
    int            batch[$];      // requests in each unordered batch of expected
    logic [31:0]   taken;
    int            mark;
    int            requests_before;
    int            position;

    used_tags.delete();
    list_context = make_context({high, 34'd0}, 1'b0);
    expected.push_back(group_line_on(high, group, 0, 1'b0));
    expected.push_back(group_line_on(high, group, 8, 1'b1));
    batch.push_back(2);
    open_line = group_line_on(high, group, 16, 1'(place % 2));
    if (place >= 0) begin
      expected.push_back(open_line);
      batch.push_back(1);
    end
    for (int slot = 0; slot < 18; slot++) begin
      slots.push_back(slot == place ? open_line : lone_line(high, group, 1'(slot % 2)));
    end
    for (int beat = 0; beat < 9; beat++) begin
      int lines;

      lines = 0;
      for (int lane = 0; lane < 2; lane++) begin
        if (2 * beat + lane != place) begin
          expected.push_back(slots[2 * beat + lane]);
          lines++;
        end
      end
      batch.push_back(lines);
    end

    list_indices.push_back(index_in_line(list_context, expected[0], 1));
    list_indices.push_back(index_in_line(list_context, expected[1], 2));
    foreach (slots[n]) begin
      list_indices.push_back(index_in_line(list_context, slots[n], 3));
    end

    controller.ready_percent = 0;
    repeat (4) @(posedge mclk);
    register_read(REG_INDEX_COUNT, taken);
    mark = controller.request_order.size();
    requests_before = controller.requests_seen - requests_at_reset;
    list_style = 2;
    beat_plan.delete();
    repeat (10) beat_plan.push_back(2);
    send(list_context, list_indices);
    list_style = 0;
    wait_indices_taken(taken + list_indices.size(), "missfull grouping");
    repeat (60) @(posedge mclk);
    controller.ready_percent = 100;
    wait_requests(requests_before + expected.size(), "missfull grouping");

    position = 0;
    foreach (batch[b]) begin
      for (int n = position; n < position + batch[b]; n++) begin
        logic [33:0] line;
        bit          found;

        line = controller.request_order[mark + n];
        found = 1'b0;
        for (int k = position; k < position + batch[b]; k++) begin
          found |= expected[k] == line;
        end
        if (!found) begin
          bench_error($sformatf("missfull: open group line at place %0d: request %0d is line %h, expected %h",
                                place, n, line, expected[n]));
          break;
        end
      end
      position += batch[b];
    end
    wait_idle("missfull grouping");
  endtask

  // Order in which the queue sends lines that all wait in it, from an open group: entry 0 once it
  // has been passed over 16 times, else the oldest line of the group, else entry 0, which opens
  // its own group (Gather engine specification, section Miss queue).
  function automatic void grouping_order(logic [27:0] group, logic [33:0] queued[$], ref logic [33:0] order[$]);
    int passed[$];
    int pick;

    foreach (queued[n]) begin
      passed.push_back(0);
    end
    while (queued.size() > 0) begin
      pick = 0;
      if (passed[0] < 16) begin
        for (int n = queued.size() - 1; n >= 0; n--) begin
          if (queued[n][33:6] == group) begin
            pick = n;
          end
        end
      end
      if (pick == 0) begin
        group = queued[0][33:6];
      end
      for (int n = 0; n < pick; n++) begin
        passed[n]++;
      end
      order.push_back(queued[pick]);
      queued.delete(pick);
      passed.delete(pick);
    end
  endfunction

  // First line of a group, from a column on, whose tag no other line of the round uses
  function automatic logic [33:0] next_group_line(logic [5:0] high, logic [21:0] group, int column);
    logic [33:0] line;

    for (int step = column; step < 64; step++) begin
      line = group_line(high, group, 6'(step));
      if (!used_tags.exists(line_tag(line))) begin
        used_tags[line_tag(line)] = 1'b1;
        return line;
      end
    end
    bench_error($sformatf("bench: group %h has no line left on a free tag", group));
    return line;
  endfunction

  // With the request port stopped, two lines of group P take the port register and the register
  // behind it, and the lines of the pattern (0 for group X, 1 for Y, 2 for Z, 3 for W) then enter
  // the queue one at a time, each in a list of its own that is sent once dispatch has taken the
  // one before. When the port runs again, P is the open group and every line waits in the queue,
  // so the request order must follow the grouping rule from P, checked request by request.
  task automatic group_order_round(int pattern[$]);
    list_context_t list_context;
    logic [31:0]   list_indices[$];
    logic [5:0]    high;
    logic [21:0]   groups[5];
    int            columns[5];
    logic [33:0]   lines[$];
    logic [33:0]   queued[$];
    logic [33:0]   expected[$];
    logic [31:0]   taken;
    string         names;
    string         seen_groups;
    string         expected_groups;
    int            mark;
    int            requests_before;
    int            wrong;

    used_tags.delete();
    high = 6'($urandom());
    for (int g = 0; g < 5; g++) begin
      groups[g] = 22'($urandom());
      for (int h = 0; h < g; h++) begin
        if (groups[h] == groups[g]) begin
          groups[g] = ~groups[g] ^ 22'(g);
        end
      end
      columns[g] = 0;
    end

    // Group 4 is P
    for (int n = 0; n < 2; n++) begin
      lines.push_back(next_group_line(high, groups[4], columns[4]));
      columns[4] = lines[n][5:0] + 1;
    end
    foreach (pattern[n]) begin
      queued.push_back(next_group_line(high, groups[pattern[n]], columns[pattern[n]]));
      columns[pattern[n]] = queued[n][5:0] + 1;
      lines.push_back(queued[n]);
    end
    expected.push_back(lines[0]);
    expected.push_back(lines[1]);
    grouping_order({high, groups[4]}, queued, expected);

    list_context = make_context({high, 34'd0}, 1'b0);
    controller.ready_percent = 0;
    repeat (4) @(posedge mclk);
    register_read(REG_INDEX_COUNT, taken);
    mark = controller.request_order.size();
    requests_before = controller.requests_seen - requests_at_reset;
    foreach (lines[n]) begin
      list_indices.delete();
      list_indices.push_back(index_in_line(list_context, lines[n], n % 16));
      send(list_context, list_indices);
      wait_indices_taken(taken + n + 1, "missfull group order");
      repeat (30) @(posedge mclk);
    end
    controller.ready_percent = 100;
    wait_requests(requests_before + lines.size(), "missfull group order");

    wrong = -1;
    names = "PXYZW";
    seen_groups = "";
    expected_groups = "";
    foreach (expected[n]) begin
      logic [33:0] line;

      line = controller.request_order[mark + n];
      if (line != expected[n] && wrong < 0) begin
        wrong = n;
      end
      for (int g = 0; g < 5; g++) begin
        if (line[27:6] == groups[g]) begin
          seen_groups = $sformatf("%s %c", seen_groups, names[(g + 1) % 5]);
        end
        if (expected[n][27:6] == groups[g]) begin
          expected_groups = $sformatf("%s %c", expected_groups, names[(g + 1) % 5]);
        end
      end
    end
    if (wrong >= 0) begin
      bench_error($sformatf("missfull: request %0d is line %h, expected %h; the groups went out as%s, the grouping rule gives%s",
                            wrong, controller.request_order[mark + wrong], expected[wrong], seen_groups,
                            expected_groups));
    end
    wait_idle("missfull group order");
  endtask

  // Requests flow while both pairs allocate a line of group A in every cycle, so the queue grows.
  // A line of another group, alone in its beat, is passed over by the younger lines of A and has
  // to go out after exactly 16 of them (Gather engine specification, section Miss queue).
  task automatic age_round(logic [5:0] high, logic [21:0] group, int older);
    list_context_t list_context;
    logic [31:0]   list_indices[$];
    logic [33:0]   even[$];
    logic [33:0]   odd[$];
    logic [33:0]   late;
    bit            younger [logic [33:0]];
    int            mark;
    int            passes;
    int            found;

    used_tags.delete();
    for (int column = 0; column < 64; column++) begin
      logic [33:0] line;

      line = group_line(high, group, 6'(column));
      used_tags[line_tag(line)] = 1'b1;
      if (line_pair(line)) begin
        odd.push_back(line);
      end else begin
        even.push_back(line);
      end
    end
    late = lone_line(high, group, 1'b0);

    list_context = make_context({high, 34'd0}, 1'b0);
    beat_plan.delete();
    for (int beat = 0; beat < older + 21; beat++) begin
      if (beat == older) begin
        list_indices.push_back(index_in_line(list_context, late, 0));
        beat_plan.push_back(1);
      end
      list_indices.push_back(index_in_line(list_context, even[beat], 1));
      list_indices.push_back(index_in_line(list_context, odd[beat], 2));
      beat_plan.push_back(2);
      if (beat >= older) begin
        younger[even[beat]] = 1'b1;
        younger[odd[beat]] = 1'b1;
      end
    end

    controller.hold_returns = 1'b1;
    mark = controller.request_order.size();
    list_style = 2;
    send(list_context, list_indices);
    list_style = 0;
    wait_line_requested(late, "missfull age");
    passes = 0;
    found = 0;
    for (int n = mark; n < controller.request_order.size(); n++) begin
      if (controller.request_order[n] == late) begin
        found = 1;
        break;
      end
      if (younger.exists(controller.request_order[n])) begin
        passes++;
      end
    end
    if (found == 0 || passes != 16) begin
      bench_error($sformatf("missfull: line %h went out after %0d younger lines of the open group, expected 16",
                            late, passes));
    end
    controller.hold_returns = 1'b0;
    wait_idle("missfull age");
  endtask

  // TEST: WINDOW

  task automatic test_window();
    logic [31:0] list_indices[$];
    logic [31:0] taken;

    // Fill the window while nothing drains. 256 beats of 4-byte elements hold 1024 indices,
    // and the two skid places may hold eight more.
    outputs.hold(6000);
    for (int n = 0; n < 3; n++) begin
      random_indices(500, 0, list_indices);
      send(make_context({$urandom(), $urandom()}, 1'b0), list_indices);
    end
    repeat (3000) @(posedge mclk);
    register_read(REG_INDEX_COUNT, taken);
    if (taken < 1024 || taken > 1032) begin
      bench_error($sformatf("window: %0d indices taken with the output held, expected 1024 to 1032", taken));
    end
    wait_idle("window full");

    outputs.ready_percent = 35;
    indices.gap_percent = 30;
    list_style = 1;
    counter_watch = 1'b1;
    random_lists(10, 200);
    wait_idle("window back-pressure");
    stop_counter_watch();
    outputs.ready_percent = 100;
    indices.gap_percent = 0;
    check_counters("window");
  endtask

  // TEST: RETURNS

  task automatic test_returns();
    logic [31:0] list_indices[$];

    controller.return_order = 1;
    controller.latency_min = 30;
    controller.latency_max = 60;
    counter_watch = 1'b1;
    for (int n = 0; n < 6; n++) begin
      random_indices(120, n % 3, list_indices);
      send(make_context({$urandom(), $urandom()}, n % 2), list_indices);
    end
    wait_idle("returns oldest last");

    controller.return_order = 2;
    random_lists(6, 150);
    wait_idle("returns newest first");
    stop_counter_watch();
    check_counters("returns");
  endtask

  // TEST: CONTEXTS

  task automatic test_contexts();
    logic [31:0]   list_indices[$];
    logic [31:0]   first_indices[$];
    list_context_t list_context;
    logic [31:0]   status;
    logic [33:0]   line;
    list_context_t full_contexts[4];

    // Overlapping lists of both sizes over one region with unaligned bases, lines outstanding
    controller.latency_min = 150;
    controller.latency_max = 300;
    for (int n = 0; n < 8; n++) begin
      list_context = make_context(40'h3F_0000_0000 + 40'($urandom_range(255) * 4 + n % 8), n % 2);
      list_indices.delete();
      for (int i = 0; i < $urandom_range(3, 30); i++) begin
        list_indices.push_back($urandom_range(300));
      end
      send(list_context, list_indices);
    end

    // Staging writes while those lists are in flight, between two pushes
    repeat (100) @(posedge mclk);
    feeder_enabled = 1'b0;
    while (pushing) begin
      @(posedge rclk);
    end
    register_write(REG_CTX_BASE_LO, 32'hDEAD_BEE7);
    register_write(REG_CTX_BASE_HI, 32'hFFFF_FFAB);
    staging_known = 1'b0;
    expect_register(REG_CTX_BASE_LO, 32'hDEAD_BEE7, "contexts staging low readback");
    expect_register(REG_CTX_BASE_HI, 32'h0000_00AB, "contexts staging high readback");
    feeder_enabled = 1'b1;
    wait_idle("contexts overlap");

    // Push to a full queue
    feeder_enabled = 1'b0;
    for (int n = 0; n < 4; n++) begin
      full_contexts[n] = make_context({$urandom(), $urandom()}, $urandom_range(1));
      push_context(full_contexts[n]);
    end
    read_status(status);
    if (status[2:0] != 3'd4 || status[STATUS_OVERFLOW]) begin
      bench_error($sformatf("contexts: STATUS %h after four pushes, expected four queued and no overflow", status));
    end
    push_context(make_context(40'h55_5555_5555, 1'b1));
    read_status(status);
    if (status[2:0] != 3'd4 || !status[STATUS_OVERFLOW]) begin
      bench_error($sformatf("contexts: STATUS %h after a fifth push, expected four queued and overflow", status));
    end
    register_write(REG_STATUS, 32'h0000_0020);
    read_status(status);
    if (status[STATUS_OVERFLOW]) begin
      bench_error("contexts: STATUS.ctx_overflow not cleared by writing one");
    end
    for (int n = 0; n < 4; n++) begin
      random_indices($urandom_range(1, 20), $urandom_range(3), list_indices);
      send(full_contexts[n], list_indices);
    end
    restart_contexts();
    next_context_list = scoreboard.lists_added;
    queued_bound = 4;
    wait_idle("contexts full queue");
    read_status(status);
    if (status[2:0] != 3'd0) begin
      bench_error($sformatf("contexts: %0d contexts left after their lists", status[2:0]));
    end
    restart_contexts();
    feeder_enabled = 1'b1;

    // A host write to a line that a list still waits for, then a list without and one with the flag
    list_context = make_context(40'h21_0000_0000, 1'b0);
    line = make_line(list_context, 4096, 9'h0C3);
    controller.latency_min = 5;
    controller.latency_max = 10;
    controller.held_lines[line] = 1'b1;
    for (int slot = 0; slot < 16; slot += 3) begin
      first_indices.push_back(index_in_line(list_context, line, slot));
    end
    send(list_context, first_indices);
    wait_line_requested(line, "contexts ordered");
    send(list_context, first_indices);
    line_version[line] = 1;
    list_context.ordered = 1'b1;
    send(list_context, first_indices);
    repeat (300) @(posedge mclk);
    if (controller.line_requests[line] != 1) begin
      bench_error("contexts: the ordered list asked for its line before the earlier elements were written");
    end
    controller.held_lines.delete(line);
    wait_idle("contexts ordered");
    if (controller.line_requests[line] != 2) begin
      bench_error($sformatf("contexts: line requested %0d times, expected twice", controller.line_requests[line]));
    end
    line_version.delete(line);
    check_counters("contexts");
  endtask

  // TEST: MRESET

  task automatic core_reset_round(int round);
    logic [31:0] status;
    logic [31:0] data;
    bit          done;
    string       what;

    what = $sformatf("mreset round %0d", round);
    outputs.ready_percent = 60;
    controller.latency_min = 40;
    controller.latency_max = 200;
    counter_watch = 1'b1;
    random_lists(6, 120);

    // Mid-list in both directions, between two counter reads
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(posedge fclk);
      if (indices.in_list && scoreboard.lists_closed > 0 && !scoreboard.idle() &&
          scoreboard.open_lists[0].taken > 0 && !counter_reading) begin
        break;
      end
    end
    counter_watch = 1'b0;
    if (round > 0) begin
      feeder_enabled = 1'b0;
      while (registers.busy) begin
        @(posedge rclk);
      end
    end else begin
      fork
        begin
          registers.access(1'b0, REG_ID, '0, data, done);
          if (done && data !== ENGINE_ID) begin
            bench_error($sformatf("%s: ID read over the reset returned %h", what, data));
          end
        end
      join_none
      repeat (2) @(posedge rclk);
    end
    #0.37;
    pulse_resets(1'b1, 1'b0, 1'b0, 20.0, 0.0, 0.0);
    $display("[%0t] %s: mrst_n released, %0d lists may end early", $time, what,
             scoreboard.open_lists.size());

    // First accesses after release
    if (round == 1) begin
      register_write(REG_CTX_PUSH, 32'h0);
      read_status(status);
      if (status[2:0] != 0 || !status[STATUS_OVERFLOW]) begin
        bench_error($sformatf("%s: CTX_PUSH in the table clear gave STATUS %h", what, status));
      end
      register_write(REG_STATUS, 32'h0000_0020);
    end else if (round == 2) begin
      read_status(status);
      if (!status[STATUS_FLUSHING]) begin
        bench_error($sformatf("%s: first access after mrst_n read STATUS %h without flushing", what, status));
      end
    end

    wait_started_lists_closed();
    recover(1'b1, 1'b0, what);
    check_aborted_flag(what);
    outputs.ready_percent = 100;
    counter_watch = 1'b1;
    wait_idle(what);
    stop_counter_watch();
    check_reopen(what);
    check_counters(what);
  endtask

  task automatic test_mreset();
    for (int round = 0; round < 3; round++) begin
      core_reset_round(round);
    end
  endtask

  // TEST: FRESET

  task automatic test_freset();
    logic [31:0]   list_indices[$];
    logic [31:0]   fresh_indices[$];
    list_context_t list_context;
    logic [33:0]   held;
    logic [33:0]   colliding;
    logic [33:0]   chain;
    logic [31:0]   status;
    int            index_total;

    // Every tag outstanding at once, 128 lines pending in each bank, before the flush below has
    // to find every table empty
    list_context = make_context(40'h05_2000_0000, 1'b0);
    for (int tag = 0; tag < 512; tag++) begin
      list_indices.push_back(index_in_line(list_context, make_line(list_context, tag, 9'(tag)), tag % 16));
    end
    controller.hold_returns = 1'b1;
    send(list_context, list_indices);
    wait_requests(512, "freset every tag");
    controller.hold_returns = 1'b0;
    wait_idle("freset every tag");
    list_indices.delete();

    // A held line, a probe colliding with it, and a 96-waiter chain on a third line
    list_context = make_context(40'h07_4000_0000, 1'b0);
    held = make_line(list_context, 10, 9'h1C4);
    colliding = make_line(list_context, 20, 9'h1C4);
    chain = make_line(list_context, 30, 9'h0B2);
    controller.held_lines[held] = 1'b1;
    controller.held_lines[chain] = 1'b1;
    list_indices.push_back(index_in_line(list_context, held, 1));
    list_indices.push_back(index_in_line(list_context, colliding, 2));
    for (int i = 0; i < 96; i++) begin
      list_indices.push_back(index_in_line(list_context, chain, i % 16));
    end
    send(list_context, list_indices);
    index_total = 512 + list_indices.size();
    wait_index_count(index_total, "freset");
    counter_watch = 1'b1;
    random_lists(3, 60);

    // Two contexts queued for lists that never come
    wait_line_requested(chain, "freset");
    while (next_context_list < scoreboard.lists_added) begin
      @(posedge rclk);
    end
    stop_counter_watch();
    feeder_enabled = 1'b0;
    while (registers.busy) begin
      @(posedge rclk);
    end
    push_context(make_context(40'h11_1111_1100, 1'b1));
    push_context(make_context(40'h22_2222_2200, 1'b0));

    controller.held_lines.delete(chain);
    while (controller.pending_line(chain)) begin
      @(posedge mclk);
    end
    repeat (6) @(posedge mclk);
    #0.29;
    pulse_resets(1'b0, 1'b1, 1'b0, 0.0, 12.0, 0.0);

    // A list offered from the first fclk cycle after release, and taken only at reopen
    random_indices(40, 0, fresh_indices);
    send(make_context(40'h33_0000_0000, 1'b1), fresh_indices);
    repeat (400) @(posedge mclk);
    read_status(status);
    if (!status[STATUS_FLUSHING]) begin
      bench_error("freset: STATUS.flushing clear while a line of the flush is still held");
    end
    if (indices.lists_started > 0 && indices.list_start_time.exists(first_new_list)) begin
      bench_error("freset: a list was taken while the flush waited for a held line");
    end
    controller.held_lines.delete(held);
    recover(1'b0, 1'b1, "freset");
    wait_idle("freset");
    check_reopen("freset");
    if (controller.line_requests.exists(colliding)) begin
      bench_error("freset: a probe that waited in a replay queue was sent after the flush began");
    end
    if (controller.pending_count() != 0) begin
      bench_error("freset: line requests still outstanding after the flush");
    end
    read_status(status);
    if (status[2:0] != 0) begin
      bench_error($sformatf("freset: %0d contexts queued after the lists", status[2:0]));
    end

    // Traffic after the flush, with counters that the fabric reset has kept
    counter_watch = 1'b1;
    random_lists(8, 80);
    wait_idle("freset after");
    stop_counter_watch();
  endtask

  // TEST: RRESET

  task automatic port_reset_round(logic [7:0] address, bit write, logic [31:0] wdata, int delay_cycles,
                                  output logic [31:0] old_value, output logic [31:0] new_value);
    logic [31:0] data;
    bit          done;

    register_read(address, old_value);
    fork
      registers.access(write, address, wdata, data, done);
    join_none
    @(posedge rclk);
    repeat (delay_cycles) @(posedge rclk);
    #2.3;
    pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, 40.0);
    register_read(address, new_value);
  endtask

  task automatic test_rreset();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] status;
    logic [31:0] queued;

    // Traffic runs through every register reset
    random_lists(8, 150);
    while (next_context_list < scoreboard.lists_added) begin
      @(posedge rclk);
    end
    feeder_enabled = 1'b0;
    while (registers.busy) begin
      @(posedge rclk);
    end
    staging_known = 1'b0;

    for (int delay = 0; delay < 4; delay++) begin
      port_reset_round(REG_CTX_BASE_LO, 1'b1, 32'h1357_9BD0 + delay, delay, old_value, new_value);
      if (new_value !== old_value && new_value !== 32'h1357_9BD0 + delay) begin
        bench_error($sformatf("rreset: CTX_BASE_LO reads %h after a write cut off by rrst_n", new_value));
      end
      port_reset_round(REG_ID, 1'b0, '0, delay, old_value, new_value);
      if (new_value !== ENGINE_ID) begin
        bench_error($sformatf("rreset: first read after rrst_n returned ID %h", new_value));
      end
    end
    wait_idle("rreset traffic");

    // A push cut off by the reset leaves zero or one context, and the first push after adds one
    push_context(make_context(40'h00_4400_0000, 1'b1));
    read_status(status);
    queued = status[2:0];
    if (queued != 1) begin
      bench_error($sformatf("rreset: %0d contexts after one push", queued));
    end
    port_reset_round(REG_CTX_PUSH, 1'b1, 32'h1, 1, old_value, new_value);
    read_status(status);
    if (status[2:0] != queued && status[2:0] != queued + 1) begin
      bench_error($sformatf("rreset: %0d contexts after a push cut off by rrst_n, expected %0d or %0d",
                            status[2:0], queued, queued + 1));
    end
    queued = status[2:0];
    rrst_n = 1'b0;
    #40;
    rrst_n = 1'b1;
    register_write(REG_CTX_PUSH, 32'h1);
    read_status(status);
    if (status[2:0] != queued + 1) begin
      bench_error($sformatf("rreset: push in the first cycle after rrst_n left %0d contexts, expected %0d",
                            status[2:0], queued + 1));
    end
    queued = status[2:0];

    // The queued contexts all carry the same base, so the lists that use them can be predicted.
    begin
      logic [31:0] list_indices[$];

      for (int n = 0; n < queued; n++) begin
        random_indices($urandom_range(1, 30), 2, list_indices);
        send(make_context(40'h00_4400_0000, 1'b1), list_indices);
      end
    end
    restart_contexts();
    next_context_list = scoreboard.lists_added;
    queued_bound = queued;
    wait_idle("rreset queued");
    feeder_enabled = 1'b1;
    check_counters("rreset");
  endtask

  // TEST: RESETS_MIN

  real core_minimum = 5.0;
  real fabric_minimum = 7.0;
  real port_minimum = 40.0;

  task automatic wait_transfer(bit index_port, string what);
    for (int cycle = 0; cycle < 20000; cycle++) begin
      if (index_port) begin
        @(posedge fclk);
        if (fab_idx_valid && fab_idx_ready) begin
          return;
        end
      end else begin
        @(posedge mclk);
        if (mem_rsp_valid && mem_rsp_ready) begin
          return;
        end
      end
    end
    bench_error($sformatf("%s: no transfer to start the reset from", what));
    finish_bench();
  endtask

  // A random traffic state, then the reset at an offset from a transfer between clocks.
  task automatic minimum_reset_round(int kind, int offset);
    logic [31:0] list_indices[$];
    logic [31:0] data;
    bit          done;
    bit          core;
    bit          fabric;
    bit          port;
    string       what;

    what = $sformatf("resets_min kind %0d offset %0d", kind, offset);
    random_lists($urandom_range(1, 3), 60);
    repeat ($urandom_range(50, 400)) @(posedge mclk);

    case (kind)
      // mrst_n or frst_n after an index beat enters the FIFO
      0, 1: begin
        random_indices(8, 0, list_indices);
        send(random_context(), list_indices);
        wait_transfer(1'b1, what);
        #(offset * (kind == 0 ? 1.0 : 0.8333) * period_ns + 0.21);
      end
      // mrst_n or frst_n after a line return, while its beats cross to fclk
      2, 8: begin
        random_indices(8, 3, list_indices);
        send(random_context(), list_indices);
        wait_transfer(1'b0, what);
        #(offset * period_ns + 0.33);
      end
      // frst_n while a beat waits on fab_out
      5: begin
        outputs.ready_percent = 0;
        random_indices(8, 0, list_indices);
        send(random_context(), list_indices);
        for (int cycle = 0; cycle < 20000 && !fab_out_valid; cycle++) begin
          @(posedge fclk);
        end
        if (!fab_out_valid) begin
          bench_error($sformatf("%s: no beat offered to start the reset from", what));
          finish_bench();
        end
        #(offset * 0.8333 * period_ns + 0.21);
      end
      // resets during a register access, the feeder idle so that only this access is cut
      3, 4, 6: begin
        while (next_context_list < scoreboard.lists_added && feeder_enabled) begin
          @(posedge rclk);
        end
        feeder_enabled = 1'b0;
        while (registers.busy) begin
          @(posedge rclk);
        end
        fork
          begin
            registers.access(1'b0, REG_ID, '0, data, done);
            if (done && data !== ENGINE_ID) begin
              bench_error($sformatf("%s: ID read over the reset returned %h", what, data));
            end
          end
        join_none
        @(posedge rclk);
        #((kind == 3 ? offset * 10.0 : offset * 5.0) * period_ns + (kind == 6 ? $urandom_range(0, 9999) * 0.001 : 0.6));
      end
      default: begin
        #($urandom_range(0, 9999) * 0.001);
      end
    endcase

    core = kind inside {0, 2, 4, 6, 7};
    fabric = kind inside {1, 5, 6, 7, 8};
    port = kind inside {3, 6};
    pulse_resets(core, fabric, port, kind == 6 ? port_minimum : (kind == 7 ? fabric_minimum : core_minimum),
                 kind == 6 ? port_minimum : fabric_minimum, port_minimum);
    outputs.ready_percent = 100;

    if (core || fabric) begin
      recover(core, fabric, what);
    end else begin
      feeder_enabled = 1'b1;
    end
    if (core) begin
      wait_started_lists_closed();
      check_aborted_flag(what);
    end
    if (kind inside {3, 4}) begin
      expect_register(REG_ID, ENGINE_ID, {what, " ID"});
    end

    random_indices($urandom_range(1, 20), $urandom_range(3), list_indices);
    send(random_context(), list_indices);
    wait_idle(what);
    check_reopen(what);
    check_counters(what);
  endtask

  task automatic test_resets_min();
    // Kinds: 0 mrst_n and 1 frst_n on the index crossing, 2 mrst_n and 8 frst_n on the beat count
    // crossing, 3 rrst_n and 4 mrst_n during a register access, 5 frst_n with a beat on fab_out,
    // 6 all three together, 7 mrst_n with frst_n.
    for (int offset = 0; offset < 6; offset++) begin
      minimum_reset_round(0, offset);
      minimum_reset_round(1, offset);
    end
    for (int offset = 0; offset < 4; offset++) begin
      minimum_reset_round(5, offset);
    end
    for (int offset = 0; offset < 8; offset++) begin
      minimum_reset_round(2, offset);
      minimum_reset_round(8, offset);
    end
    for (int offset = 0; offset < 8; offset++) begin
      minimum_reset_round(3, offset);
    end
    for (int offset = 0; offset < 8; offset++) begin
      minimum_reset_round(4, offset);
    end
    for (int round = 0; round < 3; round++) begin
      minimum_reset_round(6, round);
      minimum_reset_round(7, round);
    end
  endtask

  // TEST: WORKLOAD

  // Largest count of events that follow one event by at most the window length. Anchoring the
  // window at an event keeps the one-beat jitter of a synchronized count out of the figure.
  function automatic longint busiest_window(realtime times[$], int counts[$], realtime from_time,
                                            realtime to_time, realtime length);
    longint best = 0;
    longint total = 0;
    int     head;

    head = 0;
    foreach (times[tail]) begin
      if (times[tail] < from_time || times[tail] > to_time) begin
        continue;
      end
      if (head <= tail) begin
        head = tail + 1;
        total = 0;
      end
      while (head < times.size() && times[head] - times[tail] <= length && times[head] <= to_time) begin
        total += counts[head];
        head++;
      end
      if (total > best) begin
        best = total;
      end
      if (tail + 1 < head) begin
        total -= counts[tail + 1];
      end
    end
    return best;
  endfunction

  task automatic test_workload();
    logic [31:0]   list_indices[$];
    list_context_t list_context;
    logic [33:0]   line;
    realtime       phase_start;
    realtime       phase_end;
    longint        peak_indices;
    longint        peak_words;
    longint        elements_before;
    longint        sustained;
    int            pairs;
    int            returns_before;

    // Peak in: lane 0 on lines of pair 0 and lane 1 on lines of pair 1, eight 8-byte elements to a
    // line, every line on its own set, no return until all 480 indices are taken, so each probe
    // allocates or appends and no walker runs. The port count equals dispatch once the index FIFO
    // has filled, so windows are counted from the first refused beat on.
    list_context = make_context(40'h0A_0000_0000, 1'b1);
    controller.hold_returns = 1'b1;
    pairs = 30;
    for (int n = 0; n < pairs; n++) begin
      logic [33:0] even_line;
      logic [33:0] odd_line;

      even_line = make_line(list_context, 2 * n, {1'b0, n[0], 7'(n)});
      odd_line = make_line(list_context, 2 * n + 1, {1'b1, n[0], 7'(n + 64)});
      for (int slot = 0; slot < 8; slot++) begin
        list_indices.push_back(index_in_line(list_context, even_line, slot));
        list_indices.push_back(index_in_line(list_context, odd_line, slot));
      end
    end
    while (next_context_list < scoreboard.lists_added) begin
      @(posedge rclk);
    end
    indices.record = 1'b1;
    indices.first_refusal = 0.0;
    phase_start = $realtime;
    send(list_context, list_indices);
    wait_index_count(list_indices.size(), "workload peak in");
    indices.record = 1'b0;
    if (indices.first_refusal == 0.0) begin
      bench_error("workload: the index port never pushed back, so the peak in was not reached");
    end
    peak_indices = busiest_window(indices.accept_time, indices.accept_lanes, indices.first_refusal,
                                  $realtime, 32.0 * period_ns);
    $display("workload: %0d indices taken in %0.1f ns after the index port first pushed back",
             indices.lanes_accepted, indices.accept_time[indices.accept_time.size() - 1] - indices.first_refusal);

    // Peak out: the 60 lines return oldest first with nothing else running, so both walkers walk
    // eight-waiter chains with no append. The drain passes at most one beat per mclk cycle, so the
    // port count never runs ahead of the reorder writes by more than the chain being walked.
    outputs.record = 1'b1;
    controller.return_order = 3;
    controller.latency_min = 0;
    controller.latency_max = 0;
    controller.hold_returns = 1'b0;
    wait_idle("workload peak");
    outputs.record = 1'b0;
    peak_words = busiest_window(outputs.take_time, outputs.take_words, 0.0, $realtime, 32.0 * period_ns);

    // Sustained: random lists of both sizes, random returns, no back-pressure. Lists are long and
    // keep base[39:32], so a context costs two register accesses and the 100 MHz port keeps ahead.
    controller.return_order = 0;
    controller.latency_min = 20;
    controller.latency_max = 150;
    list_style = 1;
    elements_before = scoreboard.elements_checked;
    phase_start = $realtime;
    for (int n = 0; n < 40; n++) begin
      random_indices($urandom_range(120, 400), $urandom_range(3), list_indices);
      send(make_context({8'h5C, $urandom()}, $urandom_range(1)), list_indices);
    end
    wait_idle("workload random");
    phase_end = $realtime - 20.0 * period_ns;
    sustained = (scoreboard.elements_checked - elements_before) * 1000.0 * period_ns / (phase_end - phase_start);
    check_counters("workload");

    $display("FIGURE peak_indices_per_kcycle %0d", peak_indices * 1000 / 32);
    $display("FIGURE peak_elements_per_kcycle %0d", peak_words / 2 * 1000 / 32);
    $display("FIGURE sustained_elements_per_kcycle %0d", sustained);
    $display("FIGURE cycles %0d", longint'((phase_end - phase_start) / period_ns));
    $display("FIGURE power_start_ns %0d", longint'(phase_start));
    $display("FIGURE power_end_ns %0d", longint'(phase_end));
  endtask

  // SEQUENCE

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);

    fork
      context_feeder();
      counter_watcher();
    join_none

    start_engine();
    case (test_name)
      "smoke":      test_smoke();
      "coalesce":   test_coalesce();
      "collide":    test_collide();
      "missfull":   test_missfull();
      "window":     test_window();
      "contexts":   test_contexts();
      "returns":    test_returns();
      "mreset":     test_mreset();
      "freset":     test_freset();
      "rreset":     test_rreset();
      "resets_min": test_resets_min();
      "workload":   test_workload();
      default:      bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
