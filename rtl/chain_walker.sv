// Chain walker of one waiter pair, one waiter per cycle into the reorder buffer.
module chain_walker (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              stage_load,
  input  logic [511:0]      stage_data,
  output logic              stage_free,
  input  logic [1:0]        chain_valid,
  input  logic [1:0][7:0]   chain_head,
  input  logic [1:0][8:0]   chain_count,
  output logic              walk_claim,
  output logic              walk_read,
  output logic [7:0]        walk_address,
  input  logic [31:0]       walk_data,
  output logic              rob_write_valid,
  output logic [9:0]        rob_write_pos,
  output logic              rob_write_esize,
  output logic [63:0]       rob_write_data,
  input  logic              rob_write_ready,
  output logic              walker_idle
);

  // DECLARATIONS
  logic         reset_active;

  logic [511:0] line_current;
  logic [511:0] line_staged;
  logic         staged_valid;       // a line waits in the staging register
  logic         current_load;
  logic         clk_current;
  logic         clk_staged;

  logic         chain_arrive;
  logic [7:0]   arrive_head;
  logic [8:0]   arrive_count;
  logic         arrive_empty;
  logic         chain_pending;      // head and count of the staged line are known
  logic [7:0]   start_head;
  logic [8:0]   start_count;

  logic         walk_active;
  logic         select_head;        // this read starts a chain
  logic [8:0]   remaining;          // reads left in the chain, this one included
  logic         last_read;
  logic         chain_start;

  logic         write_move;
  logic         element_accept;
  logic         element_move;
  logic         data_accept;
  logic         data_move;

  logic         data_valid;
  logic         data_first;         // read data is the first waiter of a chain
  logic         element_valid;
  logic [3:0]   element_offset;
  logic [9:0]   element_pos;
  logic         element_esize;
  logic [63:0]  element_dword;
  logic [63:0]  element_data;
  logic [8:0]   unused_spare;       // spare bits of the waiter entry

  assign reset_active = ~rst_n;

  // CHAIN FROM THE BANKS
  // Only one bank of the pair returns a chain at a time, because the walker stages one line.
  assign chain_arrive = |chain_valid;
  assign arrive_head  = chain_valid[0] ? chain_head[0] : chain_head[1];
  assign arrive_count = chain_valid[0] ? chain_count[0] : chain_count[1];
  assign arrive_empty = arrive_count == 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_pending <= 1'b0;
      start_head <= '0;
      start_count <= '0;
    end else begin
      if (chain_arrive) begin
        start_head <= arrive_head;
        start_count <= arrive_count;
      end
      if (chain_arrive && !arrive_empty) begin
        chain_pending <= 1'b1;
      end else if (chain_start) begin
        chain_pending <= 1'b0;
      end
    end
  end

  assign unused_spare = walk_data[31:23];

  // STALL CHAIN
  assign write_move     = !rob_write_valid || rob_write_ready;
  assign element_accept = !element_valid || write_move;
  assign element_move   = element_valid && write_move;
  assign data_accept    = !data_valid || element_accept;
  assign data_move      = data_valid && element_accept;

  // WALK LOOP
  // A stalled read leaves the memory disabled, so its read data and the next pointer stay put.
  assign walk_claim   = walk_active || data_valid;
  assign walk_read    = walk_active && data_accept;
  assign walk_address = select_head ? start_head : walk_data[7:0];

  assign last_read   = walk_read && remaining == 9'd1;
  assign chain_start = chain_pending && (!walk_active || last_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      select_head <= 1'b0;
      remaining <= '0;
    end else if (chain_start) begin
      walk_active <= 1'b1;
      select_head <= 1'b1;
      remaining <= start_count;
    end else if (last_read) begin
      walk_active <= 1'b0;
      select_head <= 1'b0;
    end else if (walk_read) begin
      select_head <= 1'b0;
      remaining <= remaining - 9'd1;
    end
  end

  // READ DATA STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
    end else if (data_accept) begin
      data_valid <= walk_read;
      data_first <= walk_read && select_head;
    end
  end

  // LINE REGISTERS
  // The staged line moves up when the first waiter of its chain enters the element stage,
  // which is the edge where the last element of the old line leaves it.
  assign current_load = data_move && data_first;
  assign stage_free   = !staged_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (stage_load) begin
      staged_valid <= 1'b1;
    end else if (current_load || (chain_arrive && arrive_empty)) begin
      staged_valid <= 1'b0;
    end
  end

  clock_gate u_gate_staged (
    .clk          (clk),
    .enable       (stage_load),
    .test_enable  (scan_en),
    .reset_active (reset_active),
    .gated_clk    (clk_staged)
  );

  always_ff @(posedge clk_staged) begin
    if (!rst_n) begin
      line_staged <= '0;
    end else begin
      line_staged <= stage_data;
    end
  end

  clock_gate u_gate_current (
    .clk          (clk),
    .enable       (current_load),
    .test_enable  (scan_en),
    .reset_active (reset_active),
    .gated_clk    (clk_current)
  );

  always_ff @(posedge clk_current) begin
    if (!rst_n) begin
      line_current <= '0;
    end else begin
      line_current <= line_staged;
    end
  end

  // ELEMENT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_valid <= 1'b0;
      element_offset <= '0;
      element_pos <= '0;
      element_esize <= 1'b0;
    end else begin
      if (element_accept) begin
        element_valid <= data_valid;
      end
      if (data_move) begin
        element_offset <= walk_data[11:8];
        element_pos <= walk_data[21:12];
        element_esize <= walk_data[22];
      end
    end
  end

  // ELEMENT EXTRACTION
  // An 8-byte element has an even offset, so it never straddles two doublewords.
  assign element_dword = line_current[64*element_offset[3:1] +: 64];
  assign element_data  = element_esize ? element_dword
                       : {32'd0, element_offset[0] ? element_dword[63:32] : element_dword[31:0]};

  // REORDER BUFFER WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_write_valid <= 1'b0;
      rob_write_pos <= '0;
      rob_write_esize <= 1'b0;
      rob_write_data <= '0;
    end else begin
      if (write_move) begin
        rob_write_valid <= element_valid;
      end
      if (element_move) begin
        rob_write_pos <= element_pos;
        rob_write_esize <= element_esize;
        rob_write_data <= element_data;
      end
    end
  end

  // STATUS
  assign walker_idle = !walk_active && !chain_pending && !staged_valid
                    && !data_valid && !element_valid && !rob_write_valid;

endmodule
