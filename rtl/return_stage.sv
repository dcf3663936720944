// Return register at the controller pins, feeding the walkers' line registers and the banks.
module return_stage (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              mem_rsp_valid,
  output logic              mem_rsp_ready,
  input  logic [8:0]        mem_rsp_tag,
  input  logic [511:0]      mem_rsp_data,
  input  logic [1:0]        stage_free,
  output logic [1:0]        stage_load,
  output logic [511:0]      stage_data,
  output logic [3:0]        return_valid,
  output logic [6:0]        return_set,
  output logic              return_empty
);

  // DECLARATIONS
  logic         reset_active;
  logic         ready;              // registered mem_rsp_ready before the reset gate
  logic         accept;
  logic         held_valid;
  logic [8:0]   held_tag;
  logic [511:0] held_data;
  logic         clk_data;
  logic         move;
  logic         free_after;         // the accepted beat's walker can take it next cycle

  assign reset_active = ~rst_n;

  // RETURN REGISTER
  assign mem_rsp_ready = ready && rst_n;
  assign accept = mem_rsp_valid && mem_rsp_ready;

  clock_gate u_gate_data (
    .clk          (clk),
    .enable       (accept),
    .test_enable  (scan_en),
    .reset_active (reset_active),
    .gated_clk    (clk_data)
  );

  always_ff @(posedge clk_data) begin
    if (!rst_n) begin
      held_data <= '0;
    end else begin
      held_data <= mem_rsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_tag <= '0;
    end else begin
      if (accept) begin
        held_tag <= mem_rsp_tag;
      end
      held_valid <= accept || (held_valid && !move);
    end
  end

  // MOVE TO A WALKER
  assign move = held_valid && stage_free[held_tag[8]];
  assign stage_load[0] = move && !held_tag[8];
  assign stage_load[1] = move && held_tag[8];
  assign stage_data = held_data;

  // READY
  // A beat's walker counts as full next cycle if it has no free line register now or takes a line
  // now. A held beat keeps ready low, so the port waits one cycle after its walker frees up.
  assign free_after = stage_free[mem_rsp_tag[8]] && !stage_load[mem_rsp_tag[8]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (accept) begin
      ready <= free_after;
    end else begin
      ready <= !held_valid || move;
    end
  end

  // RETURN OPERATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_set <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        return_valid[b] <= move && held_tag[8:7] == 2'(b);
      end
      return_set <= held_tag[6:0];
    end
  end

  assign return_empty = !held_valid && !(|return_valid);

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!accept || !held_valid || move);
    end
  end

endmodule
