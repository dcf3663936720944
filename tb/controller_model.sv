`timescale 1ns / 1ps

module controller_model
  import gather_bench_pkg::*;
(
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic [33:0]  mem_req_addr,
  input  logic [8:0]   mem_req_tag,
  output logic         mem_rsp_valid,
  input  logic         mem_rsp_ready,
  output logic [8:0]   mem_rsp_tag,
  output logic [511:0] mem_rsp_data
);

  // Returns reach the pins 100 ps after the edge, so a mem_rsp_ready that followed mem_rsp_valid
  // or mem_rsp_tag combinationally would move between edges and be caught below.
  logic         return_valid;
  logic [8:0]   return_tag;
  logic [511:0] return_data;

  assign #0.1 mem_rsp_valid = return_valid;
  assign #0.1 mem_rsp_tag = return_tag;
  assign #0.1 mem_rsp_data = return_data;

  // SETTINGS

  int latency_min   = 20;
  int latency_max   = 60;
  int ready_percent = 100;
  int stall_every   = 0;        // cycles from one long request stall to the next
  int stall_length  = 0;
  int return_order  = 0;        // 0 random, 1 oldest last, 2 newest first, 3 oldest first
  bit hold_returns  = 0;
  bit held_lines [logic [33:0]];

  // STATE

  typedef struct {
    logic [33:0]  line;
    logic [8:0]   tag;
    logic [511:0] data;
    longint       due;
  } request_t;

  request_t outstanding[$];
  request_t presented;
  longint   cycle = 0;
  int       requests_seen = 0;
  int       returns_sent = 0;
  int       requests_dropped = 0;
  int       line_requests [logic [33:0]];
  logic [33:0] request_order[$];   // lines in the order of their transfers
  bit       previous_stalled = 1'b0;
  realtime  last_return_time = 0.0;
  realtime  last_edge_time = 0.0;
  logic [33:0] previous_addr = '0;
  logic [8:0]  previous_tag = '0;

  // Demand set of the lines that the lists sent so far can ask for.
  bit demand [logic [33:0]];

  function automatic void add_demand(logic [33:0] line);
    demand[line] = 1'b1;
  endfunction

  function automatic void clear_demand();
    demand.delete();
  endfunction

  function automatic int pick_return();
    int candidates[$];

    if (hold_returns) begin
      return -1;
    end
    foreach (outstanding[i]) begin
      if (outstanding[i].due <= cycle && !held_lines.exists(outstanding[i].line)) begin
        candidates.push_back(i);
      end
    end

    // The oldest request is returned only when it is the last one left.
    if (return_order == 1 && outstanding.size() > 1 && candidates.size() > 0 && candidates[0] == 0) begin
      void'(candidates.pop_front());
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    if (return_order == 2) begin
      return candidates[candidates.size() - 1];
    end
    if (return_order == 3) begin
      return candidates[0];
    end
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic bit tag_in_use(logic [8:0] tag);
    if (return_valid && presented.tag == tag) begin
      return 1'b1;
    end
    foreach (outstanding[i]) begin
      if (outstanding[i].tag == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int pending_count();
    return outstanding.size() + (return_valid ? 1 : 0);
  endfunction

  function automatic bit pending_line(logic [33:0] line);
    if (return_valid && presented.line == line) begin
      return 1'b1;
    end
    foreach (outstanding[i]) begin
      if (outstanding[i].line == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // REQUEST PORT

  always @(posedge mclk or negedge mrst_n) begin
    request_t request;
    int       latency;

    if (!mrst_n) begin
      // The read path resets with the core, so nothing outstanding ever returns.
      requests_dropped += pending_count();
      outstanding.delete();
      return_valid <= 1'b0;
      previous_stalled = 1'b0;
    end else begin
      cycle++;

      // Request stability
      if (previous_stalled) begin
        if (!mem_req_valid) begin
          bench_error("mem_req_valid dropped before mem_req_ready");
        end else if (mem_req_addr !== previous_addr || mem_req_tag !== previous_tag) begin
          bench_error($sformatf("mem_req changed while stalled: %h/%h to %h/%h", previous_addr,
                                previous_tag, mem_req_addr, mem_req_tag));
        end
      end
      previous_stalled = mem_req_valid && !mem_req_ready;
      previous_addr = mem_req_addr;
      previous_tag = mem_req_tag;

      // Accepted request
      if (mem_req_valid && mem_req_ready) begin
        requests_seen++;
        if ($isunknown({mem_req_addr, mem_req_tag})) begin
          bench_error("mem_req address or tag unknown");
        end
        if (mem_req_tag !== line_tag(mem_req_addr)) begin
          bench_error($sformatf("mem_req line %h has tag %h, its hash gives %h", mem_req_addr,
                                mem_req_tag, line_tag(mem_req_addr)));
        end
        if (tag_in_use(mem_req_tag)) begin
          bench_error($sformatf("mem_req line %h reuses tag %h while it is outstanding", mem_req_addr,
                                mem_req_tag));
        end
        if (pending_line(mem_req_addr)) begin
          bench_error($sformatf("mem_req line %h requested again before its return was taken", mem_req_addr));
        end
        if (!demand.exists(mem_req_addr)) begin
          bench_error($sformatf("mem_req line %h belongs to no index sent", mem_req_addr));
        end
        latency = $urandom_range(latency_max, latency_min);
        request.line = mem_req_addr;
        request.tag = mem_req_tag;
        request.data = line_data(mem_req_addr);
        request.due = cycle + latency;
        outstanding.push_back(request);
        request_order.push_back(mem_req_addr);
        if (line_requests.exists(mem_req_addr)) begin
          line_requests[mem_req_addr]++;
        end else begin
          line_requests[mem_req_addr] = 1;
        end
      end

      // Return port
      if (mem_rsp_valid && mem_rsp_ready) begin
        returns_sent++;
        last_return_time = $realtime;
      end
      if (!mem_rsp_valid || mem_rsp_ready) begin
        int choice;

        choice = pick_return();
        if (choice >= 0) begin
          presented = outstanding[choice];
          outstanding.delete(choice);
          return_valid <= 1'b1;
          return_tag <= presented.tag;
          return_data <= presented.data;
        end else begin
          return_valid <= 1'b0;
        end
      end
    end
  end

  // READY FROM A REGISTER

  always @(posedge mclk) begin
    last_edge_time = $realtime;
  end

  always @(mem_rsp_ready) begin
    if ($realtime != last_edge_time && !(mem_rsp_ready === 1'b0 && !mrst_n) && $realtime > 0) begin
      bench_error("mem_rsp_ready changed between mclk edges");
    end
  end

  // PORTS CLOSED IN RESET

  // The ports are judged by their values at the edge. When mrst_n falls in the time step of an
  // edge, the reset gate closes them later in that step, so that edge is judged 10 ps after it.
  realtime reset_fall_time = -1.0;

  always @(negedge mrst_n) begin
    reset_fall_time = $realtime;
  end

  always @(posedge mclk) begin
    realtime edge_time;
    bit      reset_at_edge;
    bit      request_at_edge;
    bit      ready_at_edge;

    edge_time = $realtime;
    reset_at_edge = !mrst_n;
    request_at_edge = mem_req_valid;
    ready_at_edge = mem_rsp_ready;
    #0.01;
    if (reset_fall_time == edge_time) begin
      reset_at_edge = 1'b1;
      request_at_edge = mem_req_valid;
      ready_at_edge = mem_rsp_ready;
    end
    if (reset_at_edge && request_at_edge) begin
      bench_error("mem_req_valid high while mrst_n is asserted");
    end
    if (reset_at_edge && ready_at_edge) begin
      bench_error("mem_rsp_ready high while mrst_n is asserted");
    end
  end

  // READY PATTERN

  always @(posedge mclk) begin
    if (stall_every > 0 && (cycle % stall_every) < stall_length) begin
      mem_req_ready <= 1'b0;
    end else begin
      mem_req_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  initial begin
    mem_req_ready = 1'b0;
    return_valid = 1'b0;
    return_tag = '0;
    return_data = '0;
  end

endmodule
