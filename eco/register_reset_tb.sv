`timescale 1ns / 1ps

module register_reset_tb;

  // SETTINGS
  real mclk_period_ns = 0.909;
  real rclk_period_ns = 10.0;
  real step_ns        = 0.25;    // step of the core's release against rclk
  real lead_ns[4]     = '{0.2, 0.6, 1.0, 1.4};  // rrst_n asserted this long before an rclk edge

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

  initial begin
    void'($value$plusargs("period_ns=%f", mclk_period_ns));
    void'($value$plusargs("rclk_period_ns=%f", rclk_period_ns));
    forever #(mclk_period_ns / 2.0) mclk = ~mclk;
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
    .access_rdata (32'h0)
  );

  // CHECK
  // Every write that is performed writes the data that the host held with its request.
  int    errors = 0;
  int    performed = 0;
  int    trial_writes = 0;
  string first_error = "";

  always @(posedge mclk) begin
    if (access && access_write) begin
      trial_writes++;
      if (access_wdata !== reg_wdata || access_word !== reg_addr[7:2]) begin
        if (errors == 0) begin
          first_error = $sformatf("write of word %0d with %h, the host held word %0d with %h", access_word,
                                  access_wdata, reg_addr[7:2], reg_wdata);
        end
        if (errors < 10) begin
          $display("[%0t] ERROR %s", $time, first_error);
        end
        errors++;
      end
    end
  end

  realtime rclk_rise = 0.0;

  always @(posedge rclk) begin
    rclk_rise = $realtime;
  end

  // TRIALS
  // A write is requested while the core is in reset and waits for it. The core leaves reset at an
  // mclk edge whose phase against rclk moves by step_ns from trial to trial, and rrst_n is asserted
  // a little before the next rclk edge, at which the port clears its held fields. Some trials then
  // clear them in the cycles between the core's capture and its access.
  initial begin
    int      trials;
    int      twice;
    realtime wait_ns;
    void'($value$plusargs("step_ns=%f", step_ns));
    trials = $size(lead_ns) * int'(rclk_period_ns / step_ns);
    twice = 0;
    $display("test register_reset mclk %0.3f rclk %0.3f ns, %0d trials", mclk_period_ns, rclk_period_ns, trials);

    for (int trial = 0; trial < trials; trial++) begin
      mclk_rst_n = 1'b0;
      rclk_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (2) @(negedge rclk);
      rclk_rst_n = 1'b1;
      repeat (4) @(negedge rclk);

      reg_write = 1'b1;
      reg_addr = 8'($urandom_range(0, 63) << 2);
      reg_wdata = $urandom | 32'h1;
      reg_req = 1'b1;
      repeat (3) @(negedge rclk);

      @(posedge rclk);
      #((trial / $size(lead_ns)) * step_ns);
      @(posedge mclk);
      mclk_rst_n <= 1'b1;
      trial_writes = 0;
      wait_ns = rclk_rise + rclk_period_ns - lead_ns[trial % $size(lead_ns)] - $realtime;
      if (wait_ns < 0.0) begin
        wait_ns += rclk_period_ns;
      end
      #(wait_ns);
      rclk_rst_n = 1'b0;
      #40;
      reg_req = 1'b0;
      if (trial_writes > 1) begin
        twice++;
      end
      if (trial_writes > 0) begin
        performed++;
      end
    end

    $display("register_reset: %0d trials, write performed in %0d, performed twice in %0d, wrong data in %0d",
             trials, performed, twice, errors);
    if (twice != 0) begin
      errors++;
      first_error = "a write performed twice";
    end
    if (performed == 0 || performed == trials) begin
      errors++;
      first_error = "no trial on each side of the reset's edge";
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  end

endmodule
