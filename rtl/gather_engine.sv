// Hash-coalescing gather engine for one channel of the CXL memory-expansion controller.
module gather_engine #(
  parameter int MISS_DEPTH = 16
) (
  input  logic         mclk,
  input  logic         fclk,
  input  logic         rclk,
  input  logic         mrst_n,
  input  logic         frst_n,
  input  logic         rrst_n,
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [33:0]  mem_req_addr,
  output logic [8:0]   mem_req_tag,
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [8:0]   mem_rsp_tag,
  input  logic [511:0] mem_rsp_data,
  input  logic         fab_idx_valid,
  output logic         fab_idx_ready,
  input  logic [63:0]  fab_idx_data,
  input  logic [1:0]   fab_idx_keep,
  input  logic         fab_idx_last,
  output logic         fab_out_valid,
  input  logic         fab_out_ready,
  output logic [127:0] fab_out_data,
  output logic [3:0]   fab_out_keep,
  output logic         fab_out_last,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,         // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // RESETS
  // ==========================================================================

  logic mclk_rst_n;
  logic fclk_rst_n;
  logic rclk_rst_n;
  logic core_reset_n_f;    // mclk reset state seen in fclk
  logic fabric_reset_n_m;  // fclk reset state seen in mclk

  reset_sync u_mclk_reset (
    .clk       (mclk),
    .rst_n_in  (mrst_n),
    .scan_mode (scan_mode),
    .rst_n_out (mclk_rst_n)
  );

  reset_sync u_fclk_reset (
    .clk       (fclk),
    .rst_n_in  (frst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fclk_rst_n)
  );

  reset_sync u_rclk_reset (
    .clk       (rclk),
    .rst_n_in  (rrst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rclk_rst_n)
  );

  sync_2ff u_sync_core_reset (
    .clk (fclk),
    .d   (mclk_rst_n),
    .q   (core_reset_n_f)
  );

  sync_2ff u_sync_fabric_reset (
    .clk (mclk),
    .d   (fclk_rst_n),
    .q   (fabric_reset_n_m)
  );

  assign scan_out = '0;

  // ==========================================================================
  // INGRESS
  // ==========================================================================

  logic             abort_busy_f;
  logic             list_owed_inc;
  logic             engine_open_f;
  logic             ingress_open;
  logic             beat_valid;
  logic [63:0]      beat_data;
  logic [1:0]       beat_keep;
  logic             beat_last;
  logic             beat_pop;
  logic             ctx_valid;
  logic [39:0]      ctx_base;
  logic             ctx_esize;
  logic             ctx_ordered;
  logic             ctx_pop;
  logic             hash_valid;
  logic [1:0]       hash_keep;
  logic [1:0][31:0] hash_index;
  logic [39:0]      hash_base;
  logic             hash_esize;
  logic [1:0][9:0]  hash_pos;
  logic             hashed_valid;
  logic [1:0]       hashed_keep;
  logic [1:0][1:0]  hashed_bank;
  logic [1:0][46:0] hashed_probe;
  logic [3:0][1:0]  probe_push;
  logic [1:0][46:0] probe_entry;
  logic [3:0]       probe_space;
  logic [1:0]       record_write;
  logic [1:0][7:0]  record_beat;
  logic [1:0]       record_last;
  logic [1:0][2:0]  record_words;
  logic [8:0]       drained_beat;
  logic [1:0]       elements_written;
  logic             write_queues_empty;
  logic             core_flush;
  logic             flushing;
  logic [1:0]       stat_indices;
  logic             stat_list;
  logic             lists_aborted_f;

  index_fifo u_index_fifo (
    .fclk             (fclk),
    .fclk_rst_n       (fclk_rst_n),
    .core_reset_n_f   (core_reset_n_f),
    .abort_busy_f     (abort_busy_f),
    .fab_idx_valid    (fab_idx_valid),
    .fab_idx_ready    (fab_idx_ready),
    .fab_idx_data     (fab_idx_data),
    .fab_idx_keep     (fab_idx_keep),
    .fab_idx_last     (fab_idx_last),
    .list_owed_inc    (list_owed_inc),
    .engine_open_f    (engine_open_f),
    .mclk             (mclk),
    .mclk_rst_n       (mclk_rst_n),
    .fabric_reset_n_m (fabric_reset_n_m),
    .ingress_open     (ingress_open),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_keep        (beat_keep),
    .beat_last        (beat_last),
    .beat_pop         (beat_pop),
    .scan_en          (scan_en)
  );

  // ==========================================================================
  // CORE
  // ==========================================================================

  logic [3:0]       table_ready;
  logic [3:0]       table_empty;
  logic [3:0]       stat_hit;
  logic [3:0]       stat_collide;
  logic             stat_miss_sent;
  logic             miss_hold;
  logic             miss_empty;
  logic [3:0]       miss_push;
  logic [3:0][33:0] miss_line;
  logic [3:0][8:0]  miss_tag;
  logic [1:0]       stage_free;
  logic [1:0]       stage_load;
  logic [511:0]     stage_data;
  logic [3:0]       return_valid;
  logic [6:0]       return_set;
  logic             return_empty;
  logic [3:0]       chain_valid;
  logic [3:0][7:0]  chain_head;
  logic [3:0][8:0]  chain_count;
  logic [3:0]       waiter_request;
  logic [3:0]       waiter_grant;
  logic [3:0]       waiter_write;
  logic [3:0][31:0] waiter_data;
  logic [1:0][7:0]  free_entry;
  logic [1:0]       walk_claim;
  logic [1:0]       walk_read;
  logic [1:0][7:0]  walk_address;
  logic [1:0][31:0] walk_data;
  logic [1:0]       walker_idle;
  logic [1:0]       waiters_free_all;
  logic [1:0]       rob_write_valid;
  logic [1:0][9:0]  rob_write_pos;
  logic [1:0]       rob_write_esize;
  logic [1:0][63:0] rob_write_data;
  logic [1:0]       rob_write_ready;

  bank_dispatch u_bank_dispatch (
    .mclk               (mclk),
    .mclk_rst_n         (mclk_rst_n),
    .fabric_reset_n_m   (fabric_reset_n_m),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_keep          (beat_keep),
    .beat_last          (beat_last),
    .beat_pop           (beat_pop),
    .ingress_open       (ingress_open),
    .ctx_valid          (ctx_valid),
    .ctx_base           (ctx_base),
    .ctx_esize          (ctx_esize),
    .ctx_ordered        (ctx_ordered),
    .ctx_pop            (ctx_pop),
    .hash_valid         (hash_valid),
    .hash_keep          (hash_keep),
    .hash_index         (hash_index),
    .hash_base          (hash_base),
    .hash_esize         (hash_esize),
    .hash_pos           (hash_pos),
    .hashed_valid       (hashed_valid),
    .hashed_keep        (hashed_keep),
    .hashed_bank        (hashed_bank),
    .hashed_probe       (hashed_probe),
    .probe_push         (probe_push),
    .probe_entry        (probe_entry),
    .probe_space        (probe_space),
    .record_write       (record_write),
    .record_beat        (record_beat),
    .record_last        (record_last),
    .record_words       (record_words),
    .drained_beat       (drained_beat),
    .elements_written   (elements_written),
    .write_queues_empty (write_queues_empty),
    .core_flush         (core_flush),
    .table_ready        (table_ready),
    .table_empty        (table_empty),
    .miss_empty         (miss_empty),
    .return_empty       (return_empty),
    .walker_idle        (walker_idle),
    .waiters_free_all   (waiters_free_all),
    .flushing           (flushing),
    .stat_indices       (stat_indices),
    .stat_list          (stat_list)
  );

  address_hash u_address_hash (
    .clk       (mclk),
    .rst_n     (mclk_rst_n),
    .flush     (core_flush),
    .in_valid  (hash_valid),
    .in_keep   (hash_keep),
    .in_index  (hash_index),
    .in_base   (hash_base),
    .in_esize  (hash_esize),
    .in_pos    (hash_pos),
    .out_valid (hashed_valid),
    .out_keep  (hashed_keep),
    .out_bank  (hashed_bank),
    .out_probe (hashed_probe)
  );

  // Banks 0 and 1 form pair 0 with waiter memory 0 and walker 0, banks 2 and 3 pair 1.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    bank_pipeline #(
      .BANK (2'(b))
    ) u_bank_pipeline (
      .clk               (mclk),
      .rst_n             (mclk_rst_n),
      .probe_push        (probe_push[b]),
      .probe_entry       (probe_entry),
      .probe_space       (probe_space[b]),
      .core_flush        (core_flush),
      .return_valid      (return_valid[b]),
      .return_set        (return_set),
      .chain_valid       (chain_valid[b]),
      .chain_head        (chain_head[b]),
      .chain_count       (chain_count[b]),
      .waiter_request    (waiter_request[b]),
      .waiter_grant      (waiter_grant[b]),
      .waiter_free_entry (free_entry[b/2]),
      .waiter_write      (waiter_write[b]),
      .waiter_data       (waiter_data[b]),
      .miss_hold         (miss_hold),
      .miss_push         (miss_push[b]),
      .miss_line         (miss_line[b]),
      .miss_tag          (miss_tag[b]),
      .table_ready       (table_ready[b]),
      .table_empty       (table_empty[b]),
      .stat_hit          (stat_hit[b]),
      .stat_collide      (stat_collide[b])
    );
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair
    waiter_store u_waiter_store (
      .clk              (mclk),
      .rst_n            (mclk_rst_n),
      .walk_claim       (walk_claim[p]),
      .walk_read        (walk_read[p]),
      .walk_address     (walk_address[p]),
      .walk_data        (walk_data[p]),
      .bank_request     (waiter_request[2*p+1:2*p]),
      .bank_grant       (waiter_grant[2*p+1:2*p]),
      .free_entry       (free_entry[p]),
      .bank_write       (waiter_write[2*p+1:2*p]),
      .bank_data        (waiter_data[2*p+1:2*p]),
      .waiters_free_all (waiters_free_all[p])
    );

    chain_walker u_chain_walker (
      .clk             (mclk),
      .rst_n           (mclk_rst_n),
      .scan_en         (scan_en),
      .stage_load      (stage_load[p]),
      .stage_data      (stage_data),
      .stage_free      (stage_free[p]),
      .chain_valid     (chain_valid[2*p+1:2*p]),
      .chain_head      (chain_head[2*p+1:2*p]),
      .chain_count     (chain_count[2*p+1:2*p]),
      .walk_claim      (walk_claim[p]),
      .walk_read       (walk_read[p]),
      .walk_address    (walk_address[p]),
      .walk_data       (walk_data[p]),
      .rob_write_valid (rob_write_valid[p]),
      .rob_write_pos   (rob_write_pos[p]),
      .rob_write_esize (rob_write_esize[p]),
      .rob_write_data  (rob_write_data[p]),
      .rob_write_ready (rob_write_ready[p]),
      .walker_idle     (walker_idle[p])
    );
  end

  miss_queue #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_miss_queue (
    .clk            (mclk),
    .rst_n          (mclk_rst_n),
    .scan_en        (scan_en),
    .push_valid     (miss_push),
    .push_line      (miss_line),
    .push_tag       (miss_tag),
    .miss_hold      (miss_hold),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_addr   (mem_req_addr),
    .mem_req_tag    (mem_req_tag),
    .miss_empty     (miss_empty),
    .stat_miss_sent (stat_miss_sent)
  );

  return_stage u_return_stage (
    .clk           (mclk),
    .rst_n         (mclk_rst_n),
    .scan_en       (scan_en),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_data  (mem_rsp_data),
    .stage_free    (stage_free),
    .stage_load    (stage_load),
    .stage_data    (stage_data),
    .return_valid  (return_valid),
    .return_set    (return_set),
    .return_empty  (return_empty)
  );

  // ==========================================================================
  // OUTPUT
  // ==========================================================================

  reorder_buffer u_reorder_buffer (
    .mclk               (mclk),
    .mclk_rst_n         (mclk_rst_n),
    .flush              (core_flush),
    .rob_write_valid    (rob_write_valid),
    .rob_write_pos      (rob_write_pos),
    .rob_write_esize    (rob_write_esize),
    .rob_write_data     (rob_write_data),
    .rob_write_ready    (rob_write_ready),
    .record_write       (record_write),
    .record_beat        (record_beat),
    .record_last        (record_last),
    .record_words       (record_words),
    .drained_beat       (drained_beat),
    .elements_written   (elements_written),
    .write_queues_empty (write_queues_empty),
    .fclk               (fclk),
    .fclk_rst_n         (fclk_rst_n),
    .core_reset_n_f     (core_reset_n_f),
    .engine_open_f      (engine_open_f),
    .list_owed_inc      (list_owed_inc),
    .abort_busy_f       (abort_busy_f),
    .lists_aborted_f    (lists_aborted_f),
    .fab_out_valid      (fab_out_valid),
    .fab_out_ready      (fab_out_ready),
    .fab_out_data       (fab_out_data),
    .fab_out_keep       (fab_out_keep),
    .fab_out_last       (fab_out_last),
    .scan_en            (scan_en)
  );

  // ==========================================================================
  // REGISTERS
  // ==========================================================================

  logic        access;
  logic        access_write;
  logic [5:0]  access_word;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  register_port u_register_port (
    .rclk         (rclk),
    .rclk_rst_n   (rclk_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .mclk         (mclk),
    .mclk_rst_n   (mclk_rst_n),
    .access       (access),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  register_file u_register_file (
    .mclk            (mclk),
    .mclk_rst_n      (mclk_rst_n),
    .scan_en         (scan_en),
    .access          (access),
    .access_write    (access_write),
    .access_word     (access_word),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .ctx_valid       (ctx_valid),
    .ctx_base        (ctx_base),
    .ctx_esize       (ctx_esize),
    .ctx_ordered     (ctx_ordered),
    .ctx_pop         (ctx_pop),
    .flushing        (flushing),
    .lists_aborted_f (lists_aborted_f),
    .stat_indices    (stat_indices),
    .stat_list       (stat_list),
    .stat_elements   (elements_written),
    .stat_hit        (stat_hit),
    .stat_collide    (stat_collide),
    .stat_miss_sent  (stat_miss_sent)
  );

endmodule
