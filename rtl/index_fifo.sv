// Eight-beat asynchronous FIFO that carries index beats from fclk into mclk.
module index_fifo (
  input  logic        fclk,
  input  logic        fclk_rst_n,
  input  logic        core_reset_n_f,   // mclk reset state, synchronized to fclk
  input  logic        abort_busy_f,
  input  logic        fab_idx_valid,
  output logic        fab_idx_ready,
  input  logic [63:0] fab_idx_data,
  input  logic [1:0]  fab_idx_keep,
  input  logic        fab_idx_last,
  output logic        list_owed_inc,
  output logic        engine_open_f,
  input  logic        mclk,
  input  logic        mclk_rst_n,
  input  logic        fabric_reset_n_m, // fclk reset state, synchronized to mclk
  input  logic        ingress_open,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [1:0]  beat_keep,
  output logic        beat_last,
  input  logic        beat_pop,
  input  logic        scan_en
);

  localparam int BEAT_BITS = 67;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // ==========================================================================
  // FABRIC SIDE
  // ==========================================================================

  logic                 open_sync;
  logic                 seen_closed;
  logic                 abort_seen;
  logic                 abort_entry;
  logic                 in_list;
  logic                 drop;
  logic                 accept;
  logic                 store;
  logic                 space;
  logic                 in_valid;
  logic [BEAT_BITS-1:0] in_beat;
  logic [3:0]           write_ptr;
  logic [3:0]           write_ptr_next;
  logic [3:0]           write_gray;
  logic [3:0]           read_gray;       // driven on the core side
  logic [3:0]           read_gray_sync;
  logic [3:0]           used;

  sync_2ff u_sync_open (
    .clk (fclk),
    .d   (ingress_open),
    .q   (open_sync)
  );

  // The port opens only after the core has been seen closed since the last reset, so a short
  // reset cannot reopen it on the core's state from before.
  always_ff @(posedge fclk) begin
    if (!fclk_rst_n || !core_reset_n_f) begin
      seen_closed <= 1'b0;
    end else if (!open_sync) begin
      seen_closed <= 1'b1;
    end
  end

  assign engine_open_f = seen_closed & open_sync & core_reset_n_f;

  // Port handshake
  assign fab_idx_ready = fclk_rst_n & (drop | (space & engine_open_f & ~abort_busy_f));
  assign accept = fab_idx_valid & fab_idx_ready;
  assign store = accept & ~drop;

  // Abort of the list in progress
  assign abort_entry = ~core_reset_n_f & ~abort_seen;

  // Ready is low in the entry cycle, because engine_open_f falls with core_reset_n_f and drop is
  // not yet set, so no beat is taken while the list in progress is counted.
  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      abort_seen <= 1'b0;
      in_list <= 1'b0;
      drop <= 1'b0;
      list_owed_inc <= 1'b0;
    end else begin
      abort_seen <= ~core_reset_n_f;
      if (accept) begin
        in_list <= ~fab_idx_last;
      end
      if (abort_entry && in_list) begin
        drop <= 1'b1;
      end else if (accept && fab_idx_last) begin
        drop <= 1'b0;
      end
      list_owed_inc <= (accept & fab_idx_last & ~drop) | (abort_entry & in_list);
    end
  end

  // Input register
  always_ff @(posedge fclk) begin
    if (!fclk_rst_n || !core_reset_n_f) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= store;
    end
  end

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      in_beat <= '0;
    end else if (accept) begin
      in_beat <= {fab_idx_last, fab_idx_keep, fab_idx_data};
    end
  end

  // Write pointer
  assign write_ptr_next = write_ptr + 4'(in_valid);

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n || !core_reset_n_f) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      write_gray <= to_gray(write_ptr_next);
    end
  end

  // Read pointer from mclk
  // A read pointer cleared by a core reset can arrive here with the reset state at the earliest,
  // and the port is closed from then on, so two stages suffice on this side.
  sync_2ff #(.WIDTH(4)) u_sync_read_ptr (
    .clk (fclk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // Space for a beat taken now, counting the one in the input register
  assign used = write_ptr_next - from_gray(read_gray_sync);
  assign space = used < 4'd8;

  // ==========================================================================
  // STORAGE
  // ==========================================================================

  logic [7:0][BEAT_BITS-1:0] entries;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] entry;

    clock_gate u_gate (
      .clk          (fclk),
      .enable       (in_valid && write_ptr[2:0] == 3'(i)),
      .test_enable  (scan_en),
      .reset_active (~fclk_rst_n),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!fclk_rst_n) begin
        entry <= '0;
      end else begin
        entry <= in_beat;
      end
    end

    assign entries[i] = entry;
  end

  // ==========================================================================
  // CORE SIDE
  // ==========================================================================

  logic [3:0]           read_ptr;
  logic [3:0]           read_ptr_next;
  logic [3:0]           write_gray_sync;
  logic [3:0]           write_gray_m;
  logic                 reading;
  logic                 empty;
  logic                 load;
  logic                 out_valid;
  logic [BEAT_BITS-1:0] out_beat;

  sync_2ff #(.WIDTH(4)) u_sync_write_ptr (
    .clk (mclk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      write_gray_m <= '0;
    end else begin
      write_gray_m <= write_gray_sync;
    end
  end

  // The read side runs only while the core takes indices and the fabric side is out of reset.
  assign reading = ingress_open & fabric_reset_n_m;
  assign empty = write_gray_m == read_gray;
  assign load = reading & ~empty & (~out_valid | beat_pop);
  assign read_ptr_next = read_ptr + 4'(load);

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n || !reading) begin
      read_ptr <= '0;
      read_gray <= '0;
      out_valid <= 1'b0;
    end else begin
      read_ptr <= read_ptr_next;
      read_gray <= to_gray(read_ptr_next);
      if (load) begin
        out_valid <= 1'b1;
      end else if (beat_pop) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      out_beat <= '0;
    end else if (load) begin
      out_beat <= entries[read_ptr[2:0]];
    end
  end

  assign beat_valid = out_valid;
  assign beat_data = out_beat[63:0];
  assign beat_keep = out_beat[65:64];
  assign beat_last = out_beat[66];

endmodule
