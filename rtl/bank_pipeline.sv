// Bank pipeline with its pending-line table, bank queue and replay queue.
module bank_pipeline #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        probe_push,
  input  logic [1:0][46:0]  probe_entry,
  output logic              probe_space,
  input  logic              core_flush,
  input  logic              return_valid,
  input  logic [6:0]        return_set,
  output logic              chain_valid,
  output logic [7:0]        chain_head,
  output logic [8:0]        chain_count,
  output logic              waiter_request,
  input  logic              waiter_grant,
  input  logic [7:0]        waiter_free_entry,
  output logic              waiter_write,
  output logic [31:0]       waiter_data,
  input  logic              miss_hold,
  output logic              miss_push,
  output logic [33:0]       miss_line,
  output logic [8:0]        miss_tag,
  output logic              table_ready,
  output logic              table_empty,
  output logic              stat_hit,
  output logic              stat_collide
);

  localparam logic [1:0] STATE_FREE    = 2'b00;
  localparam logic [1:0] STATE_PENDING = 2'b01;

  typedef struct packed {
    logic        esize;
    logic [9:0]  pos;
    logic [3:0]  offset;
    logic [6:0]  set;
    logic [24:0] tag;
  } probe_t;

  typedef struct packed {
    logic [19:0] spare;
    logic [8:0]  count;
    logic [7:0]  head;
    logic [1:0]  state;
    logic [24:0] tag;
  } entry_t;

  typedef enum logic [1:0] {
    OP_IDLE   = 2'd0,
    OP_RETURN = 2'd1,
    OP_REPLAY = 2'd2,
    OP_PROBE  = 2'd3
  } op_kind_t;

  typedef struct packed {
    op_kind_t    kind;
    logic [1:0]  slot;       // replay slot of a replay
    logic [6:0]  set;
    probe_t      probe;
  } op_t;

  // DECLARATIONS
  logic              clearing;            // table clear after reset
  logic [6:0]        clear_index;

  probe_t [7:0]      queue;
  logic [2:0]        queue_head;
  logic [3:0]        queue_count;
  logic [1:0]        push_count;
  logic [2:0]        push_slot_0;
  logic [2:0]        push_slot_1;
  probe_t            queue_first;
  probe_t            queue_second;

  probe_t [3:0]      replay;
  logic [3:0]        replay_valid;
  logic [3:0]        replay_ready;
  logic [5:0]        replay_first_older;  // bit per slot pair k < l: slot k collided first
  logic [3:0][3:0]   replay_older_than;   // [k][l]: slot l collided before slot k
  logic              replay_full;
  logic [1:0]        replay_free_slot;
  logic [3:0]        replay_wake;
  logic [3:0]        replay_base;

  op_t               current;             // operation in the decide stage
  op_t               next_consumed;       // next operation if the current one leaves
  op_t               next_held;           // next operation if the current one is held
  op_t               next;

  entry_t            read_data;
  entry_t            bypass_entry;
  logic              bypass_hit;          // the decide reads the entry written at its read edge
  logic              bypass_tag_match;
  entry_t            data;
  logic              data_pending;
  logic              tag_match;
  logic [8:0]        count_plus_one;

  logic              is_return;
  logic              is_probe;            // new probe or replay, outside a flush
  logic              want_allocate;
  logic              want_append;
  logic              want_collide;
  logic              held;
  logic              held_if_match;
  logic              held_if_other;
  logic [6:0]        read_set;
  logic [6:0]        read_set_if_match;
  logic [6:0]        read_set_if_other;
  logic              do_allocate;
  logic              do_append;
  logic              do_collide;
  logic              queue_pop;

  logic              table_write;
  logic [6:0]        table_write_set;
  entry_t            table_write_data;
  logic              table_read;

  logic [7:0]        pending_count;
  logic [33:0]       current_line;
  logic [44:0]       unused_fields;      // spare bits, and a tag that is compared before the bypass

  // TABLE CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
      table_ready <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 7'd1;
      if (clear_index == 7'd127) begin
        clearing <= 1'b0;
        table_ready <= 1'b1;
      end
    end
  end

  // BANK QUEUE
  assign push_count   = 2'(probe_push[0]) + 2'(probe_push[1]);
  assign push_slot_0  = queue_head + queue_count[2:0];
  assign push_slot_1  = push_slot_0 + 3'(probe_push[0]);
  assign queue_first  = queue[queue_head];
  assign queue_second = queue[queue_head + 3'd1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue <= '0;
      queue_head <= '0;
      queue_count <= '0;
      probe_space <= 1'b0;
    end else if (core_flush) begin
      queue_head <= '0;
      queue_count <= '0;
      probe_space <= 1'b1;
    end else begin
      if (probe_push[0]) begin
        queue[push_slot_0] <= probe_entry[0];
      end
      if (probe_push[1]) begin
        queue[push_slot_1] <= probe_entry[1];
      end
      queue_head <= queue_head + 3'(queue_pop);
      queue_count <= queue_count + 4'(push_count) - 4'(queue_pop);
      // The pop of this cycle is not counted, to keep it off the bank loop.
      probe_space <= queue_count + 4'(push_count) <= 4'd6;
    end
  end

  // REPLAY QUEUE STATE
  assign replay_full = &replay_valid;

  always_comb begin
    replay_free_slot = 2'd3;
    for (int k = 2; k >= 0; k--) begin
      if (!replay_valid[k]) begin
        replay_free_slot = 2'(k);
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < 4; l++) begin
        if (l < k) begin
          replay_older_than[k][l] = replay_first_older[replay_pair(l, k)];
        end else if (l > k) begin
          replay_older_than[k][l] = !replay_first_older[replay_pair(k, l)];
        end else begin
          replay_older_than[k][l] = 1'b0;
        end
      end
    end
  end

  function automatic int replay_pair(input int k, input int l);
    return k * 4 - (k * (k + 1)) / 2 + (l - k - 1);
  endfunction

  // A return in the decide stage wakes the replays of its set in the same cycle.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      replay_wake[k] = current.kind == OP_RETURN && replay[k].set == current.set;
      replay_base[k] = replay_valid[k] && (replay_ready[k] || replay_wake[k]) && !core_flush;
    end
  end

  // NEXT OPERATION
  // Both choices are formed from registers, and the decision only picks one of them at the end.
  function automatic op_t choose(input logic [3:0] replay_candidate, input logic queue_valid,
                                 input probe_t queue_probe);
    logic [3:0] pick;
    choose = '0;
    for (int k = 0; k < 4; k++) begin
      pick[k] = replay_candidate[k] && !(|(replay_candidate & replay_older_than[k]));
    end
    if (return_valid) begin
      choose.kind = OP_RETURN;
      choose.set = return_set;
    end else if (|replay_candidate) begin
      choose.kind = OP_REPLAY;
      for (int k = 0; k < 4; k++) begin
        if (pick[k]) begin
          choose.slot = 2'(k);
          choose.probe = replay[k];
          choose.set = replay[k].set;
        end
      end
    end else if (queue_valid && !core_flush) begin
      choose.kind = OP_PROBE;
      choose.probe = queue_probe;
      choose.set = queue_probe.set;
    end
  endfunction

  always_comb begin
    logic [3:0] own_slot;
    own_slot = '0;
    if (current.kind == OP_REPLAY) begin
      own_slot[current.slot] = 1'b1;
    end
    if (current.kind == OP_PROBE) begin
      next_consumed = choose(replay_base & ~own_slot, queue_count >= 4'd2, queue_second);
    end else begin
      next_consumed = choose(replay_base & ~own_slot, queue_count != 4'd0, queue_first);
    end
    next_held = choose(replay_base, queue_count != 4'd0, queue_first);
    next = held ? next_held : next_consumed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      current <= '0;
    end else begin
      current <= next;
    end
  end

  // TABLE
  assign read_set_if_match = held_if_match ? next_held.set : next_consumed.set;
  assign read_set_if_other = held_if_other ? next_held.set : next_consumed.set;
  assign read_set          = tag_match ? read_set_if_match : read_set_if_other;

  // The read enable looks only at registers, so it may read for an operation that is then held.
  assign table_read = !clearing && (return_valid || (|replay_base) || queue_count != 4'd0);

  sram_2p_128x64 u_table (
    .write_clk    (clk),
    .write_enable (table_write),
    .write_addr   (table_write_set),
    .write_data   (table_write_data),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (table_read),
    .read_addr    (read_set),
    .read_data    (read_data)
  );

  // BYPASS
  // The table returns the old row when it is written at the read edge, so the decide takes the
  // entry it wrote itself in the cycle before. A write means the decided operation leaves, so the
  // compare uses that choice alone and the bypass select is a flop, not a loop path. The tag
  // compare against the written entry is made ahead too, so the bypass mux is not in front of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_hit <= 1'b0;
      bypass_tag_match <= 1'b0;
      bypass_entry <= '0;
    end else begin
      bypass_hit <= table_write && !clearing && next_consumed.set == current.set;
      bypass_tag_match <= table_write_data.tag == next_consumed.probe.tag;
      bypass_entry <= table_write_data;
    end
  end

  assign data = bypass_hit ? bypass_entry : read_data;

  // DECIDE
  assign unused_fields  = {data.spare, data.tag};
  assign data_pending   = data.state == STATE_PENDING;
  assign tag_match      = bypass_hit ? bypass_tag_match : read_data.tag == current.probe.tag;
  assign count_plus_one = data.count + 9'd1;

  assign is_return = current.kind == OP_RETURN;
  assign is_probe  = (current.kind == OP_PROBE || current.kind == OP_REPLAY) && !core_flush;

  assign want_allocate = !data_pending;
  assign want_append   = data_pending && tag_match;
  assign want_collide  = data_pending && !tag_match;

  // Held, worked out for both results of the tag compare, so that the compare drives one mux.
  assign held_if_match = is_probe && (!waiter_grant || (want_allocate && miss_hold));
  assign held_if_other = is_probe && (!waiter_grant || (want_allocate && miss_hold)
                                   || (data_pending && current.kind == OP_PROBE && replay_full));
  assign held          = tag_match ? held_if_match : held_if_other;

  assign do_allocate = is_probe && !held && want_allocate;
  assign do_append   = is_probe && !held && want_append;
  assign do_collide  = is_probe && !held && want_collide;
  assign queue_pop   = current.kind == OP_PROBE && is_probe && !held;

  // TABLE WRITE
  always_comb begin
    table_write_data = '0;
    if (clearing) begin
      table_write = 1'b1;
      table_write_set = clear_index;
    end else begin
      table_write = is_return || do_allocate || do_append;
      table_write_set = current.set;
      if (is_return) begin
        table_write_data.state = STATE_FREE;
      end else begin
        table_write_data.tag = current.probe.tag;
        table_write_data.state = STATE_PENDING;
        table_write_data.head = waiter_free_entry;
        table_write_data.count = want_allocate ? 9'd1 : count_plus_one;
      end
    end
  end

  // WAITER PORT
  assign waiter_request = is_probe;
  assign waiter_write   = do_allocate || do_append;
  assign waiter_data    = {9'd0, current.probe.esize, current.probe.pos, current.probe.offset, data.head};

  // REPLAY QUEUE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay <= '0;
      replay_valid <= '0;
      replay_ready <= '0;
      replay_first_older <= '0;
    end else if (core_flush) begin
      replay_valid <= '0;
      replay_ready <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (replay_wake[k]) begin
          replay_ready[k] <= 1'b1;
        end
      end
      if (current.kind == OP_REPLAY && (do_allocate || do_append)) begin
        replay_valid[current.slot] <= 1'b0;
        replay_ready[current.slot] <= 1'b0;
      end
      if (current.kind == OP_REPLAY && do_collide) begin
        replay_ready[current.slot] <= 1'b0;
      end
      if (current.kind == OP_PROBE && do_collide) begin
        replay[replay_free_slot] <= current.probe;
        replay_valid[replay_free_slot] <= 1'b1;
        replay_ready[replay_free_slot] <= 1'b0;
        for (int k = 0; k < 4; k++) begin
          for (int l = k + 1; l < 4; l++) begin
            if (l == int'(replay_free_slot)) begin
              replay_first_older[replay_pair(k, l)] <= 1'b1;
            end else if (k == int'(replay_free_slot)) begin
              replay_first_older[replay_pair(k, l)] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // MISS PUSH
  // The line is rebuilt from the tag and the fold, which the bank and set fix.
  assign current_line = {current.probe.tag,
                         {current.set, BANK[0], BANK[1]} ^ current.probe.tag[8:0]
                         ^ current.probe.tag[17:9] ^ {2'b00, current.probe.tag[24:18]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_push <= 1'b0;
      miss_line <= '0;
      miss_tag <= '0;
    end else begin
      miss_push <= do_allocate;
      if (do_allocate) begin
        miss_line <= current_line;
        miss_tag <= {BANK, current.set};
      end
    end
  end

  // CHAIN TO THE WALKER
  // A return for an entry that is not pending hands over an empty chain, so the walker drops its
  // staged line instead of waiting for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
      chain_head <= '0;
      chain_count <= '0;
    end else begin
      chain_valid <= is_return;
      if (is_return) begin
        chain_head <= data.head;
        chain_count <= data_pending ? data.count : 9'd0;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
      stat_hit <= 1'b0;
      stat_collide <= 1'b0;
    end else begin
      stat_hit <= do_append;
      stat_collide <= do_collide;
      if (miss_push && !(chain_valid && chain_count != 9'd0)) begin
        pending_count <= pending_count + 8'd1;
      end else if (!miss_push && chain_valid && chain_count != 9'd0) begin
        pending_count <= pending_count - 8'd1;
      end
    end
  end

  assign table_empty = pending_count == 8'd0 && !miss_push && current.kind == OP_IDLE;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!is_return || data_pending);
      assert (!waiter_write || waiter_grant);
    end
  end

endmodule
