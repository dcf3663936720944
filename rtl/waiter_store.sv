// Waiter memory of one bank pair with its port arbiter and free bitmap.
module waiter_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              walk_claim,
  input  logic              walk_read,
  input  logic [7:0]        walk_address,
  output logic [31:0]       walk_data,
  input  logic [1:0]        bank_request,
  output logic [1:0]        bank_grant,
  output logic [7:0]        free_entry,
  input  logic [1:0]        bank_write,
  input  logic [1:0][31:0]  bank_data,
  output logic              waiters_free_all
);

  // DECLARATIONS
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [31:0]  memory_write_data;

  logic         grant_priority;     // bank that wins the next contested cycle
  logic         port_open;

  logic [255:0] available;          // free and not held in a prefetch slot
  logic [1:0]   slot_valid;
  logic [1:0][7:0] slot_entry;
  logic         consume;
  logic         refill;
  logic [7:0]   refill_entry;
  logic         refill_found;
  logic [63:0]       any_4;
  logic [63:0][1:0]  index_4;
  logic [15:0]       any_16;
  logic [15:0][3:0]  index_16;
  logic [3:0]        any_64;
  logic [3:0][5:0]   index_64;

  logic         release_valid;      // walker read of the previous cycle
  logic [7:0]   release_entry;
  logic [8:0]   live_count;
  logic         consume_last;       // bank write of the previous cycle

  // PORT ARBITRATION
  // Requests and the walker claim are registered, so the grant is ready early in the bank loop.
  assign port_open     = !walk_claim && slot_valid[0];
  assign bank_grant[0] = port_open && bank_request[0] && (grant_priority == 1'b0 || !bank_request[1]);
  assign bank_grant[1] = port_open && bank_request[1] && (grant_priority == 1'b1 || !bank_request[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_priority <= 1'b0;
    end else if (bank_grant[0]) begin
      grant_priority <= 1'b1;
    end else if (bank_grant[1]) begin
      grant_priority <= 1'b0;
    end
  end

  // MEMORY PORT
  assign consume           = !walk_claim && (bank_write[0] || bank_write[1]);
  assign memory_enable     = walk_claim ? walk_read : consume;
  assign memory_write      = !walk_claim;
  assign memory_address    = walk_claim ? walk_address : slot_entry[0];
  assign memory_write_data = bank_grant[1] ? bank_data[1] : bank_data[0];

  sram_1p_256x32 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .addr       (memory_address),
    .write_data (memory_write_data),
    .read_data  (walk_data)
  );

  assign free_entry = slot_entry[0];

  // FREE ENTRY SEARCH
  // Lowest free entry as a four-way tree, about ten gates deep instead of a 256-long chain.
  // The fourth bit of a group is never looked at, since it is the only choice left.
  function automatic logic [1:0] first_of_four(input logic [2:0] bits);
    first_of_four[1] = !bits[0] && !bits[1];
    first_of_four[0] = !bits[0] && (bits[1] || !bits[2]);
  endfunction

  always_comb begin
    for (int g = 0; g < 64; g++) begin
      any_4[g] = |available[4*g +: 4];
      index_4[g] = first_of_four(available[4*g +: 3]);
    end
    for (int g = 0; g < 16; g++) begin
      logic [1:0] select;
      select = first_of_four(any_4[4*g +: 3]);
      any_16[g] = |any_4[4*g +: 4];
      index_16[g] = {select, index_4[4*g + 32'(select)]};
    end
    for (int g = 0; g < 4; g++) begin
      logic [1:0] select;
      select = first_of_four(any_16[4*g +: 3]);
      any_64[g] = |any_16[4*g +: 4];
      index_64[g] = {select, index_16[4*g + 32'(select)]};
    end
    refill_found = |any_64;
    refill_entry = {first_of_four(any_64[2:0]), index_64[first_of_four(any_64[2:0])]};
  end

  // Refill only from a half-empty prefetch, so the decision does not wait for the bank loop.
  assign refill = refill_found && !slot_valid[1];

  // PREFETCH SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_entry <= '0;
    end else begin
      case ({consume, refill})
        2'b10: begin
          slot_valid <= {1'b0, slot_valid[1]};
          slot_entry[0] <= slot_entry[1];
        end
        2'b01: begin
          if (slot_valid[0]) begin
            slot_valid[1] <= 1'b1;
            slot_entry[1] <= refill_entry;
          end else begin
            slot_valid[0] <= 1'b1;
            slot_entry[0] <= refill_entry;
          end
        end
        2'b11: begin
          slot_entry[0] <= refill_entry;
        end
        default: begin
        end
      endcase
    end
  end

  // FREE BITMAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= '1;
      release_valid <= 1'b0;
      release_entry <= '0;
    end else begin
      release_valid <= walk_claim && walk_read;
      release_entry <= walk_address;
      for (int i = 0; i < 256; i++) begin
        if (refill && refill_entry == 8'(i)) begin
          available[i] <= 1'b0;
        end else if (release_valid && release_entry == 8'(i)) begin
          available[i] <= 1'b1;
        end
      end
    end
  end

  // LIVE WAITERS
  // Counted a cycle late from registered events, to keep the adder out of the bank loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consume_last <= 1'b0;
      live_count <= '0;
    end else begin
      consume_last <= consume;
      if (consume_last && !release_valid) begin
        live_count <= live_count + 9'd1;
      end else if (release_valid && !consume_last) begin
        live_count <= live_count - 9'd1;
      end
    end
  end

  assign waiters_free_all = live_count == 9'd0 && !consume_last;

endmodule
