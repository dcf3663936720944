`timescale 1ns / 1ps

module fabric_margin;

  // SETTINGS

  // A negative rate leaves the testbench's own setting alone, and the counts are still printed.
  int gap_percent   = -1;
  int ready_percent = -1;

  initial begin
    void'($value$plusargs("fabric_gap_percent=%d", gap_percent));
    void'($value$plusargs("fabric_ready_percent=%d", ready_percent));
    if (gap_percent >= 0) begin
      gather_engine_tb.indices.gap_percent = gap_percent;
    end
    if (ready_percent >= 0) begin
      gather_engine_tb.outputs.ready_percent = ready_percent;
    end
    $display("FABRIC rates gap_percent %0d ready_percent %0d", gather_engine_tb.indices.gap_percent,
             gather_engine_tb.outputs.ready_percent);
  end

  // The rates are set once, at time zero, for the whole run. A test that changes them
  // afterwards would measure another fabric, so that fails the run.
  bit rates_changed = 1'b0;

  always @(negedge gather_engine_tb.fclk) begin
    if (!rates_changed && gap_percent >= 0 && gather_engine_tb.indices.gap_percent != gap_percent) begin
      rates_changed = 1'b1;
      $error("FABRIC gap_percent changed to %0d", gather_engine_tb.indices.gap_percent);
    end
    if (!rates_changed && ready_percent >= 0 && gather_engine_tb.outputs.ready_percent != ready_percent) begin
      rates_changed = 1'b1;
      $error("FABRIC ready_percent changed to %0d", gather_engine_tb.outputs.ready_percent);
    end
  end

  // INDEX PORT

  // The driver draws a new beat at an edge where the port is free (no beat, or the beat taken)
  // and beats are queued. Its choice shows as fab_idx_valid at the next edge, so each draw is
  // counted one edge late. The queue is read at the falling edge, before the driver pops it.
  // Cycles count while the driver holds or queues a beat, in the whole phase and from the
  // first refused beat on, where the testbench counts its peak.
  longint index_cycles[2]       = '{0, 0};
  longint index_valid_cycles[2] = '{0, 0};
  longint index_taken_cycles[2] = '{0, 0};
  longint index_draws[2]        = '{0, 0};
  longint index_offers[2]       = '{0, 0};
  bit     index_queued          = 1'b0;
  bit     draw_pending[2]       = '{0, 0};

  always @(negedge gather_engine_tb.fclk) begin
    index_queued = gather_engine_tb.indices.queued.size() > 0 && !gather_engine_tb.indices.pause &&
                   !gather_engine_tb.indices.hold_last;
  end

  always @(posedge gather_engine_tb.fclk) begin
    bit valid;
    bit ready;
    bit counted[2];

    valid = gather_engine_tb.fab_idx_valid;
    ready = gather_engine_tb.fab_idx_ready;
    counted[0] = gather_engine_tb.indices.record && gather_engine_tb.frst_n && (valid || index_queued);
    counted[1] = counted[0] && gather_engine_tb.indices.first_refusal != 0.0;
    for (int span = 0; span < 2; span++) begin
      if (draw_pending[span]) begin
        index_draws[span]++;
        if (valid) begin
          index_offers[span]++;
        end
      end
      draw_pending[span] = 1'b0;
      if (counted[span]) begin
        index_cycles[span]++;
        if (valid) begin
          index_valid_cycles[span]++;
        end
        if (valid && ready) begin
          index_taken_cycles[span]++;
        end
        draw_pending[span] = (!valid || ready) && index_queued;
      end
    end
  end

  always @(negedge gather_engine_tb.indices.record) begin
    for (int span = 0; span < 2; span++) begin
      $display("FABRIC peak in, %s: %0d fclk cycles with a beat to send, fab_idx_valid in %0d (%0.1f%%), beats taken %0d, beats offered in %0d of %0d free cycles (%0.1f%%)",
               span == 0 ? "whole phase" : "from the first refused beat", index_cycles[span],
               index_valid_cycles[span], percent(index_valid_cycles[span], index_cycles[span]),
               index_taken_cycles[span], index_offers[span], index_draws[span],
               percent(index_offers[span], index_draws[span]));
    end
  end

  // OUTPUT PORT

  longint output_cycles       = 0;
  longint output_ready_cycles = 0;
  longint output_valid_cycles = 0;
  longint output_taken_cycles = 0;
  longint output_held_cycles  = 0;

  always @(posedge gather_engine_tb.fclk) begin
    bit valid;
    bit ready;

    valid = gather_engine_tb.fab_out_valid;
    ready = gather_engine_tb.fab_out_ready;
    if (gather_engine_tb.outputs.record && gather_engine_tb.frst_n) begin
      output_cycles++;
      if (ready) begin
        output_ready_cycles++;
      end
      if (valid) begin
        output_valid_cycles++;
      end
      if (valid && ready) begin
        output_taken_cycles++;
      end
      if (valid && !ready) begin
        output_held_cycles++;
      end
    end
  end

  always @(negedge gather_engine_tb.outputs.record) begin
    $display("FABRIC peak out: %0d fclk cycles, fab_out_ready in %0d (%0.1f%%), fab_out_valid in %0d, beats taken %0d, beats held back %0d",
             output_cycles, output_ready_cycles, percent(output_ready_cycles, output_cycles), output_valid_cycles,
             output_taken_cycles, output_held_cycles);
  end

  function automatic real percent(longint part, longint whole);
    return whole == 0 ? 0.0 : 100.0 * part / whole;
  endfunction

endmodule
