// Miss queue that sends line requests grouped by DRAM bank and row.
module miss_queue #(
  parameter int MISS_DEPTH = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        push_valid,
  input  logic [3:0][33:0]  push_line,
  input  logic [3:0][8:0]   push_tag,
  output logic              miss_hold,
  output logic              mem_req_valid,
  input  logic              mem_req_ready,
  output logic [33:0]       mem_req_addr,
  output logic [8:0]        mem_req_tag,
  output logic              miss_empty,
  output logic              stat_miss_sent
);

  localparam int INDEX_BITS = $clog2(MISS_DEPTH);
  localparam int COUNT_BITS = $clog2(MISS_DEPTH + 1);
  localparam int PAIRS      = MISS_DEPTH * (MISS_DEPTH - 1) / 2;
  localparam int PASS_LIMIT = 16;

  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  // Position of the age bit of entries i < j in the upper triangle.
  function automatic int pair_bit(input int i, input int j);
    return i * MISS_DEPTH - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  function automatic index_t wrap(input int position);
    return index_t'(position >= MISS_DEPTH ? position - MISS_DEPTH : position);
  endfunction

  // DECLARATIONS
  logic                              reset_active;

  logic [MISS_DEPTH-1:0][33:0]       entry_line;
  logic [MISS_DEPTH-1:0][8:0]        entry_tag;
  logic [MISS_DEPTH-1:0]             entry_valid;
  logic [MISS_DEPTH-1:0][4:0]        entry_passed;   // younger entries issued before it
  logic [MISS_DEPTH-1:0]             entry_match;    // same DRAM bank and row as the group
  logic [MISS_DEPTH-1:0]             entry_clk;
  logic [PAIRS-1:0]                  first_older;    // bit (i, j): entry i arrived before entry j

  index_t [MISS_DEPTH-1:0]           free_list;
  index_t                            free_read;
  index_t                            free_write;
  count_t                            free_count;

  logic [2:0]                        push_count;
  logic [3:0]                        rank_active;
  logic [3:0][1:0]                   rank_port;
  index_t [3:0]                      rank_entry;
  logic [3:0][33:0]                  rank_line;
  logic [3:0][8:0]                   rank_tag;
  logic [MISS_DEPTH-1:0]             entry_write;
  logic [MISS_DEPTH-1:0][1:0]        entry_write_rank;
  logic [MISS_DEPTH-1:0][33:0]       entry_line_next;

  logic [27:0]                       group;          // {DRAM bank, row} being issued
  logic                              group_stale;    // entry_match still refers to the old group
  logic [MISS_DEPTH-1:0]             urgent;
  logic [MISS_DEPTH-1:0]             candidate;
  logic                              any_urgent;
  logic                              any_match;
  logic                              pick_from_match;
  logic [MISS_DEPTH-1:0][MISS_DEPTH-1:0] older_than;  // [i][j]: entry j arrived before entry i
  logic [MISS_DEPTH-1:0]             pick;
  logic [MISS_DEPTH-1:0]             overtaken;
  logic                              pick_valid;
  index_t                            pick_index;
  logic [33:0]                       pick_line;
  logic [8:0]                        pick_tag;
  logic                              issue;

  logic                              request_valid;
  logic [33:0]                       request_line;
  logic [8:0]                        request_tag;

  assign reset_active = ~rst_n;

  // PUSH RANKS
  // The pushes of one cycle take free-list entries in port order, so port order is also age order.
  always_comb begin
    push_count = '0;
    rank_active = '0;
    rank_port = '0;
    for (int p = 0; p < 4; p++) begin
      if (push_valid[p]) begin
        rank_active[push_count[1:0]] = 1'b1;
        rank_port[push_count[1:0]] = 2'(p);
        push_count = push_count + 3'd1;
      end
    end
    for (int r = 0; r < 4; r++) begin
      rank_entry[r] = free_list[wrap(int'(free_read) + r)];
      rank_line[r] = push_line[rank_port[r]];
      rank_tag[r] = push_tag[rank_port[r]];
    end
  end

  always_comb begin
    for (int i = 0; i < MISS_DEPTH; i++) begin
      entry_write[i] = 1'b0;
      entry_write_rank[i] = '0;
      for (int r = 0; r < 4; r++) begin
        if (rank_active[r] && rank_entry[r] == index_t'(i)) begin
          entry_write[i] = 1'b1;
          entry_write_rank[i] = 2'(r);
        end
      end
      entry_line_next[i] = entry_write[i] ? rank_line[entry_write_rank[i]] : entry_line[i];
    end
  end

  // ENTRY STORAGE
  for (genvar i = 0; i < MISS_DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk          (clk),
      .enable       (entry_write[i]),
      .test_enable  (scan_en),
      .reset_active (reset_active),
      .gated_clk    (entry_clk[i])
    );

    logic [33:0] line;
    logic [8:0]  tag;

    always_ff @(posedge entry_clk[i]) begin
      if (!rst_n) begin
        line <= '0;
        tag <= '0;
      end else begin
        line <= rank_line[entry_write_rank[i]];
        tag <= rank_tag[entry_write_rank[i]];
      end
    end

    assign entry_line[i] = line;
    assign entry_tag[i] = tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_passed <= '0;
      entry_match <= '0;
    end else begin
      for (int i = 0; i < MISS_DEPTH; i++) begin
        if (entry_write[i]) begin
          entry_valid[i] <= 1'b1;
          entry_passed[i] <= '0;
        end else if (issue && pick[i]) begin
          entry_valid[i] <= 1'b0;
        end else if (issue && overtaken[i] && !urgent[i]) begin
          entry_passed[i] <= entry_passed[i] + 5'd1;
        end
        entry_match[i] <= entry_line_next[i][33:6] == group;
      end
    end
  end

  // AGE ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_older <= '0;
    end else begin
      for (int i = 0; i < MISS_DEPTH; i++) begin
        for (int j = i + 1; j < MISS_DEPTH; j++) begin
          if (entry_write[i] && entry_write[j]) begin
            first_older[pair_bit(i, j)] <= entry_write_rank[i] < entry_write_rank[j];
          end else if (entry_write[i] || entry_write[j]) begin
            first_older[pair_bit(i, j)] <= entry_write[j];
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < MISS_DEPTH; i++) begin
      for (int j = 0; j < MISS_DEPTH; j++) begin
        if (j < i) begin
          older_than[i][j] = first_older[pair_bit(j, i)];
        end else if (j > i) begin
          older_than[i][j] = !first_older[pair_bit(i, j)];
        end else begin
          older_than[i][j] = 1'b0;
        end
      end
    end
  end

  // FREE LIST
  // Issued entries go to the tail, and the pushes of a cycle take the next ones from the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < MISS_DEPTH; i++) begin
        free_list[i] <= index_t'(i);
      end
      free_read <= '0;
      free_write <= '0;
      free_count <= count_t'(MISS_DEPTH);
    end else begin
      if (issue) begin
        free_list[free_write] <= pick_index;
        free_write <= wrap(int'(free_write) + 1);
      end
      free_read <= wrap(int'(free_read) + int'(push_count));
      free_count <= free_count - count_t'(push_count) + count_t'(issue);
    end
  end

  // HOLD FLAG
  // An allocation needs its pair's waiter port, so at most two pushes are decided per cycle. The
  // flag is one cycle late and the pushes one cycle more, so four entries cover both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_hold <= 1'b0;
    end else begin
      miss_hold <= free_count < count_t'(push_count) + count_t'(4);
    end
  end

  // PICK
  // The match bits lag a change of group by one cycle. In that cycle the oldest entry goes out and
  // the group stays, so a stale match never pulls the queue to a third row.
  always_comb begin
    for (int i = 0; i < MISS_DEPTH; i++) begin
      urgent[i] = entry_valid[i] && entry_passed[i] == 5'(PASS_LIMIT);
    end
    any_urgent = |urgent;
    any_match = |(entry_valid & entry_match) && !group_stale;
    pick_from_match = !any_urgent && any_match;
    if (any_urgent) begin
      candidate = urgent;
    end else if (any_match) begin
      candidate = entry_valid & entry_match;
    end else begin
      candidate = entry_valid;
    end
    for (int i = 0; i < MISS_DEPTH; i++) begin
      pick[i] = candidate[i] && !(|(candidate & older_than[i]));
    end
    for (int i = 0; i < MISS_DEPTH; i++) begin
      overtaken[i] = 1'b0;
      for (int j = 0; j < MISS_DEPTH; j++) begin
        overtaken[i] = overtaken[i] | (pick[j] & older_than[j][i]);
      end
    end
    pick_valid = |entry_valid;
    pick_index = '0;
    pick_line = '0;
    pick_tag = '0;
    for (int i = 0; i < MISS_DEPTH; i++) begin
      pick_index = pick_index | ({INDEX_BITS{pick[i]}} & index_t'(i));
      pick_line = pick_line | ({34{pick[i]}} & entry_line[i]);
      pick_tag = pick_tag | ({9{pick[i]}} & entry_tag[i]);
    end
  end

  assign issue = pick_valid && (!request_valid || mem_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= '0;
      group_stale <= 1'b0;
    end else begin
      if (issue && !group_stale) begin
        group <= pick_line[33:6];
      end
      group_stale <= issue && !group_stale && !pick_from_match;
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_line <= '0;
      request_tag <= '0;
      stat_miss_sent <= 1'b0;
    end else begin
      if (issue) begin
        request_valid <= 1'b1;
        request_line <= pick_line;
        request_tag <= pick_tag;
      end else if (mem_req_ready) begin
        request_valid <= 1'b0;
      end
      stat_miss_sent <= request_valid && mem_req_ready;
    end
  end

  assign mem_req_valid = request_valid && rst_n;
  assign mem_req_addr  = request_line;
  assign mem_req_tag   = request_tag;

  assign miss_empty = free_count == count_t'(MISS_DEPTH) && !(|push_valid) && !request_valid;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_t'(push_count) <= free_count);
    end
  end

endmodule
