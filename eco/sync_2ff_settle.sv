`timescale 1ns / 1ps

// Two-stage synchronizer with a delayed input and a first stage that settles either way.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] present;
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] stage1;
  realtime          changed_at = -1.0e9;
  bit               on_acknowledge;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    on_acknowledge = contains($sformatf("%m"), "u_sync_ack");
  end

  // PATH DELAY
  always @(d) begin
    arrived <= #(on_acknowledge ? register_crossing_tb.acknowledge_extra_ns : 0.0) d;
  end

  always @(arrived) begin
    previous = present;
    present = arrived;
    changed_at = $realtime;
  end

  // FIRST STAGE
  // The decision is taken once the aperture has closed behind the edge. An input that changed
  // inside the aperture settles per bit to the old or the new value, as the bench's policy says.
  always @(posedge clk) begin
    realtime edge_at;
    logic [WIDTH-1:0] pick;
    edge_at = $realtime;
    #(register_crossing_tb.aperture_ns);
    if (changed_at >= edge_at - register_crossing_tb.aperture_ns && !$isunknown(previous)) begin
      case (register_crossing_tb.settle_policy)
        0: pick = '0;
        1: pick = '1;
        default: pick = WIDTH'($urandom);
      endcase
      stage1 = (present & pick) | (previous & ~pick);
      if (on_acknowledge) begin
        register_crossing_tb.acknowledge_caught_changing++;
        if (stage1 != present) begin
          register_crossing_tb.acknowledge_settled_old++;
        end
      end
    end else begin
      stage1 = present;
    end
  end

  // SECOND STAGE
  always @(posedge clk) begin
    q <= stage1;
  end

endmodule
