// Zero-delay models of the kit's sequential cells for the scan shift simulation.
`timescale 1ns/10ps

// The kit's own models build these cells from primitives whose outputs change in the
// active region, so a flop behind a deeper clock branch would take its neighbour's new
// value. Nonblocking models shift cleanly through any depth of clock tree.

// SCAN FLOPS
`define SCAN_FLOP(name) \
  module name (output reg QN, input D, input SE, input SI, input CLK); \
    always @(posedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// PLAIN FLOPS
`define FLOP(name) \
  module name (output reg QN, input D, input CLK); \
    always @(posedge CLK) QN <= ~D; \
  endmodule

`FLOP(DFFHQNx1_ASAP7_75t_R)
`FLOP(DFFHQNx2_ASAP7_75t_R)
`FLOP(DFFHQNx3_ASAP7_75t_R)

module DFFHQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

// A low SETN wins over a low RESETN, as in the kit's Liberty.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule

// LATCHES
`define LATCH(name, open) \
  module name (output reg Q, input D, input CLK); \
    always @* if (open) Q = D; \
  endmodule

`LATCH(DHLx1_ASAP7_75t_R, CLK)
`LATCH(DHLx2_ASAP7_75t_R, CLK)
`LATCH(DHLx3_ASAP7_75t_R, CLK)
`LATCH(DLLx1_ASAP7_75t_R, !CLK)
`LATCH(DLLx2_ASAP7_75t_R, !CLK)
`LATCH(DLLx3_ASAP7_75t_R, !CLK)

// CLOCK GATES
`define CLOCK_GATE(name) \
  module name (output GCLK, input ENA, input SE, input CLK); \
    reg enabled; \
    always @* if (!CLK) enabled = ENA | SE; \
    assign GCLK = CLK & enabled; \
  endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
