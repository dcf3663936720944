`timescale 1ns / 1ps

module register_driver
  import gather_bench_pkg::*;
(
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        mrst_n,
  input  logic        frst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // STATE

  int          accesses = 0;
  int          aborted = 0;
  bit          busy = 1'b0;              // an access is in flight or waiting
  int          next_ticket = 0;
  int          serving = 0;
  realtime     request_time = 0.0;      // reg_req rise of the latest access
  bit          previous_req = 1'b0;
  bit          previous_ack = 1'b0;
  bit          holding_rdata = 1'b0;
  bit          cleared_rdata = 1'b0;     // rdata must read 0 from rrst_n until the next acknowledge
  logic [31:0] held_rdata = '0;
  int          wait_cycles = 0;
  int          core_reset_cycles = 0;

  // ACCESS

  // An access ends early, and reports done = 0, when rrst_n cuts it off.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    int ticket;

    done = 1'b0;
    rdata = '0;

    // Callers are served in order, so a polling loop cannot starve the others.
    ticket = next_ticket;
    next_ticket++;
    busy = 1'b1;
    while (serving != ticket) begin
      @(posedge rclk);
    end

    @(posedge rclk);
    while (!rrst_n) begin
      @(posedge rclk);
    end
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    request_time = $realtime;

    forever begin
      @(posedge rclk);
      if (!rrst_n || reg_ack) begin
        break;
      end
    end
    if (rrst_n) begin
      rdata = reg_rdata;
      done = 1'b1;
      accesses++;
      if (write && rdata !== '0) begin
        bench_error($sformatf("register write %h returned reg_rdata %h, expected 0", address, rdata));
      end
    end else begin
      aborted++;
    end
    reg_req <= 1'b0;

    while (rrst_n && reg_ack) begin
      @(posedge rclk);
    end
    serving++;
    busy = serving != next_ticket;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    bit          done;

    access(1'b1, address, wdata, unused, done);
    if (!done) begin
      bench_error($sformatf("register write %h cut off by rrst_n", address));
    end
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] rdata);
    bit done;

    access(1'b0, address, '0, rdata, done);
    if (!done) begin
      bench_error($sformatf("register read %h cut off by rrst_n", address));
    end
  endtask

  // HANDSHAKE RULES

  always @(posedge rclk) begin
    core_reset_cycles = mrst_n ? 0 : core_reset_cycles + 1;

    if (!rrst_n) begin
      holding_rdata = 1'b0;
      cleared_rdata = 1'b1;
      wait_cycles = 0;
      reg_req <= 1'b0;
    end else begin
      if (reg_ack && !previous_ack && !previous_req) begin
        bench_error("reg_ack rose without reg_req");
      end
      if (!reg_ack && previous_ack && previous_req) begin
        bench_error("reg_ack fell while reg_req was high");
      end

      // An acknowledge already crossing when mrst_n falls can still arrive within three cycles.
      if (reg_ack && !previous_ack && core_reset_cycles > 3) begin
        bench_error("reg_ack rose while mrst_n was asserted");
      end

      if (reg_ack && !previous_ack) begin
        holding_rdata = 1'b1;
        cleared_rdata = 1'b0;
        held_rdata = reg_rdata;
      end else if (reg_req && !previous_req) begin
        holding_rdata = 1'b0;
      end else if (holding_rdata && reg_rdata !== held_rdata) begin
        bench_error($sformatf("reg_rdata changed from %h to %h before the next access", held_rdata,
                              reg_rdata));
      end
      if (cleared_rdata && reg_rdata !== '0) begin
        bench_error($sformatf("reg_rdata reads %h after rrst_n, expected 0", reg_rdata));
      end

      // Acknowledge within eight cycles of each request edge while no reset is asserted
      if (!mrst_n || !frst_n || reg_req == reg_ack) begin
        wait_cycles = 0;
      end else begin
        wait_cycles++;
        if (wait_cycles == 9) begin
          bench_error($sformatf("reg_ack did not follow reg_req = %b within 8 rclk cycles", reg_req));
        end
      end
    end
    previous_req = rrst_n && reg_req;
    previous_ack = rrst_n && reg_ack;
  end

  // The port is judged by its value at the edge. When rrst_n falls in the time step of an edge,
  // the reset gate lowers reg_ack later in that step, so that edge is judged 10 ps after it.
  realtime reset_fall_time = -1.0;

  always @(negedge rrst_n) begin
    reset_fall_time = $realtime;
  end

  always @(posedge rclk) begin
    realtime edge_time;
    bit      reset_at_edge;
    bit      open_at_edge;

    edge_time = $realtime;
    reset_at_edge = !rrst_n;
    open_at_edge = reg_ack;
    #0.01;
    if (reset_fall_time == edge_time) begin
      reset_at_edge = 1'b1;
      open_at_edge = reg_ack;
    end
    if (reset_at_edge && open_at_edge) begin
      bench_error("reg_ack high while rrst_n is asserted");
    end
  end

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

endmodule
