`timescale 1ns / 1ps

module register_crossing_tb;

  // SETTINGS
  real mclk_period_ns = 1.0;
  real rclk_period_ns = 10.0;
  real phase_step_ns  = 0.025;
  real reset_ns       = 30.0;    // longer than 2 T_r + T_m, so a late acknowledge falls inside it
  int  first_edge     = -2;      // first reset edge, in mclk cycles after the acknowledge rises
  int  last_edge      = 9;

  // Crossing path delays, each inside the 833 ps of the crossing constraints. The result reaches
  // the rclk flops at the mclk edge, and the acknowledge synchronizer's input is delayed by the
  // difference of the two paths. With the mclk phase swept, only that difference matters.
  real result_path_ns[3]      = '{0.050, 0.000, 0.300};
  real acknowledge_path_ns[3] = '{0.300, 0.833, 0.300};
  string policy_name[3]       = '{"old", "new", "random"};

  // CLOCKS AND PORT
  logic        mclk = 1'b0;
  logic        rclk = 1'b0;
  logic        mclk_rst_n = 1'b0;
  logic        rclk_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        access;
  logic        access_write;
  logic [5:0]  access_word;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  // The mclk generator waits for mclk_resume at the end of a low phase, which sets the phase of
  // the next trial against rclk.
  realtime mclk_resume = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", mclk_period_ns));
    forever begin
      if (mclk_resume > $realtime) begin
        #(mclk_resume - $realtime);
      end
      mclk = 1'b1;
      #(mclk_period_ns / 2.0);
      mclk = 1'b0;
      #(mclk_period_ns / 2.0);
    end
  end

  initial begin
    #0.3;
    forever #(rclk_period_ns / 2.0) rclk = ~rclk;
  end

  register_port u_port (
    .rclk         (rclk),
    .rclk_rst_n   (rclk_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .mclk         (mclk),
    .mclk_rst_n   (mclk_rst_n),
    .access       (access),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  // REGISTER UNDER READ
  // One word holds value_before until the core reset and value_after from its first edge on.
  logic [5:0]  word = '0;
  logic [31:0] value_before = '0;
  logic [31:0] value_after = '0;
  logic [31:0] value = '0;

  always @(posedge mclk) begin
    if (!mclk_rst_n) begin
      value <= value_after;
    end
  end

  assign access_rdata = (access_word == word) ? value : 32'h0;

  // CORE RESET
  // The chosen edge is counted from the one at which the acknowledge rises, three edges after the
  // access. mrst_n falls just after the edge before it, which leaves the longest time from the
  // fall to the acknowledge's clear, and is released at an mclk edge.
  real     fall_after_edge_ns = 0.025;
  int      reset_edge;
  realtime reset_fall = 0.0;
  bit      reset_done;
  int      rclk_edges_in_reset = 0;

  task automatic core_reset();
    @(posedge access);
    #((2 + reset_edge) * mclk_period_ns + fall_after_edge_ns);
    mclk_rst_n = 1'b0;
    reset_fall = $realtime;
    rclk_edges_in_reset = 0;
    #(reset_ns);
    @(posedge mclk);
    mclk_rst_n <= 1'b1;
    reset_done = 1'b1;
  endtask

  always @(posedge rclk) begin
    rclk_edges_in_reset++;
  end

  // CHECK
  int    reads = 0;
  int    wrong = 0;
  int    errors = 0;
  int    acked_in_reset = 0;
  int    acked_after = 0;
  int    over_time_bound = 0;
  real   late_ack_ns = 0.86;      // crossing path bound and first-stage aperture
  real   latest_ns = 0.0;
  int    latest_edge = 0;
  string first_error = "";

  task automatic fail(string text);
    if (errors == 0) begin
      first_error = text;
    end
    if (errors < 20) begin
      $display("[%0t] ERROR %s", $time, text);
    end
    errors++;
  endtask

  // TRIALS
  initial begin
    int      trial;
    int      pass_wrong;
    int      pass_reads;
    int      phases;
    real     phase_ns;
    realtime ack_at;
    string   where;

    repeat (3) @(negedge rclk);
    phases = int'(mclk_period_ns / phase_step_ns);
    $display("test register_crossing mclk %0.3f rclk %0.3f ns, %0d phases, reset edges %0d to %0d", mclk_period_ns,
             rclk_period_ns, phases, first_edge, last_edge);
    rclk_rst_n = 1'b1;
    mclk_rst_n = 1'b1;
    repeat (4) @(negedge rclk);
    trial = 0;

    void'($value$plusargs("late_ack_ns=%f", late_ack_ns));
    for (int pair = 0; pair < $size(result_path_ns); pair++) begin
      for (int policy = 0; policy < 3; policy++) begin
        sync_settle::path_ns["u_sync_ack"] = acknowledge_path_ns[pair] - result_path_ns[pair];
        sync_settle::policy = policy;
        pass_wrong = wrong;
        pass_reads = reads;

        for (int phase = 0; phase < phases; phase++) begin
          for (int edge_index = first_edge; edge_index <= last_edge; edge_index++) begin

            // phase of mclk against rclk
            // Phases sit half a step off the rclk edges, so no rclk flop samples a changing result
            // at the very edge, and the synchronizer alone decides on an edge inside its aperture.
            phase_ns = (phase + 0.5) * phase_step_ns;
            @(posedge rclk);
            mclk_resume = $realtime + mclk_period_ns + phase_ns;

            // read with a core reset across it
            word = 6'($urandom_range(0, 63));
            value_before = $urandom | 32'h1;
            value_after = $urandom | 32'h2;
            if (value_after == value_before) begin
              value_after = ~value_before;
            end
            value = value_before;
            reset_edge = edge_index;
            reset_done = 1'b0;
            @(negedge rclk);
            reg_write = 1'b0;
            reg_addr = {word, 2'b00};
            reg_req = 1'b1;
            fork
              core_reset();
            join_none

            for (int cycle = 0; cycle < 40 && !reg_ack; cycle++) begin
              @(negedge rclk);
            end
            reads++;
            ack_at = $realtime - rclk_period_ns / 2.0;
            where = $sformatf("trial %0d, result %0.3f ns, acknowledge %0.3f ns, settle %s, phase %0.4f ns, reset edge %0d",
                              trial, result_path_ns[pair], acknowledge_path_ns[pair], policy_name[policy], phase_ns,
                              edge_index);
            if (!reg_ack) begin
              fail($sformatf("no acknowledge within 40 rclk cycles (%s)", where));
            end else if (!reset_done) begin
              acked_in_reset++;
              if (reg_rdata !== value_before) begin
                wrong++;
                fail($sformatf("read of word %0d returned %h, before the reset %h, after %h (%s)", word, reg_rdata,
                               value_before, value_after, where));
              end
              // The acknowledge may still be caught at an rclk edge after its clear at mclk, by
              // the crossing path delay and the first stage's aperture, so the bound is
              // 2 T_r + T_m + 0.86 ns.
              if (reset_fall != 0.0 && rclk_edges_in_reset > 3) begin
                fail($sformatf("reg_ack rose at rclk edge %0d after mrst_n fell (%s)", rclk_edges_in_reset, where));
              end
              if (reset_fall != 0.0 && ack_at - reset_fall > 2.0 * rclk_period_ns + mclk_period_ns + late_ack_ns) begin
                over_time_bound++;
                fail($sformatf("reg_ack rose %0.3f ns after mrst_n fell (%s)", ack_at - reset_fall, where));
              end
              if (reset_fall != 0.0 && ack_at - reset_fall > latest_ns) begin
                latest_ns = ack_at - reset_fall;
                latest_edge = rclk_edges_in_reset;
              end
            end else begin
              acked_after++;
              if (reg_rdata !== value_before && reg_rdata !== value_after) begin
                wrong++;
                fail($sformatf("read of word %0d returned %h, before the reset %h, after %h (%s)", word, reg_rdata,
                               value_before, value_after, where));
              end
            end

            // close the handshake and let the reset end
            reg_req = 1'b0;
            for (int cycle = 0; cycle < 40 && reg_ack; cycle++) begin
              @(negedge rclk);
            end
            if (reg_ack) begin
              fail($sformatf("reg_ack still high 40 rclk cycles after reg_req fell (%s)", where));
            end
            wait (reset_done);
            repeat (4) @(negedge rclk);
            reset_fall = 0.0;
            trial++;
          end
        end

        $display("result %0.3f ns, acknowledge %0.3f ns, settle %s: wrong reads %0d of %0d", result_path_ns[pair],
                 acknowledge_path_ns[pair], policy_name[policy], wrong - pass_wrong, reads - pass_reads);
      end
    end

    $display("register_crossing: wrong reads %0d of %0d, acknowledged before the reset ended %0d, after it %0d", wrong,
             reads, acked_in_reset, acked_after);
    $display("register_crossing: acknowledge caught changing %0d times, settled to the old value %0d times",
             sync_settle::caught_changing["u_sync_ack"], sync_settle::settled_old["u_sync_ack"]);
    $display("register_crossing: latest reg_ack in a reset %0.3f ns after mrst_n fell, at rclk edge %0d; %0d later than 2 T_r + T_m + %0.2f ns (%0.3f ns)",
             latest_ns, latest_edge, over_time_bound, late_ack_ns, 2.0 * rclk_period_ns + mclk_period_ns + late_ack_ns);
    if (acked_in_reset == 0 || acked_after == 0) begin
      fail("no read on each side of the reset's end");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  end

endmodule
