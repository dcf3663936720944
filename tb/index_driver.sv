`timescale 1ns / 1ps

module index_driver
  import gather_bench_pkg::*;
  import gather_model_pkg::*;
(
  input  logic        fclk,
  input  logic        frst_n,
  output logic        fab_idx_valid,
  input  logic        fab_idx_ready,
  output logic [63:0] fab_idx_data,
  output logic [1:0]  fab_idx_keep,
  output logic        fab_idx_last
);

  // SETTINGS

  int gap_percent = 0;
  bit pause       = 0;      // offer no new list while set
  bit record      = 0;      // log accepted lanes for throughput

  // STATE

  typedef struct {
    index_beat_t beat;
    int          list;
    bit          first;
  } queued_beat_t;

  queued_beat_t queued[$];
  queued_beat_t offered;
  bit           in_list = 1'b0;
  longint       beats_accepted = 0;
  longint       lanes_accepted = 0;
  int           lists_started = 0;
  int           lists_ended = 0;
  realtime      accept_time[$];
  int           accept_lanes[$];
  realtime      first_refusal = 0.0;    // first beat refused while recording
  realtime      list_start_time [int];
  realtime      last_accept_time = 0.0;

  function automatic void add_beat(index_beat_t beat, int list, bit first);
    queued_beat_t entry;

    entry.beat = beat;
    entry.list = list;
    entry.first = first;
    queued.push_back(entry);
  endfunction

  // Drop what the host has not sent, as a host does at its own reset.
  function automatic void clear();
    queued.delete();
  endfunction

  function automatic bit idle();
    return queued.size() == 0 && !fab_idx_valid;
  endfunction

  // PORT

  always @(posedge fclk) begin
    bit taken;

    taken = fab_idx_valid && fab_idx_ready;

    if (record && fab_idx_valid && !fab_idx_ready && first_refusal == 0.0) begin
      first_refusal = $realtime;
    end

    if (taken) begin
      last_accept_time = $realtime;
      beats_accepted++;
      lanes_accepted += $countones(offered.beat.keep);
      if (offered.first) begin
        lists_started++;
        list_start_time[offered.list] = $realtime;
        scoreboard.note_started(offered.list);
      end
      if (offered.beat.last) begin
        lists_ended++;
      end
      in_list = !offered.beat.last;
      if (record) begin
        accept_time.push_back($realtime);
        accept_lanes.push_back($countones(offered.beat.keep));
      end
    end

    if (!frst_n) begin
      fab_idx_valid <= 1'b0;
      in_list = 1'b0;
    end else if (!fab_idx_valid || taken) begin
      if (queued.size() > 0 && !(pause && queued[0].first) && $urandom_range(99) >= gap_percent) begin
        offered = queued.pop_front();
        fab_idx_valid <= 1'b1;
        fab_idx_data <= offered.beat.data;
        fab_idx_keep <= offered.beat.keep;
        fab_idx_last <= offered.beat.last;
      end else begin
        fab_idx_valid <= 1'b0;
      end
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
    open_at_edge = fab_idx_ready;
    #0.01;
    if (reset_fall_time == edge_time) begin
      reset_at_edge = 1'b1;
      open_at_edge = fab_idx_ready;
    end
    if (reset_at_edge && open_at_edge) begin
      bench_error("fab_idx_ready high while frst_n is asserted");
    end
  end

  initial begin
    fab_idx_valid = 1'b0;
    fab_idx_data = '0;
    fab_idx_keep = '0;
    fab_idx_last = 1'b0;
  end

endmodule
