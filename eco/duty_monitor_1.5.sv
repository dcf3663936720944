`timescale 1ns / 1ps

module duty_monitor;

  localparam int BANKS   = 4;
  localparam int PAIRS   = 2;
  localparam int REORDER = 4;

  // Per mclk signal: five for each bank, four for each two-port waiter memory, two for each reorder write.
  localparam int MCLK_SIGNALS = 5 * BANKS + 4 * PAIRS + 2 * REORDER;
  localparam int FCLK_SIGNALS = 2 * REORDER;
  localparam int PAIR_BASE    = 5 * BANKS;
  localparam int WRITE_BASE   = PAIR_BASE + 4 * PAIRS;

  // WINDOW
  realtime start_ns;
  realtime end_ns;
  bit      reported = 1'b0;

  initial begin
    if (!$value$plusargs("duty_start_ns=%f", start_ns) || !$value$plusargs("duty_end_ns=%f", end_ns)) begin
      $fatal(1, "DUTY no window: +duty_start_ns and +duty_end_ns are required");
    end
    if (end_ns <= start_ns) begin
      $fatal(1, "DUTY empty window %0.3f to %0.3f ns", start_ns, end_ns);
    end
`ifdef DUTY_GATES
    $display("DUTY window %0.3f to %0.3f ns, gate enables from the memory clock gates", start_ns, end_ns);
`else
    $fatal(1, "DUTY the derivative's waiter memories have no planned gate enables: define DUTY_GATES");
`endif
  end

  // ENABLES
  // A gate row counts the gate cell's own enable and test pins, not the gate's enable port, so that
  // a gate held open inside memory_clock_gate shows in its duty.
  logic  [MCLK_SIGNALS-1:0] mclk_enable;
  logic  [FCLK_SIGNALS-1:0] fclk_enable;
  string                    mclk_name[MCLK_SIGNALS];
  string                    fclk_name[FCLK_SIGNALS];
  int                       mclk_memory[MCLK_SIGNALS];  // memory enable that a gate must cover, or -1
  int                       fclk_memory[FCLK_SIGNALS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_duty
    localparam int BASE = 5 * b;

    assign mclk_enable[BASE]     = gather_engine_tb.dut.g_bank[b].u_bank_pipeline.u_table.read_enable;
    assign mclk_enable[BASE + 1] = gather_engine_tb.dut.g_bank[b].u_bank_pipeline.u_table.write_enable;
`ifdef DUTY_GATES
    assign mclk_enable[BASE + 2] = gather_engine_tb.dut.g_bank[b].u_bank_pipeline.u_table_read_gate.u_icg.ENA
                                || gather_engine_tb.dut.g_bank[b].u_bank_pipeline.u_table_read_gate.u_icg.SE;
    assign mclk_enable[BASE + 3] = gather_engine_tb.dut.g_bank[b].u_bank_pipeline.u_table_write_gate.u_icg.ENA
                                || gather_engine_tb.dut.g_bank[b].u_bank_pipeline.u_table_write_gate.u_icg.SE;
`else
    assign mclk_enable[BASE + 2] = gather_engine_tb.dut.g_bank[b].u_bank_pipeline.table_read;
    assign mclk_enable[BASE + 3] = gather_engine_tb.dut.g_bank[b].u_bank_pipeline.clearing
                                || gather_engine_tb.dut.g_bank[b].u_bank_pipeline.is_return
                                || (gather_engine_tb.dut.g_bank[b].u_bank_pipeline.is_probe
                                    && gather_engine_tb.dut.g_bank[b].u_bank_pipeline.waiter_grant
                                    && !gather_engine_tb.dut.g_bank[b].u_bank_pipeline.core_flush);
`endif

    // Table reads of a probe that waits for the waiter port
    assign mclk_enable[BASE + 4] = gather_engine_tb.dut.g_bank[b].u_bank_pipeline.is_probe
                                && !gather_engine_tb.dut.g_bank[b].u_bank_pipeline.waiter_grant
                                && gather_engine_tb.dut.g_bank[b].u_bank_pipeline.u_table.read_enable;

    initial begin
      mclk_name[BASE]       = $sformatf("bank%0d.table.read_enable", b);
      mclk_name[BASE + 1]   = $sformatf("bank%0d.table.write_enable", b);
      mclk_name[BASE + 2]   = $sformatf("bank%0d.table_read_gate", b);
      mclk_name[BASE + 3]   = $sformatf("bank%0d.table_write_gate", b);
      mclk_name[BASE + 4]   = $sformatf("bank%0d.held_probe_read", b);
      mclk_memory[BASE]     = -1;
      mclk_memory[BASE + 1] = -1;
      mclk_memory[BASE + 2] = BASE;
      mclk_memory[BASE + 3] = BASE + 1;
      mclk_memory[BASE + 4] = -1;
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_duty
    localparam int BASE = PAIR_BASE + 4 * p;

    assign mclk_enable[BASE]     = gather_engine_tb.dut.g_pair[p].u_waiter_store.u_memory.read_enable;
    assign mclk_enable[BASE + 1] = gather_engine_tb.dut.g_pair[p].u_waiter_store.u_memory.write_enable;
    assign mclk_enable[BASE + 2] = gather_engine_tb.dut.g_pair[p].u_waiter_store.u_memory_read_gate.u_icg.ENA
                                || gather_engine_tb.dut.g_pair[p].u_waiter_store.u_memory_read_gate.u_icg.SE;
    assign mclk_enable[BASE + 3] = gather_engine_tb.dut.g_pair[p].u_waiter_store.u_memory_write_gate.u_icg.ENA
                                || gather_engine_tb.dut.g_pair[p].u_waiter_store.u_memory_write_gate.u_icg.SE;

    initial begin
      mclk_name[BASE]       = $sformatf("pair%0d.waiter.read_enable", p);
      mclk_name[BASE + 1]   = $sformatf("pair%0d.waiter.write_enable", p);
      mclk_name[BASE + 2]   = $sformatf("pair%0d.memory_read_gate", p);
      mclk_name[BASE + 3]   = $sformatf("pair%0d.memory_write_gate", p);
      mclk_memory[BASE]     = -1;
      mclk_memory[BASE + 1] = -1;
      mclk_memory[BASE + 2] = BASE;
      mclk_memory[BASE + 3] = BASE + 1;
    end
  end

  for (genvar m = 0; m < REORDER; m++) begin : g_memory_duty
    localparam int BASE = WRITE_BASE + 2 * m;

    assign mclk_enable[BASE]         = gather_engine_tb.dut.u_reorder_buffer.g_memory[m].u_sram.write_enable;
    assign fclk_enable[2 * m]        = gather_engine_tb.dut.u_reorder_buffer.g_memory[m].u_sram.read_enable;
`ifdef DUTY_GATES
    assign mclk_enable[BASE + 1]     = gather_engine_tb.dut.u_reorder_buffer.g_memory[m].u_write_gate.u_icg.ENA
                                    || gather_engine_tb.dut.u_reorder_buffer.g_memory[m].u_write_gate.u_icg.SE;
    assign fclk_enable[2 * m + 1]    = gather_engine_tb.dut.u_reorder_buffer.g_memory[m].u_read_gate.u_icg.ENA
                                    || gather_engine_tb.dut.u_reorder_buffer.g_memory[m].u_read_gate.u_icg.SE;
`else
    assign mclk_enable[BASE + 1]     = gather_engine_tb.dut.u_reorder_buffer.queue_valid[m][0];
    assign fclk_enable[2 * m + 1]    = gather_engine_tb.dut.u_reorder_buffer.read_enable[m];
`endif

    initial begin
      mclk_name[BASE]            = $sformatf("reorder%0d.write_enable", m);
      mclk_name[BASE + 1]        = $sformatf("reorder%0d.write_gate", m);
      fclk_name[2 * m]           = $sformatf("reorder%0d.read_enable", m);
      fclk_name[2 * m + 1]       = $sformatf("reorder%0d.read_gate", m);
      mclk_memory[BASE]          = -1;
      mclk_memory[BASE + 1]      = BASE;
      fclk_memory[2 * m]         = -1;
      fclk_memory[2 * m + 1]     = 2 * m;
    end
  end

  // SAMPLING
  // Each enable is taken as it stood just before the clock edge, as the memory samples it.
  clocking mclk_edge @(posedge gather_engine_tb.mclk);
    input mclk_enable;
  endclocking

  clocking fclk_edge @(posedge gather_engine_tb.fclk);
    input fclk_enable;
  endclocking

  longint mclk_counted = 0;
  longint fclk_counted = 0;
  longint mclk_enabled[MCLK_SIGNALS];
  longint fclk_enabled[FCLK_SIGNALS];
  longint mclk_unknown[MCLK_SIGNALS];
  longint fclk_unknown[FCLK_SIGNALS];
  longint mclk_uncovered[MCLK_SIGNALS];
  longint fclk_uncovered[FCLK_SIGNALS];

  initial begin
    foreach (mclk_enabled[i]) begin
      mclk_enabled[i] = 0;
      mclk_unknown[i] = 0;
      mclk_uncovered[i] = 0;
    end
    foreach (fclk_enabled[i]) begin
      fclk_enabled[i] = 0;
      fclk_unknown[i] = 0;
      fclk_uncovered[i] = 0;
    end
  end

  always @(mclk_edge) begin
    if ($realtime >= start_ns && $realtime <= end_ns) begin
      mclk_counted++;
      for (int i = 0; i < MCLK_SIGNALS; i++) begin
        if (mclk_edge.mclk_enable[i] === 1'b1) begin
          mclk_enabled[i]++;
        end else if (mclk_edge.mclk_enable[i] !== 1'b0) begin
          mclk_unknown[i]++;
        end
        if (mclk_memory[i] >= 0 && mclk_edge.mclk_enable[mclk_memory[i]] === 1'b1 && mclk_edge.mclk_enable[i] !== 1'b1) begin
          mclk_uncovered[i]++;
        end
      end
    end else if ($realtime > end_ns && !reported) begin
      report();
    end
  end

  always @(fclk_edge) begin
    if ($realtime >= start_ns && $realtime <= end_ns) begin
      fclk_counted++;
      for (int i = 0; i < FCLK_SIGNALS; i++) begin
        if (fclk_edge.fclk_enable[i] === 1'b1) begin
          fclk_enabled[i]++;
        end else if (fclk_edge.fclk_enable[i] !== 1'b0) begin
          fclk_unknown[i]++;
        end
        if (fclk_memory[i] >= 0 && fclk_edge.fclk_enable[fclk_memory[i]] === 1'b1 && fclk_edge.fclk_enable[i] !== 1'b1) begin
          fclk_uncovered[i]++;
        end
      end
    end
  end

  // REPORT
  // A gate line also gives the edges at which its memory's enable was 1 and the gate's was not.
  function automatic void report_line(string name, string clock, longint counted, longint enabled, longint unknown,
                                      int memory, longint uncovered);
    $display("DUTY %s %s %0d %0d %0.2f %0d %s", name, clock, counted, enabled,
             counted == 0 ? 0.0 : 100.0 * enabled / counted, unknown, memory < 0 ? "-" : $sformatf("%0d", uncovered));
  endfunction

  task automatic report();
    reported = 1'b1;
    $display("DUTY signal clock counted enabled duty%% unknown uncovered");
    for (int i = 0; i < MCLK_SIGNALS; i++) begin
      report_line(mclk_name[i], "mclk", mclk_counted, mclk_enabled[i], mclk_unknown[i], mclk_memory[i], mclk_uncovered[i]);
    end
    for (int i = 0; i < FCLK_SIGNALS; i++) begin
      report_line(fclk_name[i], "fclk", fclk_counted, fclk_enabled[i], fclk_unknown[i], fclk_memory[i], fclk_uncovered[i]);
    end
    if (mclk_counted == 0 || fclk_counted == 0) begin
      $error("DUTY no clock edge in the window: %0d mclk, %0d fclk", mclk_counted, fclk_counted);
    end
    $display("DUTY done");
  endtask

  final begin
    if (!reported) begin
      $error("DUTY the run ended before the window closed at %0.3f ns", end_ns);
    end
  end

endmodule
