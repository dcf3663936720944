// Reorder buffer: walker writes land in mclk, output beats drain in order on fclk.
module reorder_buffer (
  input  logic             mclk,
  input  logic             mclk_rst_n,
  input  logic             flush,
  input  logic [1:0]       rob_write_valid,
  input  logic [1:0][9:0]  rob_write_pos,
  input  logic [1:0]       rob_write_esize,
  input  logic [1:0][63:0] rob_write_data,
  output logic [1:0]       rob_write_ready,
  input  logic [1:0]       record_write,
  input  logic [1:0][7:0]  record_beat,
  input  logic [1:0]       record_last,
  input  logic [1:0][2:0]  record_words,
  output logic [8:0]       drained_beat,
  output logic [1:0]       elements_written,
  output logic             write_queues_empty,
  input  logic             fclk,
  input  logic             fclk_rst_n,
  input  logic             core_reset_n_f,  // mclk reset state, synchronized to fclk
  input  logic             engine_open_f,
  input  logic             list_owed_inc,
  output logic             abort_busy_f,
  output logic             lists_aborted_f,
  output logic             fab_out_valid,
  input  logic             fab_out_ready,
  output logic [127:0]     fab_out_data,
  output logic [3:0]       fab_out_keep,
  output logic             fab_out_last,
  input  logic             scan_en
);

  function automatic logic [1:0] memory_of_slot(input logic [8:0] slot);
    return slot[1:0] ^ slot[3:2] ^ slot[5:4] ^ slot[7:6] ^ {1'b0, slot[8]};
  endfunction

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] gray);
    logic [8:0] value;
    value[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // ==========================================================================
  // WALKER WRITES
  // ==========================================================================

  logic [1:0][8:0]  write_slot;
  logic [1:0][1:0]  write_memory;
  logic [1:0][1:0]  write_half;
  logic [1:0][63:0] write_data;
  logic [1:0]       take;
  logic [3:0]       conflict;
  logic             favor;     // walker that wins the next queue conflict

  for (genvar w = 0; w < 2; w++) begin : g_walker
    assign write_slot[w] = rob_write_pos[w][9:1];
    assign write_memory[w] = memory_of_slot(write_slot[w]);
    assign write_half[w] = rob_write_esize[w] ? 2'b11 : (rob_write_pos[w][0] ? 2'b10 : 2'b01);
    assign write_data[w] = rob_write_esize[w] ? rob_write_data[w] : {2{rob_write_data[w][31:0]}};
  end

  // ==========================================================================
  // WRITE QUEUES
  // ==========================================================================

  logic [3:0][1:0]       queue_valid;
  logic [3:0][1:0][8:0]  queue_slot;
  logic [3:0][1:0][1:0]  queue_half;
  logic [3:0][1:0][63:0] queue_data;

  for (genvar m = 0; m < 4; m++) begin : g_queue
    logic [1:0]       hit;
    logic [1:0]       merge_remaining;
    logic             same_slot;
    logic [1:0]       valid_next;
    logic [1:0][8:0]  slot_next;
    logic [1:0][1:0]  half_next;
    logic [1:0][63:0] data_next;
    logic             queue_clk;
    logic [1:0][8:0]  slot_stored;
    logic [1:0][1:0]  half_stored;
    logic [1:0][63:0] data_stored;

    for (genvar w = 0; w < 2; w++) begin : g_hit
      assign hit[w] = rob_write_valid[w] && write_memory[w] == 2'(m);
      assign merge_remaining[w] = hit[w] && queue_valid[m][1] && queue_slot[m][1] == write_slot[w];
    end

    // The head is written every cycle, so one new entry always fits. Two new entries fit only
    // when the second entry is free or one write merges into it.
    assign same_slot = write_slot[0] == write_slot[1];
    assign conflict[m] = &hit && !same_slot && !(|merge_remaining) && queue_valid[m][1];

    // Next queue contents
    always_comb begin
      logic placed;
      placed = 1'b0;
      valid_next = {1'b0, queue_valid[m][1]};
      slot_next = {queue_slot[m][1], queue_slot[m][1]};
      half_next = {queue_half[m][1], queue_half[m][1]};
      data_next = {queue_data[m][1], queue_data[m][1]};
      for (int w = 0; w < 2; w++) begin
        if (take[w] && hit[w]) begin
          placed = 1'b0;
          for (int k = 0; k < 2; k++) begin
            if (!placed && valid_next[k] && slot_next[k] == write_slot[w]) begin
              half_next[k] = half_next[k] | write_half[w];
              if (write_half[w][0]) begin
                data_next[k][31:0] = write_data[w][31:0];
              end
              if (write_half[w][1]) begin
                data_next[k][63:32] = write_data[w][63:32];
              end
              placed = 1'b1;
            end
          end
          if (!placed) begin
            if (!valid_next[0]) begin
              valid_next[0] = 1'b1;
              slot_next[0] = write_slot[w];
              half_next[0] = write_half[w];
              data_next[0] = write_data[w];
            end else begin
              valid_next[1] = 1'b1;
              slot_next[1] = write_slot[w];
              half_next[1] = write_half[w];
              data_next[1] = write_data[w];
            end
          end
        end
      end
    end

    always_ff @(posedge mclk) begin
      if (!mclk_rst_n || flush) begin
        queue_valid[m] <= '0;
      end else begin
        queue_valid[m] <= valid_next;
      end
    end

    // Queue contents change only on a write or a push
    clock_gate u_gate (
      .clk          (mclk),
      .enable       (queue_valid[m][0] | (|hit)),
      .test_enable  (scan_en),
      .reset_active (~mclk_rst_n),
      .gated_clk    (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (!mclk_rst_n) begin
        slot_stored <= '0;
        half_stored <= '0;
        data_stored <= '0;
      end else begin
        slot_stored <= slot_next;
        half_stored <= half_next;
        data_stored <= data_next;
      end
    end

    assign queue_slot[m] = slot_stored;
    assign queue_half[m] = half_stored;
    assign queue_data[m] = data_stored;
  end

  // Acceptance
  always_comb begin
    rob_write_ready = 2'b11;
    for (int w = 0; w < 2; w++) begin
      if (!flush && conflict[write_memory[w]] && favor != 1'(w)) begin
        rob_write_ready[w] = 1'b0;
      end
    end
  end

  // Writes taken in a flush are dropped
  assign take = flush ? 2'b00 : (rob_write_valid & rob_write_ready);

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      favor <= 1'b0;
      elements_written <= '0;
      write_queues_empty <= 1'b1;
    end else begin
      if (|conflict) begin
        favor <= ~favor;
      end
      elements_written <= 2'(take[0]) + 2'(take[1]);
      write_queues_empty <= ~(|queue_valid);
    end
  end

  // ==========================================================================
  // MEMORIES
  // ==========================================================================

  logic [3:0]       read_enable;
  logic [6:0]       read_row;
  logic [3:0][63:0] read_data;

  for (genvar m = 0; m < 4; m++) begin : g_memory
    sram_2p_128x64 u_sram (
      .write_clk    (mclk),
      .write_enable (queue_valid[m][0]),
      .write_addr   (queue_slot[m][0][8:2]),
      .write_data   (queue_data[m][0]),
      .write_mask   ({{32{queue_half[m][0][1]}}, {32{queue_half[m][0][0]}}}),
      .read_clk     (fclk),
      .read_enable  (read_enable[m]),
      .read_addr    (read_row),
      .read_data    (read_data[m])
    );
  end

  // ==========================================================================
  // COMPLETION
  // ==========================================================================

  logic [1023:0]     word_done;
  logic [1023:0]     word_set;
  logic [255:0]      closed;
  logic [255:0]      closed_set;
  logic [255:0]      beat_done;
  logic [255:0]      head_beat;  // one-hot complete-up-to position
  logic              advance;
  logic [8:0]        complete_ptr;
  logic [8:0]        complete_ptr_next;
  logic [8:0]        crossing_gray;
  logic [255:0][3:0] records;

  // A landing write completes its words, and a closed last beat completes its padding.
  always_comb begin
    logic [8:0] slot;
    logic [1:0] memory;
    for (int s = 0; s < 512; s++) begin
      slot = 9'(s);
      memory = memory_of_slot(slot);
      for (int h = 0; h < 2; h++) begin
        word_set[2*s+h] = queue_valid[memory][0] && queue_slot[memory][0][8:2] == slot[8:2]
                          && queue_half[memory][0][h];
      end
    end
    closed_set = '0;
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < 256; b++) begin
        if (record_write[k] && record_beat[k] == 8'(b)) begin
          closed_set[b] = 1'b1;
          for (int word = 0; word < 4; word++) begin
            if (record_last[k] && 3'(word) >= record_words[k]) begin
              word_set[4*b+word] = 1'b1;
            end
          end
        end
      end
    end
  end

  for (genvar b = 0; b < 256; b++) begin : g_beat
    assign beat_done[b] = &word_done[4*b+3:4*b] & closed[b];
  end

  assign advance = |(head_beat & beat_done);
  assign complete_ptr_next = complete_ptr + 9'(advance);

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n || flush) begin
      word_done <= '0;
      closed <= '0;
      head_beat <= 256'b1;
      complete_ptr <= '0;
      crossing_gray <= '0;
    end else begin
      for (int b = 0; b < 256; b++) begin
        if (advance && head_beat[b]) begin
          word_done[4*b +: 4] <= 4'b0000;
          closed[b] <= 1'b0;
        end else begin
          word_done[4*b +: 4] <= word_done[4*b +: 4] | word_set[4*b +: 4];
          closed[b] <= closed[b] | closed_set[b];
        end
      end
      if (advance) begin
        head_beat <= {head_beat[254:0], head_beat[255]};
      end
      complete_ptr <= complete_ptr_next;
      crossing_gray <= to_gray(complete_ptr_next);
    end
  end

  // The records hold no reset. A core reset would otherwise change a record that the drain can
  // still read in the cycles before the fabric side sees that reset, and a beat is never drained
  // before dispatch has closed it.
  always_ff @(posedge mclk) begin
    for (int k = 0; k < 2; k++) begin
      if (record_write[k]) begin
        records[record_beat[k]] <= {record_last[k], record_words[k]};
      end
    end
  end

  // The count seen by fclk steps by at most one beat per mclk cycle
  crossing_gray_step : assert property (
    @(posedge mclk) disable iff (!mclk_rst_n || flush)
    $countones(crossing_gray ^ $past(crossing_gray)) <= 1
  );

  // Drained position back from fclk
  logic [8:0] drain_gray;
  logic [8:0] drain_gray_sync;

  sync_2ff #(.WIDTH(9)) u_sync_drained (
    .clk (mclk),
    .d   (drain_gray),
    .q   (drain_gray_sync)
  );

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      drained_beat <= '0;
    end else begin
      drained_beat <= from_gray(drain_gray_sync);
    end
  end

  // ==========================================================================
  // DRAIN
  // ==========================================================================

  logic [8:0]        count_gray_sync;
  logic [8:0]        count_gray_f;
  logic [8:0]        drain_ptr;
  logic [8:0]        drain_ptr_next;
  logic              halt;
  logic              available;
  logic              issue;
  logic [1:0]        lower_memory;
  logic              read_valid;
  logic [1:0]        read_lower_memory;
  logic [3:0]        read_record;
  logic              read_move;
  logic [127:0]      read_beat;
  logic [3:0]        read_keep;
  logic              aborting;
  logic [9:0]        lists_owed;
  logic              end_sent;     // a beat with last was taken in the previous cycle
  logic [15:0]       record_high;  // one-hot drain beat [7:4], a copy for the record select
  logic [15:0]       record_low;   // one-hot drain beat [3:0]
  logic [3:0]        record_selected;
  logic [1:0]        skid_valid;
  logic [1:0][132:0] skid_entry;   // {last, keep, data}

  // The beat count takes one stage more than the core reset state, so the drain stops before a
  // count cleared by that reset arrives.
  sync_2ff #(.WIDTH(9)) u_sync_count (
    .clk (fclk),
    .d   (crossing_gray),
    .q   (count_gray_sync)
  );

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      count_gray_f <= '0;
    end else begin
      count_gray_f <= count_gray_sync;
    end
  end

  assign halt = ~core_reset_n_f | aborting;
  assign available = count_gray_f != drain_gray;
  assign read_move = read_valid & ~skid_valid[1] & ~halt;
  assign issue = ~halt & engine_open_f & available & (~read_valid | read_move);
  assign drain_ptr_next = drain_ptr + 9'(issue);

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n || halt) begin
      drain_ptr <= '0;
      drain_gray <= '0;
    end else begin
      drain_ptr <= drain_ptr_next;
      drain_gray <= to_gray(drain_ptr_next);
    end
  end

  // The record select is kept as two one-hot halves of the drain beat, so the 256-way record
  // read is an AND-OR tree without a decoder in front of it.
  always_ff @(posedge fclk) begin
    if (!fclk_rst_n || halt) begin
      record_high <= 16'd1;
      record_low <= 16'd1;
    end else begin
      record_high <= 16'd1 << drain_ptr_next[7:4];
      record_low <= 16'd1 << drain_ptr_next[3:0];
    end
  end

  always_comb begin
    record_selected = '0;
    for (int b = 0; b < 256; b++) begin
      if (record_high[b/16] && record_low[b%16]) begin
        record_selected = record_selected | records[b];
      end
    end
  end

  // Read both slots of the beat
  assign lower_memory = memory_of_slot({drain_ptr[7:0], 1'b0});
  assign read_row = drain_ptr[7:1];

  for (genvar m = 0; m < 4; m++) begin : g_read
    assign read_enable[m] = issue && lower_memory[1] == m[1];
  end

  // The memories hold their read data until the next read, so they form the first drain stage.
  always_ff @(posedge fclk) begin
    if (!fclk_rst_n || halt) begin
      read_valid <= 1'b0;
    end else if (issue) begin
      read_valid <= 1'b1;
    end else if (read_move) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      read_lower_memory <= '0;
      read_record <= '0;
    end else if (issue) begin
      read_lower_memory <= lower_memory;
      read_record <= record_selected;
    end
  end

  // Keep and padding
  always_comb begin
    logic [127:0] beat;
    beat = {read_data[read_lower_memory ^ 2'b01], read_data[read_lower_memory]};
    if (read_record[3]) begin
      read_keep = 4'((5'b00001 << read_record[2:0]) - 5'd1);
    end else begin
      read_keep = 4'b1111;
    end
    for (int word = 0; word < 4; word++) begin
      read_beat[32*word +: 32] = read_keep[word] ? beat[32*word +: 32] : 32'd0;
    end
  end

  // ==========================================================================
  // SKID BUFFER
  // ==========================================================================

  logic [1:0]        skid_valid_next;
  logic [1:0][132:0] skid_entry_next;
  logic              pop;
  logic              end_load;
  logic              load;
  logic [132:0]      load_entry;

  assign pop = skid_valid[0] & fab_out_ready;
  assign end_load = aborting & ~skid_valid[0] & ~end_sent & (lists_owed != '0);
  assign load = read_move | end_load;
  assign load_entry = end_load ? {1'b1, 4'b0000, 128'd0} : {read_record[3], read_keep, read_beat};

  // A beat that was not yet offered is dropped once the core reset is seen.
  always_comb begin
    skid_valid_next = skid_valid;
    skid_entry_next = skid_entry;
    if (halt) begin
      skid_valid_next[1] = 1'b0;
    end
    if (pop) begin
      skid_valid_next[0] = skid_valid_next[1];
      skid_valid_next[1] = 1'b0;
      skid_entry_next[0] = skid_entry[1];
    end
    if (load) begin
      if (!skid_valid_next[0]) begin
        skid_valid_next[0] = 1'b1;
        skid_entry_next[0] = load_entry;
      end else begin
        skid_valid_next[1] = 1'b1;
        skid_entry_next[1] = load_entry;
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      skid_valid <= '0;
      skid_entry <= '0;
    end else begin
      skid_valid <= skid_valid_next;
      skid_entry <= skid_entry_next;
    end
  end

  assign fab_out_valid = fclk_rst_n & skid_valid[0];
  assign fab_out_data = skid_entry[0][127:0];
  assign fab_out_keep = skid_entry[0][131:128];
  assign fab_out_last = skid_entry[0][132];

  // ==========================================================================
  // LISTS OWED AND ABORT
  // ==========================================================================

  // List ends are counted a cycle after the transfer, so fab_out_ready drives only a register.
  // Until then end_sent stands for the missing decrement.
  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      end_sent <= 1'b0;
      lists_owed <= '0;
    end else begin
      end_sent <= pop & skid_entry[0][132];
      lists_owed <= lists_owed + 10'(list_owed_inc) - 10'(end_sent);
    end
  end

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      aborting <= 1'b0;
    end else if (!core_reset_n_f) begin
      aborting <= 1'b1;
    end else if (lists_owed == '0 && !skid_valid[0] && !end_sent) begin
      aborting <= 1'b0;
    end
  end

  // Reported when at least one abort end beat will be sent, and held until the core reopens.
  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      lists_aborted_f <= 1'b0;
    end else if (aborting
                 && lists_owed > 10'(skid_valid[0] & skid_entry[0][132]) + 10'(end_sent)) begin
      lists_aborted_f <= 1'b1;
    end else if (engine_open_f) begin
      lists_aborted_f <= 1'b0;
    end
  end

  assign abort_busy_f = aborting;

endmodule
