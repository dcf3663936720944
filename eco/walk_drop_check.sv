`timescale 1ns / 1ps

module walk_drop_check;

  localparam int PAIRS = 2;
  localparam int SHOWN = 10;

  // PINS OF EACH WAITER MEMORY
  logic [PAIRS-1:0] running;
  logic [PAIRS-1:0] reading;
  logic [PAIRS-1:0] met;
  logic [PAIRS-1:0] dropped;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_check
    assign running[p] = gather_engine_tb.dut.g_pair[p].u_chain_walker.rst_n;
    assign reading[p] = gather_engine_tb.dut.g_pair[p].u_waiter_store.u_memory.read_enable;
    assign met[p]     = gather_engine_tb.dut.g_pair[p].u_waiter_store.u_memory.read_enable
                     && gather_engine_tb.dut.g_pair[p].u_waiter_store.u_memory.write_enable
                     && gather_engine_tb.dut.g_pair[p].u_waiter_store.u_memory.read_addr
                        == gather_engine_tb.dut.g_pair[p].u_waiter_store.u_memory.write_addr;
    assign dropped[p] = gather_engine_tb.dut.g_pair[p].u_chain_walker.walk_drop;
  end

  // SAMPLING
  // Each term is taken as it stood just before the mclk edge. A read that met a write at one
  // edge must be dropped in the cycle after it, and no other read may be.
  clocking mclk_edge @(posedge gather_engine_tb.mclk);
    input running, reading, met, dropped;
  endclocking

  logic   [PAIRS-1:0] met_last     = '0;
  logic   [PAIRS-1:0] running_last = '0;
  longint             reads[PAIRS];
  longint             meetings[PAIRS];
  longint             drops[PAIRS];
  longint             errors = 0;

  initial begin
    foreach (reads[p]) begin
      reads[p] = 0;
      meetings[p] = 0;
      drops[p] = 0;
    end
  end

  always @(mclk_edge) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (mclk_edge.running[p] === 1'b1 && running_last[p]) begin
        if (mclk_edge.dropped[p] !== met_last[p]) begin
          errors++;
          if (errors <= SHOWN) begin
            $error("WALKDROP pair %0d: walk_drop %b after a read that %s a write to its row", p, mclk_edge.dropped[p],
                   met_last[p] ? "met" : "did not meet");
          end
        end
        if (mclk_edge.dropped[p] === 1'b1) begin
          drops[p]++;
        end
      end
      if (mclk_edge.running[p] === 1'b1) begin
        if (mclk_edge.reading[p] === 1'b1) begin
          reads[p]++;
        end
        if (mclk_edge.met[p] === 1'b1) begin
          meetings[p]++;
        end
      end
      met_last[p] = mclk_edge.running[p] === 1'b1 && mclk_edge.met[p] === 1'b1;
      running_last[p] = mclk_edge.running[p] === 1'b1;
    end
  end

  // REPORT
  final begin
    for (int p = 0; p < PAIRS; p++) begin
      $display("WALKDROP pair %0d reads %0d met %0d dropped %0d", p, reads[p], meetings[p], drops[p]);
    end
    $display("WALKDROP errors %0d", errors);
  end

endmodule
