// Bench model of the 128x64 two-port register file whose read of a row written at the same edge returns random data.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] rows [128];

  // SAME EDGE
  // Both clocks come from gates on one mclk, so a read and a write at one edge rise at the same
  // time, in either order. Whichever port comes second sees the other's time and row.
  realtime     read_time  = -1.0;
  realtime     write_time = -1.0;
  logic [6:0]  read_row;
  logic [6:0]  write_row;
  longint      collisions = 0;

  // The model draws from a generator of its own, so the testbench's random lists do not change.
  logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15;

  task automatic collide();
    collisions++;
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
    rdata_out <= noise;
  endtask

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      read_time = $realtime;
      read_row = raddr_in;
      if (write_time == $realtime && write_row == raddr_in) begin
        collide();
      end else begin
        rdata_out <= rows[raddr_in];
      end
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      write_time = $realtime;
      write_row = waddr_in;
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_time == $realtime && read_row == waddr_in) begin
        collide();
      end
    end
  end

  // REPORT
  // Only on request, because the testbench's runs must end on their own verdict line.
  final begin
    if ($test$plusargs("collide_report")) begin
      $display("COLLIDE %m %0d", collisions);
    end
  end

endmodule
