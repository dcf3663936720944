// Byte address, line hash and probe entry for the two index lanes of a beat.
module address_hash (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             in_valid,
  input  logic [1:0]       in_keep,
  input  logic [1:0][31:0] in_index,
  input  logic [39:0]      in_base,
  input  logic             in_esize,
  input  logic [1:0][9:0]  in_pos,
  output logic             out_valid,
  output logic [1:0]       out_keep,
  output logic [1:0][1:0]  out_bank,
  output logic [1:0][46:0] out_probe
);

  // ==========================================================================
  // STAGE 1: BYTE ADDRESS
  // ==========================================================================

  logic             address_valid;
  logic [1:0]       address_keep;
  logic             address_esize;
  logic [1:0][9:0]  address_pos;
  logic [1:0][39:0] address;
  logic [1:0][39:0] scaled_index;

  // Index times element size as a shift, modulo 2^40
  for (genvar lane = 0; lane < 2; lane++) begin : g_scale
    assign scaled_index[lane] = in_esize ? {5'b0, in_index[lane], 3'b0} : {6'b0, in_index[lane], 2'b0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_keep <= '0;
      address_esize <= 1'b0;
      address_pos <= '0;
      address <= '0;
    end else if (in_valid) begin
      address_keep <= in_keep;
      address_esize <= in_esize;
      address_pos <= in_pos;
      for (int lane = 0; lane < 2; lane++) begin
        address[lane] <= in_base + scaled_index[lane];
      end
    end
  end

  // ==========================================================================
  // STAGE 2: FOLD AND PROBE
  // ==========================================================================

  logic [1:0][33:0] line;
  logic [1:0][8:0]  fold;
  logic [1:0][1:0]  bank;
  logic [1:0][46:0] probe;

  for (genvar lane = 0; lane < 2; lane++) begin : g_fold
    assign line[lane] = address[lane][39:6];
    assign fold[lane] = line[lane][8:0] ^ line[lane][17:9] ^ line[lane][26:18] ^ {2'b00, line[lane][33:27]};
    assign bank[lane] = {fold[lane][0], fold[lane][1]};
    assign probe[lane] = {address_esize, address_pos[lane], address[lane][5:2], fold[lane][8:2], line[lane][33:9]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_keep <= '0;
      out_bank <= '0;
      out_probe <= '0;
    end else if (address_valid) begin
      out_keep <= address_keep;
      out_bank <= bank;
      out_probe <= probe;
    end
  end

endmodule
