// Dispatch of index beats: contexts, output positions, beat records, bank steering and flush control.
module bank_dispatch (
  input  logic             mclk,
  input  logic             mclk_rst_n,
  input  logic             fabric_reset_n_m,  // fclk reset state, synchronized to mclk
  input  logic             beat_valid,
  input  logic [63:0]      beat_data,
  input  logic [1:0]       beat_keep,
  input  logic             beat_last,
  output logic             beat_pop,
  output logic             ingress_open,
  input  logic             ctx_valid,
  input  logic [39:0]      ctx_base,
  input  logic             ctx_esize,
  input  logic             ctx_ordered,
  output logic             ctx_pop,
  output logic             hash_valid,
  output logic [1:0]       hash_keep,
  output logic [1:0][31:0] hash_index,
  output logic [39:0]      hash_base,
  output logic             hash_esize,
  output logic [1:0][9:0]  hash_pos,
  input  logic             hashed_valid,
  input  logic [1:0]       hashed_keep,
  input  logic [1:0][1:0]  hashed_bank,
  input  logic [1:0][46:0] hashed_probe,
  output logic [3:0][1:0]  probe_push,
  output logic [1:0][46:0] probe_entry,
  input  logic [3:0]       probe_space,
  output logic [1:0]       record_write,
  output logic [1:0][7:0]  record_beat,
  output logic [1:0]       record_last,
  output logic [1:0][2:0]  record_words,
  input  logic [8:0]       drained_beat,
  input  logic [1:0]       elements_written,
  input  logic             write_queues_empty,
  output logic             core_flush,
  input  logic [3:0]       table_ready,
  input  logic [3:0]       table_empty,
  input  logic             miss_empty,
  input  logic             return_empty,
  input  logic [1:0]       walker_idle,
  input  logic [1:0]       waiters_free_all,
  output logic             flushing,
  output logic [1:0]       stat_indices,
  output logic             stat_list
);

  localparam int STEER_DEPTH = 5;   // a beat holds its credit for five cycles at full rate

  // ==========================================================================
  // FLUSH AND TABLE CLEAR
  // ==========================================================================

  logic clearing;
  logic flush_active;
  logic flush_next;
  logic core_idle;

  assign clearing = ~(&table_ready);
  assign core_idle = (&table_empty) & miss_empty & return_empty & (&walker_idle) & (&waiters_free_all)
                     & write_queues_empty;
  assign flush_next = ~fabric_reset_n_m | (flush_active & ~core_idle);

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      flush_active <= 1'b0;
    end else begin
      flush_active <= flush_next;
    end
  end

  assign core_flush = flush_active;
  assign flushing = flush_active | clearing;

  // The port opens in the cycle that a flush ends, one cycle after the end of a table clear.
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      ingress_open <= 1'b0;
    end else begin
      ingress_open <= ~clearing & ~flush_next;
    end
  end

  // ==========================================================================
  // BEAT ACCEPTANCE
  // ==========================================================================

  logic        in_list;
  logic [39:0] list_base;
  logic        list_esize;
  logic [10:0] cursor;      // next output word, {wrap, beat, word}
  logic        pending;     // the beat before the cursor belongs to the open list and is not closed
  logic [10:0] outstanding; // elements dispatched and not yet written
  logic [2:0]  in_flight;   // beats in the hash pipeline and steering queue

  logic        starting;
  logic        esize;
  logic [2:0]  element_words;
  logic [1:0]  count;
  logic [2:0]  beat_words;
  logic        context_ok;
  logic        window_ok;
  logic        credit_ok;
  logic        accept;
  logic [8:0]  cursor_beat;
  logic [8:0]  window_used;

  assign starting = ~in_list;
  assign esize = starting ? ctx_esize : list_esize;
  assign element_words = esize ? 3'd2 : 3'd1;
  assign count = 2'(beat_keep[0]) + 2'(beat_keep[1]);
  assign beat_words = count == 2'd2 ? (element_words << 1) : (count == 2'd1 ? element_words : 3'd0);

  // An ordered list waits at its first beat until every earlier element is written.
  assign context_ok = ~starting | (ctx_valid & (~ctx_ordered | outstanding == '0));

  // One beat of the window is kept free, because a beat can close the open beat and the next one.
  assign cursor_beat = cursor[10:2];
  assign window_used = cursor_beat - drained_beat;
  assign window_ok = window_used < 9'd255;
  assign credit_ok = count == 2'd0 || in_flight < 3'(STEER_DEPTH);

  assign accept = beat_valid & ingress_open & ~flush_active & context_ok & window_ok & credit_ok;
  assign beat_pop = accept;
  assign ctx_pop = accept & starting;

  // ==========================================================================
  // POSITIONS AND RECORDS
  // ==========================================================================

  logic [10:0] cursor_after;
  logic [9:0]  cursor_last;
  logic [10:0] cursor_next;
  logic [1:0]  cursor_word;
  logic [8:0]  after_beat;
  logic        has_tail;
  logic        close_full;
  logic [7:0]  full_beat;
  logic [7:0]  tail_beat;
  logic [2:0]  tail_words;
  logic [9:0]  lane1_pos;

  assign cursor_word = cursor[1:0];
  assign cursor_after = cursor + 11'(beat_words);
  assign cursor_last = cursor_after[9:0] - 10'd1;
  assign after_beat = cursor_after[10:2];
  assign has_tail = count != 2'd0 || pending;
  assign lane1_pos = cursor[9:0] + (beat_keep[0] ? 10'(element_words) : 10'd0);

  // A full beat is closed when an element goes beyond it. It is the pending beat when the cursor
  // sits on a boundary, otherwise the cursor's beat once this beat's elements spill out of it.
  assign close_full = count != 2'd0
                      && (cursor_word == 2'd0 ? pending : (3'(cursor_word) + beat_words > 3'd4));
  assign full_beat = cursor_word == 2'd0 ? cursor[9:2] - 8'd1 : cursor[9:2];

  // The last beat of a list carries the list end, and an empty list takes a beat of its own.
  assign tail_beat = has_tail ? cursor_last[9:2] : cursor[9:2];
  assign tail_words = has_tail ? 3'(cursor_last[1:0]) + 3'd1 : 3'd0;

  always_comb begin
    if (!beat_last) begin
      cursor_next = cursor_after;
    end else if (has_tail) begin
      cursor_next = cursor_after[1:0] == 2'd0 ? cursor_after : {after_beat + 9'd1, 2'b00};
    end else begin
      cursor_next = cursor + 11'd4;
    end
  end

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n || flush_active) begin
      in_list <= 1'b0;
      cursor <= '0;
      pending <= 1'b0;
    end else if (accept) begin
      in_list <= ~beat_last;
      cursor <= cursor_next;
      pending <= ~beat_last & has_tail;
    end
  end

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      list_base <= '0;
      list_esize <= 1'b0;
    end else if (ctx_pop) begin
      list_base <= ctx_base;
      list_esize <= ctx_esize;
    end
  end

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n || flush_active) begin
      record_write <= '0;
    end else begin
      record_write <= {accept & beat_last, accept & close_full};
    end
  end

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      record_beat <= '0;
      record_last <= '0;
      record_words <= '0;
    end else if (accept) begin
      record_beat <= {tail_beat, full_beat};
      record_last <= 2'b10;
      record_words <= {tail_words, 3'd4};
    end
  end

  // Elements in flight
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n || flush_active) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 11'(accept ? count : 2'd0) - 11'(elements_written);
    end
  end

  // Statistics
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      stat_indices <= '0;
      stat_list <= 1'b0;
    end else begin
      stat_indices <= accept ? count : 2'd0;
      stat_list <= accept & beat_last;
    end
  end

  // ==========================================================================
  // HASH ISSUE
  // ==========================================================================

  logic issue;

  assign issue = accept && count != 2'd0;

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n || flush_active) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= issue;
    end
  end

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      hash_keep <= '0;
      hash_index <= '0;
      hash_base <= '0;
      hash_esize <= 1'b0;
      hash_pos <= '0;
    end else if (accept) begin
      hash_keep <= beat_keep;
      hash_index <= beat_data;
      hash_base <= starting ? ctx_base : list_base;
      hash_esize <= esize;
      hash_pos <= {lane1_pos, cursor[9:0]};
    end
  end

  // ==========================================================================
  // BANK STEERING
  // ==========================================================================

  logic [STEER_DEPTH-1:0]        steer_valid;
  logic [STEER_DEPTH-1:0][99:0]  steer_entry;   // {keep, bank[1:0], probe[1:0]}
  logic [STEER_DEPTH-1:0]        steer_valid_next;
  logic [STEER_DEPTH-1:0][99:0]  steer_entry_next;
  logic [1:0]                    head_keep;
  logic [1:0][1:0]               head_bank;
  logic [1:0]                    lane_ok;
  logic                          steer_pop;

  assign head_keep = steer_entry[0][99:98];
  assign head_bank = steer_entry[0][97:94];
  assign probe_entry = steer_entry[0][93:0];

  // A beat moves only when every bank that it targets can take two probes, and never in a flush.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign lane_ok[lane] = ~head_keep[lane] | probe_space[head_bank[lane]];
  end

  assign steer_pop = steer_valid[0] & (&lane_ok) & ~flush_active;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar lane = 0; lane < 2; lane++) begin : g_push
      assign probe_push[b][lane] = steer_pop && head_keep[lane] && head_bank[lane] == 2'(b);
    end
  end

  always_comb begin
    logic placed;
    placed = 1'b0;
    steer_valid_next = steer_valid;
    steer_entry_next = steer_entry;
    if (steer_pop) begin
      steer_valid_next = {1'b0, steer_valid[STEER_DEPTH-1:1]};
      steer_entry_next = {steer_entry[STEER_DEPTH-1], steer_entry[STEER_DEPTH-1:1]};
    end
    if (hashed_valid) begin
      for (int i = 0; i < STEER_DEPTH; i++) begin
        if (!placed && !steer_valid_next[i]) begin
          steer_valid_next[i] = 1'b1;
          steer_entry_next[i] = {hashed_keep, hashed_bank, hashed_probe};
          placed = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n || flush_active) begin
      steer_valid <= '0;
      in_flight <= '0;
    end else begin
      steer_valid <= steer_valid_next;
      in_flight <= in_flight + 3'(issue) - 3'(steer_pop);
    end
  end

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      steer_entry <= '0;
    end else begin
      steer_entry <= steer_entry_next;
    end
  end

endmodule
