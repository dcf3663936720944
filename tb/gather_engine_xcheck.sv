`timescale 1ns / 1ps

module gather_engine_xcheck;

  // CLOCKS

  logic mclk = 1'b0;
  logic fclk = 1'b0;
  logic rclk = 1'b0;

  always #0.5 mclk = ~mclk;
  initial begin
    #0.137;
    forever #0.41665 fclk = ~fclk;
  end
  initial begin
    #0.311;
    forever #5.0 rclk = ~rclk;
  end

  // DESIGN

  logic         mrst_n = 1'b0;
  logic         frst_n = 1'b0;
  logic         rrst_n = 1'b0;
  logic         mem_req_valid;
  logic         mem_req_ready = 1'b1;
  logic [33:0]  mem_req_addr;
  logic [8:0]   mem_req_tag;
  logic         mem_rsp_valid = 1'b0;
  logic         mem_rsp_ready;
  logic [8:0]   mem_rsp_tag = '0;
  logic [511:0] mem_rsp_data = '0;
  logic         fab_idx_valid = 1'b0;
  logic         fab_idx_ready;
  logic [63:0]  fab_idx_data = '0;
  logic [1:0]   fab_idx_keep = '0;
  logic         fab_idx_last = 1'b0;
  logic         fab_out_valid;
  logic         fab_out_ready = 1'b1;
  logic [127:0] fab_out_data;
  logic [3:0]   fab_out_keep;
  logic         fab_out_last;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  gather_engine dut (
    .mclk          (mclk),
    .fclk          (fclk),
    .rclk          (rclk),
    .mrst_n        (mrst_n),
    .frst_n        (frst_n),
    .rrst_n        (rrst_n),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_addr  (mem_req_addr),
    .mem_req_tag   (mem_req_tag),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_data  (mem_rsp_data),
    .fab_idx_valid (fab_idx_valid),
    .fab_idx_ready (fab_idx_ready),
    .fab_idx_data  (fab_idx_data),
    .fab_idx_keep  (fab_idx_keep),
    .fab_idx_last  (fab_idx_last),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .fab_out_data  (fab_out_data),
    .fab_out_keep  (fab_out_keep),
    .fab_out_last  (fab_out_last),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // UNKNOWN CONTROL OUTPUTS

  // Each domain is checked from its third edge in reset on, when the synchronous reset has acted.
  int mclk_edges = 0;
  int fclk_edges = 0;
  int rclk_edges = 0;
  int unknowns = 0;

  always @(posedge mclk) begin
    mclk_edges++;
    if (mclk_edges > 2 && $isunknown({mem_req_valid, mem_rsp_ready})) begin
      unknowns++;
      $error("mem_req_valid %b mem_rsp_ready %b unknown at %0t", mem_req_valid, mem_rsp_ready, $time);
    end
  end

  always @(posedge fclk) begin
    fclk_edges++;
    if (fclk_edges > 2 && $isunknown({fab_idx_ready, fab_out_valid})) begin
      unknowns++;
      $error("fab_idx_ready %b fab_out_valid %b unknown at %0t", fab_idx_ready, fab_out_valid, $time);
    end
    if (fclk_edges > 2 && fab_out_valid === 1'b1 && $isunknown({fab_out_keep, fab_out_last})) begin
      unknowns++;
      $error("fab_out_keep %b fab_out_last %b unknown in a beat at %0t", fab_out_keep, fab_out_last, $time);
    end
  end

  always @(posedge rclk) begin
    rclk_edges++;
    if (rclk_edges > 2 && $isunknown(reg_ack)) begin
      unknowns++;
      $error("reg_ack unknown at %0t", $time);
    end
  end

  // WATCHDOG

  initial begin
    #5000;
    $error("still running after 5 us");
    $display("XCHECK FAIL watchdog, %0d unknown control outputs", unknowns);
    $finish;
  end

  // STIMULUS

  task automatic register_access(logic write, logic [7:0] address, logic [31:0] data);
    @(posedge rclk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do @(posedge rclk); while (reg_ack !== 1'b1);
    reg_req <= 1'b0;
    do @(posedge rclk); while (reg_ack !== 1'b0);
  endtask

  // One list of four 4-byte indices in one line, answered by one return
  initial begin
    int beats;

    #50;
    mrst_n = 1'b1;
    frst_n = 1'b1;
    rrst_n = 1'b1;
    #300;
    register_access(1'b1, 8'h10, 32'h0);

    @(posedge fclk);
    fab_idx_valid <= 1'b1;
    fab_idx_data <= {32'd1, 32'd0};
    fab_idx_keep <= 2'b11;
    fab_idx_last <= 1'b0;
    do @(posedge fclk); while (fab_idx_ready !== 1'b1);
    fab_idx_data <= {32'd3, 32'd2};
    fab_idx_last <= 1'b1;
    do @(posedge fclk); while (fab_idx_ready !== 1'b1);
    fab_idx_valid <= 1'b0;

    do @(posedge mclk); while (mem_req_valid !== 1'b1);
    @(posedge mclk);
    mem_rsp_valid <= 1'b1;
    mem_rsp_tag <= mem_req_tag;
    for (int word = 0; word < 16; word++) begin
      mem_rsp_data[32*word +: 32] <= 32'h0100_0000 + word;
    end
    do @(posedge mclk); while (mem_rsp_ready !== 1'b1);
    mem_rsp_valid <= 1'b0;

    for (int cycle = 0; cycle < 400 && beats == 0; cycle++) begin
      @(posedge fclk);
      if (fab_out_valid === 1'b1) begin
        beats++;
      end
    end
    register_access(1'b0, 8'h14, 32'h0);
    #100;

    if (beats == 0) begin
      $error("the list never came out");
      unknowns++;
    end
    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown control outputs", unknowns);
    end
    $finish;
  end

endmodule
