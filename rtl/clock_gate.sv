// Integrated clock gate that stays open while its domain is in reset.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_active,
  output logic gated_clk
);

  // Opening the gate in reset lets the registers behind it take their synchronous reset.
  logic enable_or_reset;

  assign enable_or_reset = enable | reset_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_or_reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
