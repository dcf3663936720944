// Miss queue that sends line requests grouped by DRAM bank and row.
module miss_queue #(
  parameter int MISS_DEPTH = 16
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

  localparam int COUNT_BITS = $clog2(MISS_DEPTH + 1);
  localparam int PASS_LIMIT = 16;
  localparam int TREE_LEVELS = $clog2(MISS_DEPTH);
  localparam int TREE_WIDTH  = 2 ** TREE_LEVELS;

  typedef logic [COUNT_BITS-1:0] count_t;

  // DECLARATIONS
  logic                          reset_active;

  // Entries are kept in arrival order from entry 0 and close up when one is issued.
  logic [MISS_DEPTH-1:0][33:0]   entry_line;
  logic [MISS_DEPTH-1:0][8:0]    entry_tag;
  logic [MISS_DEPTH-1:0]         entry_valid;
  logic [MISS_DEPTH-1:0][4:0]    entry_passed;   // younger entries issued before it
  logic [MISS_DEPTH-1:0]         entry_match;    // valid, and same DRAM bank and row as the group
  logic [MISS_DEPTH-1:0]         entry_clk;
  count_t                        entry_count;

  logic [1:0]                    lane_valid;     // one push lane per waiter pair
  logic [1:0][33:0]              lane_line;
  logic [1:0][8:0]               lane_tag;
  logic [1:0]                    lane_match;     // lane line against the group
  logic [1:0]                    lane_first;     // lane line against entry 0
  logic [1:0]                    push_count;
  count_t                        tail;           // first free entry after this cycle's issue
  logic [MISS_DEPTH-1:0]         lane_0_at_count;
  logic [MISS_DEPTH-1:0]         lane_0_below_count;
  logic [MISS_DEPTH-1:0]         lane_1_at_count;
  logic [MISS_DEPTH-1:0]         lane_1_below_count;
  logic [MISS_DEPTH-1:0]         take_lane_0;
  logic [MISS_DEPTH-1:0]         take_lane_1;
  logic [MISS_DEPTH-1:0]         take_above;
  logic [MISS_DEPTH-1:0]         entry_load;
  logic [MISS_DEPTH-1:0]         compare;        // stored line against entry 0

  logic [27:0]                   group;          // {DRAM bank, row} being issued
  logic                          open_group;     // entry 0 issued, its group is next
  logic                          first_urgent;
  logic                          any_match;
  logic                          pick_from_match;
  logic [MISS_DEPTH-1:0]         match_above;
  logic [MISS_DEPTH-1:0]         at_or_above;    // thermometer from the picked entry up
  logic [2*TREE_WIDTH-1:0]       tree_any;       // node n has children 2n and 2n+1
  logic [2*TREE_WIDTH-1:0][42:0] tree_entry;
  logic                          pick_valid;
  logic [33:0]                   pick_line;
  logic [8:0]                    pick_tag;
  logic                          issue;

  logic                          request_valid;  // port register
  logic [33:0]                   request_line;
  logic [8:0]                    request_tag;
  logic                          waiting_valid;  // issued entry behind the port register
  logic [33:0]                   waiting_line;
  logic [8:0]                    waiting_tag;
  logic                          request_taken;

  assign reset_active = ~rst_n;

  // PUSH LANES
  // An allocation needs its pair's waiter port, so each pair pushes at most one miss per cycle.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      lane_valid[p] = push_valid[2*p] || push_valid[2*p+1];
      lane_line[p] = push_valid[2*p] ? push_line[2*p] : push_line[2*p+1];
      lane_tag[p] = push_valid[2*p] ? push_tag[2*p] : push_tag[2*p+1];
      lane_match[p] = lane_line[p][33:6] == group;
      lane_first[p] = lane_line[p][33:6] == entry_line[0][33:6];
    end
    push_count = 2'(lane_valid[0]) + 2'(lane_valid[1]);
  end

  // PICK
  // Entries sit in arrival order, and an issue passes over every older entry, so entry 0 is both
  // the oldest and the one passed over most often. The age limit therefore only ever forces
  // entry 0, and the pick is entry 0 or the first entry of the group.
  always_comb begin
    first_urgent = entry_valid[0] && entry_passed[0] == 5'(PASS_LIMIT);
    any_match = |entry_match;
    pick_from_match = any_match && !first_urgent;
    match_above = entry_match;
    for (int step = 1; step < MISS_DEPTH; step = step * 2) begin
      match_above = match_above | (match_above << step);
    end
    at_or_above = pick_from_match ? match_above : entry_valid;
    pick_valid = entry_valid[0];

    // first matching entry as a tree of 2:1 muxes, about six gates deep
    for (int i = 0; i < TREE_WIDTH; i++) begin
      if (i < MISS_DEPTH) begin
        tree_any[TREE_WIDTH + i] = entry_match[i];
        tree_entry[TREE_WIDTH + i] = {entry_line[i], entry_tag[i]};
      end else begin
        tree_any[TREE_WIDTH + i] = 1'b0;
        tree_entry[TREE_WIDTH + i] = '0;
      end
    end
    for (int n = TREE_WIDTH - 1; n >= 1; n--) begin
      tree_any[n] = tree_any[2*n] || tree_any[2*n+1];
      tree_entry[n] = tree_any[2*n] ? tree_entry[2*n] : tree_entry[2*n+1];
    end
    tree_any[0] = 1'b0;
    tree_entry[0] = '0;
    {pick_line, pick_tag} = pick_from_match ? tree_entry[1] : {entry_line[0], entry_tag[0]};
  end

  // The queue issues while the second request register is empty, so mem_req_ready reaches only the
  // two request registers and never the entries.
  assign issue = pick_valid && !waiting_valid;
  assign open_group = issue && !pick_from_match;

  // ENTRY MOVES
  // Entries above the issued one move down by one, and pushes land at the new tail in pair order.
  // Both tail positions are decoded from the count, so the port's ready only picks one of them.
  assign tail = entry_count - count_t'(issue);

  always_comb begin
    for (int i = 0; i < MISS_DEPTH; i++) begin
      lane_0_at_count[i] = lane_valid[0] && entry_count == count_t'(i);
      lane_0_below_count[i] = lane_valid[0] && entry_count == count_t'(i + 1);
      lane_1_at_count[i] = lane_valid[1] && entry_count + count_t'(lane_valid[0]) == count_t'(i);
      lane_1_below_count[i] = lane_valid[1] && entry_count + count_t'(lane_valid[0]) == count_t'(i + 1);
      take_lane_0[i] = issue ? lane_0_below_count[i] : lane_0_at_count[i];
      take_lane_1[i] = issue ? lane_1_below_count[i] : lane_1_at_count[i];
      take_above[i] = issue && entry_valid[i] && at_or_above[i] && !take_lane_0[i] && !take_lane_1[i];
      entry_load[i] = take_lane_0[i] || take_lane_1[i] || take_above[i];
      compare[i] = entry_line[i][33:6] == entry_line[0][33:6];
    end
  end

  // ENTRY STORAGE
  for (genvar i = 0; i < MISS_DEPTH; i++) begin : g_entry
    logic [33:0] line;
    logic [8:0]  tag;
    logic [33:0] line_above;
    logic [8:0]  tag_above;

    if (i < MISS_DEPTH - 1) begin : g_above
      assign line_above = entry_line[i+1];
      assign tag_above = entry_tag[i+1];
    end else begin : g_top
      assign line_above = '0;
      assign tag_above = '0;
    end

    clock_gate u_gate (
      .clk          (clk),
      .enable       (entry_load[i]),
      .test_enable  (scan_en),
      .reset_active (reset_active),
      .gated_clk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (!rst_n) begin
        line <= '0;
        tag <= '0;
      end else if (take_lane_0[i]) begin
        line <= lane_line[0];
        tag <= lane_tag[0];
      end else if (take_lane_1[i]) begin
        line <= lane_line[1];
        tag <= lane_tag[1];
      end else begin
        line <= line_above;
        tag <= tag_above;
      end
    end

    assign entry_line[i] = line;
    assign entry_tag[i] = tag;
  end

  // ENTRY STATE
  // A match bit holds while the group stays, and a moved entry brings its own. When entry 0 opens
  // a group, every entry and push takes its compare against entry 0 instead, so the match bits
  // follow the new group from the next cycle and no compare waits for the pick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_passed <= '0;
      entry_match <= '0;
      entry_count <= '0;
    end else begin
      for (int i = 0; i < MISS_DEPTH; i++) begin
        if (take_lane_0[i] || take_lane_1[i]) begin
          entry_valid[i] <= 1'b1;
          entry_passed[i] <= '0;
          if (take_lane_0[i]) begin
            entry_match[i] <= open_group ? lane_first[0] : lane_match[0];
          end else begin
            entry_match[i] <= open_group ? lane_first[1] : lane_match[1];
          end
        end else if (take_above[i]) begin
          if (i < MISS_DEPTH - 1) begin
            entry_valid[i] <= entry_valid[(i+1) % MISS_DEPTH];
            entry_passed[i] <= entry_passed[(i+1) % MISS_DEPTH];
            if (open_group) begin
              entry_match[i] <= entry_valid[(i+1) % MISS_DEPTH] && compare[(i+1) % MISS_DEPTH];
            end else begin
              entry_match[i] <= entry_match[(i+1) % MISS_DEPTH];
            end
          end else begin
            entry_valid[i] <= 1'b0;
            entry_passed[i] <= '0;
            entry_match[i] <= 1'b0;
          end
        end else begin
          if (issue && entry_valid[i] && entry_passed[i] != 5'(PASS_LIMIT)) begin
            entry_passed[i] <= entry_passed[i] + 5'd1;
          end
        end
      end
      entry_count <= tail + count_t'(push_count);
    end
  end

  // HOLD FLAG
  // The flag is one cycle late and the pushes one cycle more. With at most two pushes decided per
  // cycle, four free entries cover both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_hold <= 1'b0;
    end else begin
      miss_hold <= entry_count + count_t'(push_count) > count_t'(MISS_DEPTH - 4);
    end
  end

  // GROUP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= '0;
    end else if (open_group) begin
      group <= entry_line[0][33:6];
    end
  end

  // REQUEST REGISTERS
  assign request_taken = request_valid && mem_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_line <= '0;
      request_tag <= '0;
      waiting_valid <= 1'b0;
      waiting_line <= '0;
      waiting_tag <= '0;
      stat_miss_sent <= 1'b0;
    end else begin
      if (request_taken && waiting_valid) begin
        request_line <= waiting_line;
        request_tag <= waiting_tag;
        waiting_valid <= 1'b0;
      end else if (issue && (request_taken || !request_valid)) begin
        request_valid <= 1'b1;
        request_line <= pick_line;
        request_tag <= pick_tag;
      end else if (issue) begin
        waiting_valid <= 1'b1;
        waiting_line <= pick_line;
        waiting_tag <= pick_tag;
      end else if (request_taken) begin
        request_valid <= 1'b0;
      end
      stat_miss_sent <= request_taken;
    end
  end

  assign mem_req_valid = request_valid && rst_n;
  assign mem_req_addr  = request_line;
  assign mem_req_tag   = request_tag;

  assign miss_empty = entry_count == '0 && !(|push_valid) && !request_valid && !waiting_valid;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_valid[0] && push_valid[1]) && !(push_valid[2] && push_valid[3]));
      assert (tail + count_t'(push_count) <= count_t'(MISS_DEPTH));
    end
  end

endmodule
