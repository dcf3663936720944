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

  // Every input is unknown until the first reset ends.
  bit           powered = 1'b0;
  logic         mrst_n;
  logic         frst_n;
  logic         rrst_n;
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic [33:0]  mem_req_addr;
  logic [8:0]   mem_req_tag;
  logic         mem_rsp_valid;
  logic         mem_rsp_ready;
  logic [8:0]   mem_rsp_tag;
  logic [511:0] mem_rsp_data;
  logic         fab_idx_valid;
  logic         fab_idx_ready;
  logic [63:0]  fab_idx_data;
  logic [1:0]   fab_idx_keep;
  logic         fab_idx_last;
  logic         fab_out_valid;
  logic         fab_out_ready;
  logic [127:0] fab_out_data;
  logic [3:0]   fab_out_keep;
  logic         fab_out_last;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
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

  // UNKNOWN OUTPUTS

  // Each domain is checked from its third edge in reset on, when the synchronous reset has acted.
  // Handshake outputs are checked at every edge, the rest of a port while its transfer is offered.
  int mclk_edges = 0;
  int fclk_edges = 0;
  int rclk_edges = 0;
  int unknowns = 0;

  function automatic void report_unknown(string what);
    unknowns++;
    if (unknowns <= 20) begin
      $error("%s unknown at %0t", what, $realtime);
    end
  endfunction

  always @(posedge mclk) begin
    mclk_edges++;
    if (mclk_edges > 2) begin
      if ($isunknown({mem_req_valid, mem_rsp_ready})) begin
        report_unknown($sformatf("mem_req_valid %b mem_rsp_ready %b", mem_req_valid, mem_rsp_ready));
      end
      if (mem_req_valid === 1'b1 && $isunknown({mem_req_addr, mem_req_tag})) begin
        report_unknown("mem_req_addr or mem_req_tag of an offered request");
      end
    end
  end

  always @(posedge fclk) begin
    fclk_edges++;
    if (fclk_edges > 2) begin
      if ($isunknown({fab_idx_ready, fab_out_valid})) begin
        report_unknown($sformatf("fab_idx_ready %b fab_out_valid %b", fab_idx_ready, fab_out_valid));
      end
      if (fab_out_valid === 1'b1 && $isunknown({fab_out_keep, fab_out_last})) begin
        report_unknown($sformatf("fab_out_keep %b fab_out_last %b of an offered beat", fab_out_keep, fab_out_last));
      end
      if (fab_out_valid === 1'b1 && $isunknown(fab_out_data)) begin
        report_unknown("fab_out_data of an offered beat");
      end
    end
  end

  always @(posedge rclk) begin
    rclk_edges++;
    if (rclk_edges > 2) begin
      if ($isunknown(reg_ack)) begin
        report_unknown("reg_ack");
      end
      if ($isunknown(reg_rdata)) begin
        report_unknown("reg_rdata");
      end
    end
  end

  // WATCHDOG

  string stage = "bring-up";

  initial begin
    #60000;
    $error("still running after 60 us, in %s", stage);
    $display("XCHECK FAIL watchdog in %s, %0d unknown outputs", stage, unknowns);
    $finish;
  end

  // MEMORY CONTROLLER

  // Requests are answered in random order after a random wait, and all are dropped at mrst_n.
  logic [33:0] pending_lines[$];
  logic [8:0]  pending_tags[$];
  int          requests = 0;
  int          returns = 0;

  always @(posedge mclk or negedge mrst_n) begin
    if (powered && !mrst_n) begin
      pending_lines.delete();
      pending_tags.delete();
      mem_rsp_valid <= 1'b0;
      mem_req_ready <= 1'b0;
    end else if (powered) begin
      if (mem_req_valid === 1'b1 && mem_req_ready) begin
        pending_lines.push_back(mem_req_addr);
        pending_tags.push_back(mem_req_tag);
        requests++;
      end
      if (mem_rsp_valid && mem_rsp_ready === 1'b1) begin
        mem_rsp_valid <= 1'b0;
        returns++;
      end
      if ((!mem_rsp_valid || mem_rsp_ready === 1'b1) && pending_lines.size() > 0 && $urandom_range(2) == 0) begin
        int pick;

        pick = $urandom_range(pending_lines.size() - 1);
        mem_rsp_valid <= 1'b1;
        mem_rsp_tag <= pending_tags[pick];
        for (int word = 0; word < 16; word++) begin
          mem_rsp_data[32*word +: 32] <= {pending_lines[pick][27:0], 4'(word)};
        end
        pending_lines.delete(pick);
        pending_tags.delete(pick);
      end
      mem_req_ready <= $urandom_range(7) != 0;
    end
  end

  // OUTPUT SINK

  int beats_out = 0;
  int lists_out = 0;
  int beats_at_last = 0;

  always @(posedge fclk) begin
    if (powered) begin
      if (fab_out_valid === 1'b1 && fab_out_ready) begin
        beats_out++;
        if (fab_out_last === 1'b1) begin
          lists_out++;
          beats_at_last = beats_out;
        end
      end
      fab_out_ready <= frst_n && $urandom_range(4) != 0;
    end
  end

  // INDEX STREAM

  // Lists of up to 40 indices with random lane patterns, empty beats and gaps. A list in progress
  // is finished through an mrst_n, because the engine takes and drops its remaining beats, and is
  // given up at frst_n.
  bit traffic_on = 1'b0;
  bit in_list = 1'b0;
  int lists_in = 0;

  task automatic send_list();
    int count;
    int sent;

    count = $urandom_range(40);
    sent = 0;
    in_list = 1'b1;
    while (sent < count || !fab_idx_last) begin
      logic [1:0] keep;

      repeat ($urandom_range(3) == 0 ? $urandom_range(1, 6) : 0) @(posedge fclk);
      keep = 2'($urandom_range(3));
      if (sent + keep[0] + keep[1] > count) begin
        keep = 2'b00;
      end
      sent += keep[0] + keep[1];
      fab_idx_valid <= 1'b1;
      fab_idx_data <= {20'd0, 12'($urandom()), 20'd0, 12'($urandom())};
      fab_idx_keep <= keep;
      fab_idx_last <= sent >= count && $urandom_range(3) != 0;
      do begin
        @(posedge fclk);
      end while (fab_idx_ready !== 1'b1 && frst_n);
      fab_idx_valid <= 1'b0;
      if (!frst_n) begin
        fab_idx_last <= 1'b0;
        break;
      end
      if (sent >= count && fab_idx_last) begin
        break;
      end
    end
    fab_idx_last <= 1'b0;
    lists_in++;
    in_list = 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge fclk);
      if (traffic_on && frst_n) begin
        send_list();
      end
    end
  end

  // REGISTER PORT

  // An access cut by rrst_n is given up. One that meets mrst_n stays pending until the core
  // leaves reset.
  int accesses = 0;

  task automatic register_access(logic write, logic [7:0] address, logic [31:0] data, output logic [31:0] result,
                                 output bit done);
    done = 1'b0;
    result = '0;
    @(posedge rclk);
    while (!rrst_n) begin
      @(posedge rclk);
    end
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do begin
      @(posedge rclk);
    end while (reg_ack !== 1'b1 && rrst_n);
    if (rrst_n) begin
      result = reg_rdata;
      done = 1'b1;
      accesses++;
    end
    reg_req <= 1'b0;
    do begin
      @(posedge rclk);
    end while (reg_ack !== 1'b0);
  endtask

  // Keeps the context queue topped up, and pushes again after each reset once flushing clears.
  // The first push after power-up and after each mrst_n takes the staging base as reset.
  bit feeder_on = 1'b0;
  bit staging_reset = 1'b1;

  initial begin
    logic [31:0] status;
    logic [31:0] ignored;
    bit          done;

    forever begin
      if (!feeder_on) begin
        @(posedge rclk);
        continue;
      end
      register_access(1'b0, 8'h14, '0, status, done);
      if (!done || status[3] || status[2:0] >= 3'd4) begin
        continue;
      end
      if (!staging_reset) begin
        register_access(1'b1, 8'h08, {16'($urandom_range(3)), 16'($urandom())}, ignored, done);
        register_access(1'b1, 8'h0C, {24'd0, 8'($urandom_range(1))}, ignored, done);
      end
      staging_reset = 1'b0;
      register_access(1'b1, 8'h10, {30'd0, $urandom_range(7) == 0, 1'($urandom())}, ignored, done);
    end
  end

  // SEQUENCE

  task automatic wait_lists(int count);
    int target;

    target = lists_out + count;
    while (lists_out < target) begin
      @(posedge fclk);
    end
  endtask

  // A list in progress at the index port, lines outstanding and an output list started
  task automatic wait_mid_traffic();
    do begin
      repeat ($urandom_range(1, 8)) @(posedge mclk);
    end while (!(in_list && pending_lines.size() >= 2 && beats_out > beats_at_last));
  endtask

  localparam logic [7:0] register_addresses[11] = '{8'h00, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h34};

  initial begin
    logic [31:0] result;
    bit          done;

    $timeformat(-9, 1, " ns", 0);

    // An unknown reset that falls to 0 asserts the synchronizers at once, as power-up does.
    #0.05;
    mrst_n = 1'b0;
    frst_n = 1'b0;
    rrst_n = 1'b0;
    #50.15;
    mem_req_ready = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_tag = '0;
    mem_rsp_data = '0;
    fab_idx_valid = 1'b0;
    fab_idx_data = '0;
    fab_idx_keep = '0;
    fab_idx_last = 1'b0;
    fab_out_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    powered = 1'b1;
    mrst_n = 1'b1;
    frst_n = 1'b1;
    rrst_n = 1'b1;
    feeder_on = 1'b1;
    traffic_on = 1'b1;

    stage = "traffic after bring-up";
    wait_lists(6);

    // Each reset falls and rises away from the edges of its own clock, so the checks above never
    // sample a port in the time step where its reset changes.
    stage = "mrst_n in traffic";
    wait_mid_traffic();
    @(negedge mclk);
    #0.25;
    $display("mrst_n at %0t, %0d requests outstanding, %0d lists out, an output list started", $realtime,
             pending_lines.size(), lists_out);
    mrst_n = 1'b0;
    staging_reset = 1'b1;
    #5.0;
    mrst_n = 1'b1;
    stage = "traffic after mrst_n";
    wait_lists(8);

    stage = "frst_n in traffic";
    wait_mid_traffic();
    @(negedge fclk);
    #0.2;
    $display("frst_n at %0t, %0d requests outstanding, %0d lists out, an output list started", $realtime,
             pending_lines.size(), lists_out);
    frst_n = 1'b0;
    #7.0;
    frst_n = 1'b1;
    stage = "traffic after frst_n";
    wait_lists(8);

    stage = "rrst_n in traffic";
    wait_mid_traffic();
    while (reg_req !== 1'b1) begin
      @(posedge rclk);
    end
    #2.5;
    $display("rrst_n at %0t, %0d requests outstanding, %0d lists out, a register access in flight", $realtime,
             pending_lines.size(), lists_out);
    rrst_n = 1'b0;
    #40.0;
    rrst_n = 1'b1;
    stage = "traffic after rrst_n";
    wait_lists(8);

    stage = "drain";
    traffic_on = 1'b0;
    while (in_list) begin
      @(posedge fclk);
    end
    feeder_on = 1'b0;
    repeat (2000) @(posedge fclk);
    foreach (register_addresses[i]) begin
      register_access(1'b0, register_addresses[i], '0, result, done);
    end

    $display("end at %0t: lists in %0d out %0d, beats %0d, requests %0d, returns %0d, register accesses %0d",
             $realtime, lists_in, lists_out, beats_out, requests, returns, accesses);
    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown outputs", unknowns);
    end
    $finish;
  end

endmodule
