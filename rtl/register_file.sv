// Registers, context queue, status and event counters of the engine.
module register_file (
  input  logic        mclk,
  input  logic        mclk_rst_n,
  input  logic        scan_en,
  input  logic        access,
  input  logic        access_write,
  input  logic [5:0]  access_word,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        ctx_valid,
  output logic [39:0] ctx_base,
  output logic        ctx_esize,
  output logic        ctx_ordered,
  input  logic        ctx_pop,
  input  logic        flushing,
  input  logic        lists_aborted_f,
  input  logic [1:0]  stat_indices,
  input  logic        stat_list,
  input  logic [1:0]  stat_elements,
  input  logic [3:0]  stat_hit,
  input  logic [3:0]  stat_collide,
  input  logic        stat_miss_sent
);

  localparam logic [31:0] ID_VALUE = 32'h5347_0001;

  localparam logic [5:0] ADDR_ID         = 6'h00;
  localparam logic [5:0] ADDR_BASE_LO    = 6'h02;
  localparam logic [5:0] ADDR_BASE_HI    = 6'h03;
  localparam logic [5:0] ADDR_PUSH       = 6'h04;
  localparam logic [5:0] ADDR_STATUS     = 6'h05;
  localparam logic [5:0] ADDR_INDICES    = 6'h08;
  localparam logic [5:0] ADDR_ELEMENTS   = 6'h09;
  localparam logic [5:0] ADDR_MISSES     = 6'h0A;
  localparam logic [5:0] ADDR_HITS       = 6'h0B;
  localparam logic [5:0] ADDR_COLLISIONS = 6'h0C;
  localparam logic [5:0] ADDR_LISTS      = 6'h0D;

  logic write_access;

  assign write_access = access & access_write;

  // ==========================================================================
  // STAGING
  // ==========================================================================

  logic [31:0] base_lo;
  logic [7:0]  base_hi;
  logic        staging_write;
  logic        staging_clk;

  assign staging_write = write_access && (access_word == ADDR_BASE_LO || access_word == ADDR_BASE_HI);

  clock_gate u_staging_gate (
    .clk          (mclk),
    .enable       (staging_write),
    .test_enable  (scan_en),
    .reset_active (~mclk_rst_n),
    .gated_clk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!mclk_rst_n) begin
      base_lo <= '0;
      base_hi <= '0;
    end else begin
      if (access_word == ADDR_BASE_LO) begin
        base_lo <= access_wdata;
      end
      if (access_word == ADDR_BASE_HI) begin
        base_hi <= access_wdata[7:0];
      end
    end
  end

  // ==========================================================================
  // CONTEXT QUEUE
  // ==========================================================================

  logic [3:0][41:0] contexts;      // {ordered, esize, base}
  logic [3:0][41:0] contexts_next;
  logic [2:0]       queued;
  logic [2:0]       queued_next;
  logic             push_request;
  logic             push;
  logic             push_dropped;
  logic             pop;
  logic [41:0]      pushed_context;
  logic [39:0]      aligned_base;
  logic             queue_clk;

  assign push_request = write_access && access_word == ADDR_PUSH;

  // A push sees the queue as it was before a pop in the same cycle.
  assign push = push_request & ~flushing & (queued != 3'd4);
  assign push_dropped = push_request & ~push;
  assign pop = ctx_pop & (queued != 3'd0);

  // The base is aligned to the element size, so an element never crosses a line.
  assign aligned_base = {base_hi, base_lo[31:3], base_lo[2] & ~access_wdata[0], 2'b00};
  assign pushed_context = {access_wdata[1], access_wdata[0], aligned_base};

  always_comb begin
    contexts_next = contexts;
    if (pop) begin
      contexts_next = {contexts[3], contexts[3:1]};
    end
    if (push) begin
      contexts_next[queued - 3'(pop)] = pushed_context;
    end
  end

  assign queued_next = queued + 3'(push) - 3'(pop);

  // Contexts are dropped while flushing, so the queue is empty when the core reopens.
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n || flushing) begin
      queued <= '0;
    end else begin
      queued <= queued_next;
    end
  end

  clock_gate u_queue_gate (
    .clk          (mclk),
    .enable       (push | pop),
    .test_enable  (scan_en),
    .reset_active (~mclk_rst_n),
    .gated_clk    (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!mclk_rst_n) begin
      contexts <= '0;
    end else begin
      contexts <= contexts_next;
    end
  end

  assign ctx_valid = queued != 3'd0;
  assign ctx_base = contexts[0][39:0];
  assign ctx_esize = contexts[0][40];
  assign ctx_ordered = contexts[0][41];

  // ==========================================================================
  // STATUS
  // ==========================================================================

  logic lists_aborted_sync;
  logic aborted;
  logic overflow;
  logic status_write;

  sync_2ff u_sync_aborted (
    .clk (mclk),
    .d   (lists_aborted_f),
    .q   (lists_aborted_sync)
  );

  assign status_write = write_access && access_word == ADDR_STATUS;

  // A bit that is set again in the cycle of its clearing write stays set.
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      aborted <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (flushing && lists_aborted_sync) begin
        aborted <= 1'b1;
      end else if (status_write && access_wdata[4]) begin
        aborted <= 1'b0;
      end
      if (push_dropped) begin
        overflow <= 1'b1;
      end else if (status_write && access_wdata[5]) begin
        overflow <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // COUNTERS
  // ==========================================================================

  logic [2:0]  hit_events;
  logic [2:0]  collision_events;
  logic [31:0] index_count;
  logic [31:0] element_count;
  logic [31:0] miss_count;
  logic [31:0] hit_count;
  logic [31:0] collision_count;
  logic [31:0] list_count;

  // The four bank pulses are summed a cycle ahead of the counters to keep the adders short.
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      hit_events <= '0;
      collision_events <= '0;
    end else begin
      hit_events <= 3'(stat_hit[0]) + 3'(stat_hit[1]) + 3'(stat_hit[2]) + 3'(stat_hit[3]);
      collision_events <= 3'(stat_collide[0]) + 3'(stat_collide[1]) + 3'(stat_collide[2])
                          + 3'(stat_collide[3]);
    end
  end

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      index_count <= '0;
      element_count <= '0;
      miss_count <= '0;
      hit_count <= '0;
      collision_count <= '0;
      list_count <= '0;
    end else begin
      index_count <= index_count + 32'(stat_indices);
      element_count <= element_count + 32'(stat_elements);
      miss_count <= miss_count + 32'(stat_miss_sent);
      hit_count <= hit_count + 32'(hit_events);
      collision_count <= collision_count + 32'(collision_events);
      list_count <= list_count + 32'(stat_list);
    end
  end

  // ==========================================================================
  // READ DATA
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (access_word)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_BASE_LO:    read_value = base_lo;
      ADDR_BASE_HI:    read_value = {24'd0, base_hi};
      ADDR_STATUS:     read_value = {26'd0, overflow, aborted, flushing, queued};
      ADDR_INDICES:    read_value = index_count;
      ADDR_ELEMENTS:   read_value = element_count;
      ADDR_MISSES:     read_value = miss_count;
      ADDR_HITS:       read_value = hit_count;
      ADDR_COLLISIONS: read_value = collision_count;
      ADDR_LISTS:      read_value = list_count;
      default:         read_value = 32'd0;
    endcase
  end

  // A write returns zero.
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      access_rdata <= '0;
    end else if (access) begin
      access_rdata <= access_write ? 32'd0 : read_value;
    end
  end

endmodule
