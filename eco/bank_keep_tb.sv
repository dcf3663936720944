`timescale 1ns / 1ps

module bank_keep_tb;

  // SETTINGS
  localparam real PERIOD_NS      = 1.0;
  localparam int  RESET_IN_10000 = 3;     // chance of a reset in a cycle
  localparam int  FLUSH_IN_1000  = 2;     // chance of a flush in a cycle
  localparam int  RETURN_PERCENT = 12;
  localparam int  PUSH_PERCENT_0 = 45;
  localparam int  PUSH_PERCENT_1 = 25;
  localparam int  HOLD_PERCENT   = 8;
  localparam int  SETS           = 4;     // few sets and tags, so that probes hit and collide
  localparam int  TAGS           = 3;
`ifdef KEEP_BANK
  localparam logic [1:0] BANK    = 2'(`KEEP_BANK);
`else
  localparam logic [1:0] BANK    = 2'd1;
`endif

  int seed = 1;
  int cycles = 200000;
  int grant_percent = 52;

  // CLOCK AND BOTH PIPELINES
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [1:0]        probe_push = '0;
  logic [1:0][46:0]  probe_entry = '0;
  logic              core_flush = 1'b0;
  logic              return_valid = 1'b0;
  logic [6:0]        return_set = '0;
  logic              waiter_offer = 1'b0;
  logic [7:0]        waiter_free_entry = '0;
  logic              miss_hold = 1'b0;
  logic              waiter_grant;

  typedef struct packed {
    logic        probe_space;
    logic        chain_valid;
    logic [7:0]  chain_head;
    logic [8:0]  chain_count;
    logic        waiter_request;
    logic        waiter_write;
    logic [31:0] waiter_data;
    logic        miss_push;
    logic [33:0] miss_line;
    logic [8:0]  miss_tag;
    logic        table_ready;
    logic        table_empty;
    logic        stat_hit;
    logic        stat_collide;
  } outputs_t;

  outputs_t old_out;
  outputs_t new_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // The grant follows release 1.3's request, as the waiter arbiter grants only a request.
  assign waiter_grant = waiter_offer && old_out.waiter_request;

  bank_pipeline_13 #(.BANK(BANK)) u_release13 (
    .clk               (clk),
    .rst_n             (rst_n),
    .probe_push        (probe_push),
    .probe_entry       (probe_entry),
    .probe_space       (old_out.probe_space),
    .core_flush        (core_flush),
    .return_valid      (return_valid),
    .return_set        (return_set),
    .chain_valid       (old_out.chain_valid),
    .chain_head        (old_out.chain_head),
    .chain_count       (old_out.chain_count),
    .waiter_request    (old_out.waiter_request),
    .waiter_grant      (waiter_grant),
    .waiter_free_entry (waiter_free_entry),
    .waiter_write      (old_out.waiter_write),
    .waiter_data       (old_out.waiter_data),
    .miss_hold         (miss_hold),
    .miss_push         (old_out.miss_push),
    .miss_line         (old_out.miss_line),
    .miss_tag          (old_out.miss_tag),
    .table_ready       (old_out.table_ready),
    .table_empty       (old_out.table_empty),
    .stat_hit          (old_out.stat_hit),
    .stat_collide      (old_out.stat_collide)
  );

  bank_pipeline #(.BANK(BANK)) u_release14 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .probe_push        (probe_push),
    .probe_entry       (probe_entry),
    .probe_space       (new_out.probe_space),
    .core_flush        (core_flush),
    .return_valid      (return_valid),
    .return_set        (return_set),
    .chain_valid       (new_out.chain_valid),
    .chain_head        (new_out.chain_head),
    .chain_count       (new_out.chain_count),
    .waiter_request    (new_out.waiter_request),
    .waiter_grant      (waiter_grant),
    .waiter_free_entry (waiter_free_entry),
    .waiter_write      (new_out.waiter_write),
    .waiter_data       (new_out.waiter_data),
    .miss_hold         (miss_hold),
    .miss_push         (new_out.miss_push),
    .miss_line         (new_out.miss_line),
    .miss_tag          (new_out.miss_tag),
    .table_ready       (new_out.table_ready),
    .table_empty       (new_out.table_empty),
    .stat_hit          (new_out.stat_hit),
    .stat_collide      (new_out.stat_collide)
  );

  // ERRORS
  int    errors = 0;
  int    differences = 0;
  int    unknowns = 0;
  string first_error = "";

  function automatic void bench_error(string message);
    if (errors < 10) begin
      $display("[%0t] ERROR %s", $time, message);
    end
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
  endfunction

  // CHECKS
  // Every output, the operation in the decide stage, its data and the table write are compared in
  // every cycle. Data outputs are checked for unknown bits only while their valid is set, because
  // waiter_data shows the read data of a table that is not yet read after power-up.
  function automatic void check_cycle(int cycle);
    outputs_t old_known;
    outputs_t new_known;
    old_known = old_out;
    new_known = new_out;
    if (!old_out.waiter_write) begin
      old_known.waiter_data = '0;
    end
    if (!new_out.waiter_write) begin
      new_known.waiter_data = '0;
    end

    if (old_out !== new_out) begin
      differences++;
      bench_error($sformatf("cycle %0d: outputs differ, release 1.3 %h, release 1.4 %h", cycle, old_out, new_out));
    end
    if (u_release13.current !== u_release14.current) begin
      differences++;
      bench_error($sformatf("cycle %0d: decided operation differs, release 1.3 %h, release 1.4 %h", cycle,
                            u_release13.current, u_release14.current));
    end
    if ((u_release14.is_probe || u_release14.is_return) && u_release13.data !== u_release14.data) begin
      differences++;
      bench_error($sformatf("cycle %0d: decide data differs for kind %0d set %0d, release 1.3 %h, release 1.4 %h", cycle,
                            u_release14.current.kind, u_release14.current.set, u_release13.data, u_release14.data));
    end
    if (u_release13.table_write !== u_release14.table_write
        || (u_release14.table_write && {u_release13.table_write_set, u_release13.table_write_data}
                                       !== {u_release14.table_write_set, u_release14.table_write_data})) begin
      differences++;
      bench_error($sformatf("cycle %0d: table write differs", cycle));
    end

    if ($isunknown(old_known) || $isunknown(new_known)) begin
      unknowns++;
      bench_error($sformatf("cycle %0d: unknown output bits, release 1.3 %h, release 1.4 %h", cycle, old_out, new_out));
    end
    if (((u_release13.is_probe || u_release13.is_return) && $isunknown(u_release13.data))
        || ((u_release14.is_probe || u_release14.is_return) && $isunknown(u_release14.data))
        || $isunknown({u_release13.current, u_release14.current, u_release13.table_write, u_release14.table_write})) begin
      unknowns++;
      bench_error($sformatf("cycle %0d: unknown bits in the decide stage", cycle));
    end
  endfunction

  // COUNTS
  // A held cycle holds a probe or replay for the waiter port. A held cycle after a bypass holds the
  // same operation that was held in the cycle before with its data taken from the bypass, so its
  // data must come from a new read, not from the read that returned the row before the write.
  int held_cycles = 0;
  int kept_reads = 0;
  int kept_replays = 0;
  int held_after_bypass = 0;
  int old_reads = 0;
  int new_reads = 0;
  int flushes = 0;
  int resets = 0;
  int returns = 0;

  logic held_with_bypass = 1'b0;
  logic [57:0] held_operation = '0;       // op_t of the decide stage

  function automatic void count_cycle();
    logic held_now;
    held_now = u_release14.is_probe && !waiter_grant;
    if (held_now) begin
      held_cycles++;
    end
    if (held_now && held_with_bypass && u_release14.current === held_operation) begin
      held_after_bypass++;
    end
    if (u_release14.keep_read) begin
      kept_reads++;
    end
    if (u_release14.keep_read && u_release14.current.kind == u_release14.OP_REPLAY) begin
      kept_replays++;
    end
    if (u_release13.table_read) begin
      old_reads++;
    end
    if (u_release14.table_read) begin
      new_reads++;
    end
    held_with_bypass = held_now && u_release14.bypass_hit;
    held_operation = u_release14.current;
  endfunction

  // STIMULUS
  // Sets whose miss was pushed and not yet returned. A return only ever names one of them, as the
  // return stage does, since a return for a free entry trips the pipeline's own assertion.
  logic [127:0] outstanding = '0;

  task automatic drive_cycle();
    if (old_out.miss_push && rst_n) begin
      outstanding[old_out.miss_tag[6:0]] = 1'b1;
    end

    if (!rst_n) begin
      rst_n = $urandom_range(0, 3) == 0;
    end else if ($urandom_range(0, 9999) < RESET_IN_10000) begin
      rst_n = 1'b0;
      outstanding = '0;
      resets++;
    end

    if (core_flush) begin
      core_flush = $urandom_range(0, 3) != 0;
    end else if ($urandom_range(0, 999) < FLUSH_IN_1000) begin
      core_flush = 1'b1;
      flushes++;
    end

    return_valid = 1'b0;
    if (rst_n && outstanding != '0 && $urandom_range(0, 99) < RETURN_PERCENT) begin
      int set;
      set = $urandom_range(0, 127);
      while (!outstanding[set]) begin
        set = (set + 1) % 128;
      end
      return_valid = 1'b1;
      return_set = 7'(set);
      outstanding[set] = 1'b0;
      returns++;
    end

    // Dispatch pushes only into free queue space and never in a flush.
    for (int lane = 0; lane < 2; lane++) begin
      logic [46:0] entry;
      entry = {$urandom, $urandom};
      entry[31:25] = 7'($urandom_range(0, SETS - 1));
      entry[24:0] = 25'($urandom_range(0, TAGS - 1));
      probe_entry[lane] = entry;
    end
    probe_push = '0;
    if (old_out.probe_space && !core_flush) begin
      probe_push[0] = $urandom_range(0, 99) < PUSH_PERCENT_0;
      probe_push[1] = $urandom_range(0, 99) < PUSH_PERCENT_1;
    end

    waiter_offer = $urandom_range(0, 99) < grant_percent;
    miss_hold = $urandom_range(0, 99) < HOLD_PERCENT;
    waiter_free_entry = 8'($urandom);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("grant_percent=%d", grant_percent));
    void'($urandom(seed));
    $display("test bank_keep seed %0d cycles %0d grant %0d%% bank %0d", seed, cycles, grant_percent, BANK);
    if ($bits(held_operation) != $bits(u_release14.current)) begin
      $fatal(1, "BENCH FAIL the decide operation has %0d bits, the bench holds %0d", $bits(u_release14.current),
             $bits(held_operation));
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_cycle(cycle);
      count_cycle();
      drive_cycle();
    end

    if (held_after_bypass == 0) begin
      bench_error("no held cycle after a bypass");
    end
    if (kept_reads == 0) begin
      bench_error("no kept read");
    end

    $display("bank_keep: cycles %0d held %0d kept %0d held_after_bypass %0d", cycles, held_cycles, kept_reads,
             held_after_bypass);
    $display("bank_keep: table reads release 1.3 %0d release 1.4 %0d, kept by replays %0d, resets %0d flushes %0d returns %0d",
             old_reads, new_reads, kept_replays, resets, flushes, returns);
    $display("bank_keep: differences %0d unknown %0d", differences, unknowns);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  end

endmodule
