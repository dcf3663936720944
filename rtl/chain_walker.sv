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
  logic             reset_active;

  // A line goes into whichever line register is free, and the register is freed when the element
  // of its chain's last waiter has been extracted.
  logic [1:0][511:0] line;
  logic [1:0]       line_busy;
  logic [1:0]       line_clk;
  logic             load_target;
  logic [1:0]       line_load;
  logic [1:0]       order;              // registers waiting for their chain, oldest in order[0]
  logic [1:0]       order_valid;

  logic [2:0]       chain_expect;       // loads of the last three cycles
  logic             chain_arrive;
  logic [7:0]       arrive_head;
  logic [8:0]       arrive_count;
  logic             arrive_empty;
  logic             arrive_register;

  logic             chain_pending;      // a chain waits for the walk in progress to end
  logic [7:0]       start_head;
  logic [8:0]       start_count;
  logic             start_register;

  logic             walk_active;
  logic             select_head;        // this read starts the pending chain
  logic [8:0]       remaining;          // reads left in the chain, this one included
  logic             walk_register;
  logic             direct_start;       // an idle walker reads the arriving head at once
  logic             walking;
  logic             last_read;
  logic             next_start;
  logic             read_register;
  logic             read_last;

  logic             write_move;
  logic             data_accept;
  logic             data_move;
  logic             data_valid;
  logic             data_register;
  logic             data_last;
  logic [3:0]       data_offset;
  logic [63:0]      data_dword;
  logic [63:0]      element_data;
  logic [8:0]       unused_spare;       // spare bits of the waiter entry

  assign reset_active = ~rst_n;
  assign unused_spare = walk_data[31:23];

  // LOAD
  assign stage_free  = !(&line_busy);
  assign load_target = line_busy[0];
  assign line_load   = {stage_load && load_target, stage_load && !load_target};

  for (genvar k = 0; k < 2; k++) begin : g_line
    clock_gate u_gate (
      .clk          (clk),
      .enable       (line_load[k]),
      .test_enable  (scan_en),
      .reset_active (reset_active),
      .gated_clk    (line_clk[k])
    );

    logic [511:0] stored;

    always_ff @(posedge line_clk[k]) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= stage_data;
      end
    end

    assign line[k] = stored;
  end

  // CHAIN FROM THE BANKS
  // A bank takes a return operation as soon as it comes, so a chain arrives exactly three cycles
  // after its line was loaded. The walker claims the waiter port from that registered timing, to
  // keep the chain valid bit out of the port grant of the bank loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_expect <= '0;
    end else begin
      chain_expect <= {chain_expect[1:0], stage_load};
    end
  end

  // Chains come back in the order in which their lines were loaded, so the oldest register in
  // the order list owns the arriving chain.
  assign chain_arrive    = |chain_valid;
  assign arrive_head     = chain_valid[0] ? chain_head[0] : chain_head[1];
  assign arrive_count    = chain_valid[0] ? chain_count[0] : chain_count[1];
  assign arrive_empty    = arrive_count == 9'd0;
  assign arrive_register = order[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '0;
      order_valid <= '0;
    end else begin
      case ({stage_load, chain_arrive})
        2'b10: begin
          if (order_valid[0]) begin
            order[1] <= load_target;
            order_valid[1] <= 1'b1;
          end else begin
            order[0] <= load_target;
            order_valid[0] <= 1'b1;
          end
        end
        2'b01: begin
          order[0] <= order[1];
          order_valid <= {1'b0, order_valid[1]};
        end
        2'b11: begin
          if (order_valid[1]) begin
            order[0] <= order[1];
            order[1] <= load_target;
          end else begin
            order[0] <= load_target;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // STALL CHAIN
  assign write_move  = !rob_write_valid || rob_write_ready;
  assign data_accept = !data_valid || write_move;
  assign data_move   = data_valid && write_move;

  // WALK LOOP
  // A stalled read leaves the memory disabled, so its read data and the next pointer stay put.
  // Read data can only stall behind a full write register, so the port is kept for it only then;
  // otherwise it is taken at the edge where a bank write would change it.
  assign direct_start = chain_arrive && !arrive_empty && !walk_active && !chain_pending && chain_expect[2];
  assign walking      = walk_active || direct_start;
  assign walk_claim   = walk_active || chain_expect[2] || (data_valid && rob_write_valid);
  assign walk_read    = walking && data_accept;
  assign walk_address = direct_start ? arrive_head : select_head ? start_head : walk_data[7:0];

  assign read_register = direct_start ? arrive_register : walk_register;
  assign read_last     = direct_start ? arrive_count == 9'd1 : remaining == 9'd1;
  assign last_read     = walk_read && read_last;
  assign next_start    = chain_pending && (!walk_active || last_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      select_head <= 1'b0;
      remaining <= '0;
      walk_register <= 1'b0;
    end else if (next_start) begin
      walk_active <= 1'b1;
      select_head <= 1'b1;
      remaining <= start_count;
      walk_register <= start_register;
    end else if (last_read) begin
      walk_active <= 1'b0;
      select_head <= 1'b0;
    end else if (walk_read) begin
      walk_active <= 1'b1;
      select_head <= 1'b0;
      remaining <= (direct_start ? arrive_count : remaining) - 9'd1;
      walk_register <= read_register;
    end else if (direct_start) begin
      walk_active <= 1'b1;
      select_head <= 1'b1;
      remaining <= arrive_count;
      walk_register <= arrive_register;
    end
  end

  // A chain that arrives while a walk runs waits here. A direct start whose first read is stalled
  // reads its head from here too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_pending <= 1'b0;
      start_head <= '0;
      start_count <= '0;
      start_register <= 1'b0;
    end else begin
      if (chain_arrive) begin
        start_head <= arrive_head;
        start_count <= arrive_count;
        start_register <= arrive_register;
      end
      if (chain_arrive && !arrive_empty && !direct_start) begin
        chain_pending <= 1'b1;
      end else if (next_start) begin
        chain_pending <= 1'b0;
      end
    end
  end

  // READ DATA STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_register <= 1'b0;
      data_last <= 1'b0;
    end else if (data_accept) begin
      data_valid <= walk_read;
      data_register <= read_register;
      data_last <= last_read;
    end
  end

  // LINE RELEASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_busy <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (line_load[k]) begin
          line_busy[k] <= 1'b1;
        end else if ((data_move && data_last && data_register == 1'(k))
                  || (chain_arrive && arrive_empty && arrive_register == 1'(k))) begin
          line_busy[k] <= 1'b0;
        end
      end
    end
  end

  // ELEMENT EXTRACTION
  // Taken straight from the read data and registered, off the walk loop. An 8-byte element has an
  // even offset, so it never straddles two doublewords.
  assign data_offset  = walk_data[11:8];
  assign data_dword   = line[data_register][64*data_offset[3:1] +: 64];
  assign element_data = walk_data[22] ? data_dword
                      : {32'd0, data_offset[0] ? data_dword[63:32] : data_dword[31:0]};

  // REORDER BUFFER WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_write_valid <= 1'b0;
      rob_write_pos <= '0;
      rob_write_esize <= 1'b0;
      rob_write_data <= '0;
    end else begin
      if (write_move) begin
        rob_write_valid <= data_valid;
      end
      if (data_move) begin
        rob_write_pos <= walk_data[21:12];
        rob_write_esize <= walk_data[22];
        rob_write_data <= element_data;
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!chain_arrive || chain_expect[2]);
    end
  end

  // STATUS
  assign walker_idle = !(|line_busy) && !walk_active && !chain_pending && !data_valid && !rob_write_valid;

endmodule
