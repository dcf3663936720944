// Two-stage synchronizer for a level or Gray-coded bus.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The stages have no reset, because what they carry is qualified downstream and the
  // source register is itself reset.
  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
