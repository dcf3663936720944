// Behavioural model of the kit's 256x32 single-port RAM macro.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] rows [256];

  // A write replaces the row, and the read data of that cycle is the old row.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= rows[addr_in];
      if (we_in) begin
        rows[addr_in] <= wd_in;
      end
    end
  end

endmodule
