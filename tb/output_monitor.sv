`timescale 1ns / 1ps

module output_monitor
  import gather_bench_pkg::*;
  import gather_model_pkg::*;
(
  input  logic         fclk,
  input  logic         frst_n,
  input  logic         fab_out_valid,
  output logic         fab_out_ready,
  input  logic [127:0] fab_out_data,
  input  logic [3:0]   fab_out_keep,
  input  logic         fab_out_last
);

  // SETTINGS

  int ready_percent = 100;
  int stall_every   = 0;
  int stall_length  = 0;
  bit record        = 0;

  // STATE

  longint       cycle = 0;
  longint       beats_taken = 0;
  longint       words_taken = 0;
  longint       last_beat_cycle = 0;
  longint       hold_until = 0;
  bit           previous_stalled = 1'b0;
  output_beat_t previous_beat;
  realtime      take_time[$];
  int           take_words[$];

  function automatic void hold(int cycles);
    hold_until = cycle + cycles;
  endfunction

  function automatic bit holding();
    return cycle < hold_until || stall_every > 0;
  endfunction

  // PORT

  always @(posedge fclk) begin
    output_beat_t beat;

    cycle++;
    beat.data = fab_out_data;
    beat.keep = fab_out_keep;
    beat.last = fab_out_last;

    if (!frst_n) begin
      previous_stalled = 1'b0;
    end else begin
      if (previous_stalled) begin
        if (!fab_out_valid) begin
          bench_error("fab_out_valid dropped before fab_out_ready");
        end else if (beat !== previous_beat) begin
          bench_error($sformatf("fab_out changed while stalled: keep %b last %b data %h to keep %b last %b data %h",
                                previous_beat.keep, previous_beat.last, previous_beat.data,
                                beat.keep, beat.last, beat.data));
        end
      end
      previous_stalled = fab_out_valid && !fab_out_ready;
      previous_beat = beat;

      if (fab_out_valid && fab_out_ready) begin
        if ($isunknown({beat.keep, beat.last})) begin
          bench_error("fab_out keep or last unknown");
        end
        beats_taken++;
        words_taken += $countones(beat.keep);
        last_beat_cycle = cycle;
        if (record) begin
          take_time.push_back($realtime);
          take_words.push_back($countones(beat.keep));
        end
        scoreboard.check_beat(beat);
      end
    end

    if (cycle < hold_until || (stall_every > 0 && (cycle % stall_every) < stall_length)) begin
      fab_out_ready <= 1'b0;
    end else begin
      fab_out_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // The port is judged by its value at the edge. When frst_n falls in the time step of an edge,
  // the reset gate closes the port later in that step, so that edge is judged 10 ps after it.
  realtime reset_fall_time = -1.0;

  always @(negedge frst_n) begin
    reset_fall_time = $realtime;
  end

  always @(posedge fclk) begin
    realtime edge_time;
    bit      reset_at_edge;
    bit      open_at_edge;

    edge_time = $realtime;
    reset_at_edge = !frst_n;
    open_at_edge = fab_out_valid;
    #0.01;
    if (reset_fall_time == edge_time) begin
      reset_at_edge = 1'b1;
      open_at_edge = fab_out_valid;
    end
    if (reset_at_edge && open_at_edge) begin
      bench_error("fab_out_valid high while frst_n is asserted");
    end
  end

  initial begin
    fab_out_ready = 1'b0;
  end

endmodule
