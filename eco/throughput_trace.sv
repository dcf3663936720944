`timescale 1ns / 1ps

module throughput_trace;

  localparam int BANKS = 4;
  localparam int PAIRS = 2;
  localparam int KINDS = 4;
  localparam int WINDOW_WORDS = 1024;

  localparam int KIND_DENSE  = 0;
  localparam int KIND_STRIDE = 1;
  localparam int KIND_SMALL  = 2;
  localparam int KIND_LARGE  = 3;

  // WINDOW
  realtime start_ns;
  realtime end_ns;
  bit      reported = 1'b0;
  longint  cycle = 0;              // mclk edges since the start, stepped after every block has read it
  longint  cycles = 0;
  longint  first_cycle = -1;
  bit      tracing;

  // A run without a window only gives the window for the next one.
  initial begin
    tracing = $value$plusargs("trace_start_ns=%f", start_ns);
    if (!tracing && !$test$plusargs("trace_end_ns")) begin
      $display("TRACE no window, nothing counted");
    end else if (!tracing || !$value$plusargs("trace_end_ns=%f", end_ns)) begin
      $fatal(1, "TRACE no window: +trace_start_ns and +trace_end_ns go together");
    end else if (end_ns <= start_ns) begin
      $fatal(1, "TRACE empty window %0.3f to %0.3f ns", start_ns, end_ns);
    end else begin
`ifdef TRACE_REPEATED_READ
      $display("TRACE window %0.3f to %0.3f ns, repeated reads counted", start_ns, end_ns);
`else
      $display("TRACE window %0.3f to %0.3f ns, no repeated read in this level", start_ns, end_ns);
`endif
    end
  end

  function automatic bit in_window();
    if (tracing && $realtime >= start_ns && $realtime <= end_ns && gather_engine.mclk_rst_n === 1'b1) begin
      if (first_cycle < 0) begin
        first_cycle = cycle;
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge gather_engine.mclk) begin
    cycle <= cycle + 1;
    if (in_window()) begin
      cycles++;
    end else if (tracing && $realtime > end_ns && !reported) begin
      report();
    end
  end

  // LISTS AT DISPATCH
  // Each list is followed by the words that dispatch gives it, counted without the wrap, so
  // that a probe's output position names its list while the window holds it.
  typedef struct {
    longint      first_cycle;
    longint      last_cycle;
    longint      span;             // dispatch cycles since the previous list's last beat
    longint      start_word;
    longint      end_word;
    bit          wide;
    bit          closed;
    bit          counted;
    int          elements;
    int          written;
    longint      done_cycle;       // its last element written to the reorder buffer
    int          lines;
    int          single_lines;     // lines whose chain has one waiter
    int          waiters;
    int          kind;
    logic [31:0] first_index;
    logic [31:0] last_index;
    logic [31:0] step;
    bit          constant_step;
    int          low;              // offsets from the first index
    int          high;
  } list_t;

  list_t  lists[$];
  longint words = 0;
  longint last_close = -1;

  function automatic void add_index(int number, logic [31:0] index);
    logic [31:0] offset;

    if (lists[number].elements == 0) begin
      lists[number].first_index = index;
      lists[number].constant_step = 1'b1;
      lists[number].low = 0;
      lists[number].high = 0;
    end else begin
      if (lists[number].elements == 1) begin
        lists[number].step = index - lists[number].last_index;
      end else if (index - lists[number].last_index != lists[number].step) begin
        lists[number].constant_step = 1'b0;
      end
      offset = index - lists[number].first_index;
      if ($signed(offset) < lists[number].low) begin
        lists[number].low = $signed(offset) < -65536 ? -65536 : $signed(offset);
      end
      if ($signed(offset) > lists[number].high) begin
        lists[number].high = $signed(offset) > 65536 ? 65536 : $signed(offset);
      end
    end
    lists[number].last_index = index;
    lists[number].elements++;
  endfunction

  // Kinds as the workload draws them: a run of indices, a constant stride, random indices within
  // 256 of the first, or random over the whole range. A stride of one reads as dense.
  function automatic int classify(list_t list);
    if (list.elements > 1 && list.constant_step && list.step == 32'd1) begin
      return KIND_DENSE;
    end else if (list.elements > 2 && list.constant_step) begin
      return KIND_STRIDE;
    end else if (list.high - list.low <= 255) begin
      return KIND_SMALL;
    end
    return KIND_LARGE;
  endfunction

  logic [10:0] cursor_before;
  logic [10:0] cursor_after;
  int          open_list = -1;

  always @(posedge gather_engine.mclk) begin
    if (gather_engine.mclk_rst_n === 1'b1 && gather_engine.u_bank_dispatch.accept === 1'b1) begin
      if (open_list < 0) begin
        list_t list;
        list = '{default: 0};
        list.first_cycle = cycle;
        list.start_word = words;
        list.wide = gather_engine.u_bank_dispatch.esize;
        list.counted = in_window();
        lists.push_back(list);
        open_list = lists.size() - 1;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (gather_engine.u_bank_dispatch.beat_keep[lane]) begin
          add_index(open_list, gather_engine.u_bank_dispatch.beat_data[32*lane +: 32]);
        end
      end
      cursor_before = gather_engine.u_bank_dispatch.cursor;
      cursor_after = gather_engine.u_bank_dispatch.cursor_next;
      words += longint'(11'(cursor_after - cursor_before));
      lists[open_list].end_word = words;
      if (gather_engine.u_bank_dispatch.beat_last) begin
        lists[open_list].last_cycle = cycle;
        lists[open_list].span = last_close < 0 || last_close < first_cycle ? cycle - first_cycle : cycle - last_close;
        lists[open_list].closed = 1'b1;
        lists[open_list].kind = classify(lists[open_list]);
        last_close = cycle;
        open_list = -1;
      end
    end
  end

  // The list whose words hold an output position, looked up among the lists in the window.
  function automatic int list_of(logic [9:0] position);
    longint word;

    word = words - 1 - ((words - 1 - longint'(position)) % WINDOW_WORDS);
    for (int number = lists.size() - 1; number >= 0; number--) begin
      if (lists[number].end_word <= word - WINDOW_WORDS) begin
        break;
      end
      if (lists[number].start_word <= word && word < lists[number].end_word) begin
        return number;
      end
    end
    return -1;
  endfunction

  // BANKS
  localparam int BANK_COUNTERS = 10;
  localparam int PROBE       = 0;   // a probe or replay in the decide stage
  localparam int DECIDED     = 1;
  localparam int HELD_PORT   = 2;   // no waiter (or write) grant, whatever the cause
  localparam int PORT_WALKER = 3;   // the walker's claim kept the port closed
  localparam int PORT_OTHER  = 4;   // the other bank of the pair was granted
  localparam int PORT_FREE   = 5;   // no free waiter entry pre-selected
  localparam int HELD_MISS   = 6;
  localparam int HELD_REPLAY = 7;
  localparam int COLLIDED    = 8;
  localparam int QUEUE_FULL  = 9;   // no room for two probes

  longint bank_count[BANKS][BANK_COUNTERS];
  int     line_list[BANKS][128];
  int     lost_lines = 0;
  int     lost_elements = 0;

  initial begin
    foreach (bank_count[b, i]) begin
      bank_count[b][i] = 0;
    end
    foreach (line_list[b, s]) begin
      line_list[b][s] = -1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_trace
    localparam int PAIR = b / 2;

    always @(posedge gather_engine.mclk) begin
      int number;

      if (gather_engine.mclk_rst_n === 1'b1) begin
        if (gather_engine.g_bank[b].u_bank_pipeline.do_allocate === 1'b1) begin
          line_list[b][gather_engine.g_bank[b].u_bank_pipeline.current.set]
            = list_of(gather_engine.g_bank[b].u_bank_pipeline.current.probe.pos);
        end
        if (gather_engine.g_bank[b].u_bank_pipeline.is_return === 1'b1
            && gather_engine.g_bank[b].u_bank_pipeline.data_pending === 1'b1) begin
          number = line_list[b][gather_engine.g_bank[b].u_bank_pipeline.current.set];
          line_list[b][gather_engine.g_bank[b].u_bank_pipeline.current.set] = -1;
          if (number < 0) begin
            lost_lines++;
          end else begin
            lists[number].lines++;
            lists[number].waiters += int'(gather_engine.g_bank[b].u_bank_pipeline.data.count);
            if (gather_engine.g_bank[b].u_bank_pipeline.data.count == 9'd1) begin
              lists[number].single_lines++;
            end
          end
        end
      end

      if (in_window()) begin
        if (gather_engine.g_bank[b].u_bank_pipeline.is_probe === 1'b1) begin
          bank_count[b][PROBE]++;
          if (gather_engine.g_bank[b].u_bank_pipeline.held !== 1'b1) begin
            bank_count[b][DECIDED]++;
          end
          if (gather_engine.g_bank[b].u_bank_pipeline.waiter_grant !== 1'b1) begin
            bank_count[b][HELD_PORT]++;
            if (gather_engine.g_pair[PAIR].u_waiter_store.port_open === 1'b1) begin
              bank_count[b][PORT_OTHER]++;
            end else if (gather_engine.g_pair[PAIR].u_waiter_store.slot_valid[0] === 1'b1) begin
              bank_count[b][PORT_WALKER]++;
            end else begin
              bank_count[b][PORT_FREE]++;
            end
          end else if (gather_engine.g_bank[b].u_bank_pipeline.held === 1'b1) begin
            if (gather_engine.g_bank[b].u_bank_pipeline.want_allocate === 1'b1) begin
              bank_count[b][HELD_MISS]++;
            end else begin
              bank_count[b][HELD_REPLAY]++;
            end
          end
        end
        if (gather_engine.g_bank[b].u_bank_pipeline.do_collide === 1'b1) begin
          bank_count[b][COLLIDED]++;
        end
        if (gather_engine.g_bank[b].u_bank_pipeline.probe_space !== 1'b1) begin
          bank_count[b][QUEUE_FULL]++;
        end
      end
    end
  end

  // WALKERS
  localparam int WALKER_COUNTERS = 8;
  localparam int CLAIM       = 0;
  localparam int READ        = 1;   // a waiter read, a repeat included
  localparam int REPEAT      = 2;
  localparam int LINES_FULL  = 3;   // both line registers taken
  localparam int ELEMENT     = 4;   // element into the reorder buffer
  localparam int ROB_STALL   = 5;
  localparam int WRITE_PORT  = 6;   // a bank's waiter write
  localparam int CHAINS      = 7;

  longint walker_count[PAIRS][WALKER_COUNTERS];

  initial begin
    foreach (walker_count[p, i]) begin
      walker_count[p][i] = 0;
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_walker_trace
    always @(posedge gather_engine.mclk) begin
      int number;

      if (gather_engine.mclk_rst_n === 1'b1 && gather_engine.g_pair[p].u_chain_walker.rob_write_valid === 1'b1
          && gather_engine.g_pair[p].u_chain_walker.rob_write_ready === 1'b1) begin
        number = list_of(gather_engine.g_pair[p].u_chain_walker.rob_write_pos);
        if (number < 0) begin
          lost_elements++;
        end else begin
          lists[number].written++;
          lists[number].done_cycle = cycle;
        end
      end

      if (in_window()) begin
        if (gather_engine.g_pair[p].u_chain_walker.walk_claim === 1'b1) begin
          walker_count[p][CLAIM]++;
          if (gather_engine.g_pair[p].u_chain_walker.walk_read === 1'b1) begin
            walker_count[p][READ]++;
          end
        end
`ifdef TRACE_REPEATED_READ
        if (gather_engine.g_pair[p].u_chain_walker.walk_drop === 1'b1) begin
          walker_count[p][REPEAT]++;
        end
`endif
        if (gather_engine.g_pair[p].u_chain_walker.stage_free !== 1'b1) begin
          walker_count[p][LINES_FULL]++;
        end
        if (gather_engine.g_pair[p].u_chain_walker.rob_write_valid === 1'b1) begin
          if (gather_engine.g_pair[p].u_chain_walker.rob_write_ready === 1'b1) begin
            walker_count[p][ELEMENT]++;
          end else begin
            walker_count[p][ROB_STALL]++;
          end
        end
        if (|gather_engine.g_pair[p].u_waiter_store.bank_write === 1'b1) begin
          walker_count[p][WRITE_PORT]++;
        end
        if (gather_engine.g_pair[p].u_chain_walker.chain_arrive === 1'b1
            && gather_engine.g_pair[p].u_chain_walker.arrive_empty !== 1'b1) begin
          walker_count[p][CHAINS]++;
        end
      end
    end
  end

  // RETURNS AND DISPATCH
  localparam int CORE_COUNTERS = 8;
  localparam int RETURN_WAIT   = 0;   // a beat in the return register waits for its walker
  localparam int RETURN_WAIT_1 = 1;   // of them, for walker 1
  localparam int RETURN_OFFER  = 2;   // the controller offers a beat that is refused
  localparam int CREDIT_STOP   = 3;
  localparam int WINDOW_STOP   = 4;
  localparam int NO_BEAT       = 5;   // no index beat at dispatch
  localparam int FIFO_EMPTY    = 6;
  localparam int ANY_QUEUE     = 7;   // some bank queue without room for two probes

  longint core_count[CORE_COUNTERS];
  longint in_flight = 0;            // elements dispatched and not yet written, summed over the window

  initial begin
    foreach (core_count[i]) begin
      core_count[i] = 0;
    end
  end

  always @(posedge gather_engine.mclk) begin
    if (in_window()) begin
      if (gather_engine.u_return_stage.held_valid === 1'b1 && gather_engine.u_return_stage.move !== 1'b1) begin
        core_count[RETURN_WAIT]++;
        if (gather_engine.u_return_stage.held_tag[8] === 1'b1) begin
          core_count[RETURN_WAIT_1]++;
        end
      end
      if (gather_engine.mem_rsp_valid === 1'b1 && gather_engine.mem_rsp_ready !== 1'b1) begin
        core_count[RETURN_OFFER]++;
      end
      if (gather_engine.u_bank_dispatch.beat_valid === 1'b1) begin
        if (gather_engine.u_bank_dispatch.credit_ok !== 1'b1) begin
          core_count[CREDIT_STOP]++;
        end
        if (gather_engine.u_bank_dispatch.window_ok !== 1'b1) begin
          core_count[WINDOW_STOP]++;
        end
      end else begin
        core_count[NO_BEAT]++;
      end
      if (gather_engine.u_bank_dispatch.fifo_empty === 1'b1) begin
        core_count[FIFO_EMPTY]++;
      end
      if (gather_engine.u_bank_dispatch.probe_space !== 4'b1111) begin
        core_count[ANY_QUEUE]++;
      end
      in_flight += gather_engine.u_bank_dispatch.outstanding;
    end
  end

  // REPORT
  function automatic string percent(longint count, longint total);
    return $sformatf("%0.2f", total == 0 ? 0.0 : 100.0 * count / total);
  endfunction

  function automatic string rate(longint count, longint total);
    return $sformatf("%0d", total == 0 ? 0 : longint'(1000.0 * count / total));
  endfunction

  task automatic report();
    string  kind_name[KINDS] = '{"dense", "stride", "small_table", "large_table"};
    longint kind_lists[KINDS];
    longint kind_wide[KINDS];
    longint kind_elements[KINDS];
    longint kind_lines[KINDS];
    longint kind_single[KINDS];
    longint kind_dispatch[KINDS];
    longint kind_complete[KINDS];
    longint elements = 0;
    longint dispatch_cycles = 0;
    longint complete_cycles = 0;
    longint last_beat = -1;
    longint done = -1;
    int     open = 0;
    int     unwritten = 0;

    reported = 1'b1;
    foreach (kind_lists[k]) begin
      kind_lists[k] = 0;
      kind_wide[k] = 0;
      kind_elements[k] = 0;
      kind_lines[k] = 0;
      kind_single[k] = 0;
      kind_dispatch[k] = 0;
      kind_complete[k] = 0;
    end

    // Cycles of each list: from the previous list's last beat to its own at dispatch, and from the
    // previous completion to its own, where a list completes when its last element is written and
    // every list before it has completed.
    done = first_cycle;
    foreach (lists[number]) begin
      if (!lists[number].counted) begin
        continue;
      end
      if (!lists[number].closed) begin
        open++;
        continue;
      end
      if (lists[number].written != lists[number].elements) begin
        unwritten++;
      end
      kind_lists[lists[number].kind]++;
      kind_wide[lists[number].kind] += lists[number].wide;
      kind_elements[lists[number].kind] += lists[number].elements;
      kind_lines[lists[number].kind] += lists[number].lines;
      kind_single[lists[number].kind] += lists[number].single_lines;
      kind_dispatch[lists[number].kind] += lists[number].span;
      dispatch_cycles += lists[number].span;
      last_beat = lists[number].last_cycle;
      if (lists[number].done_cycle > done) begin
        kind_complete[lists[number].kind] += lists[number].done_cycle - done;
        complete_cycles += lists[number].done_cycle - done;
        done = lists[number].done_cycle;
      end
    end
    foreach (walker_count[p]) begin
      elements += walker_count[p][ELEMENT];
    end

    $display("TRACE cycles %0d", cycles);
    $display("TRACE sustained_elements_per_kcycle %s", rate(elements, cycles));
    $display("TRACE elements_written %0d", elements);
    $display("TRACE dispatch_cycles %0d after_last_beat %0d", dispatch_cycles, last_beat < 0 ? 0 : first_cycle + cycles - 1 - last_beat);
    $display("TRACE completion_cycles %0d after_last_list %0d", complete_cycles, first_cycle + cycles - 1 - done);
    $display("TRACE in_flight_mean %0.1f", cycles == 0 ? 0.0 : real'(in_flight) / cycles);
    $display("TRACE kind lists wide elements element%% lines elements_per_line single_line_element%% dispatch_cycles dispatch_per_kcycle completion_cycles completion_per_kcycle");
    for (int k = 0; k < KINDS; k++) begin
      $display("TRACE kind %s %0d %0d %0d %s %0d %0.2f %s %0d %s %0d %s", kind_name[k], kind_lists[k], kind_wide[k],
               kind_elements[k], percent(kind_elements[k], elements), kind_lines[k],
               kind_lines[k] == 0 ? 0.0 : real'(kind_elements[k]) / kind_lines[k], percent(kind_single[k], kind_elements[k]),
               kind_dispatch[k], rate(kind_elements[k], kind_dispatch[k]), kind_complete[k], rate(kind_elements[k], kind_complete[k]));
    end
    $display("TRACE bank probe%% decided%% held_port%% port_walker%% port_other_bank%% port_no_free%% held_miss%% held_replay_full%% collided%% queue_full%%");
    for (int b = 0; b < BANKS; b++) begin
      $display("TRACE bank %0d %s %s %s %s %s %s %s %s %s %s", b, percent(bank_count[b][PROBE], cycles),
               percent(bank_count[b][DECIDED], cycles), percent(bank_count[b][HELD_PORT], cycles),
               percent(bank_count[b][PORT_WALKER], cycles), percent(bank_count[b][PORT_OTHER], cycles),
               percent(bank_count[b][PORT_FREE], cycles), percent(bank_count[b][HELD_MISS], cycles),
               percent(bank_count[b][HELD_REPLAY], cycles), percent(bank_count[b][COLLIDED], cycles),
               percent(bank_count[b][QUEUE_FULL], cycles));
    end
    $display("TRACE walker claim%% read%% repeated_reads lines_full%% element%% reorder_stall%% write_port%% chains");
    for (int p = 0; p < PAIRS; p++) begin
      $display("TRACE walker %0d %s %s %0d %s %s %s %s %0d", p, percent(walker_count[p][CLAIM], cycles),
               percent(walker_count[p][READ], cycles), walker_count[p][REPEAT], percent(walker_count[p][LINES_FULL], cycles),
               percent(walker_count[p][ELEMENT], cycles), percent(walker_count[p][ROB_STALL], cycles),
               percent(walker_count[p][WRITE_PORT], cycles), walker_count[p][CHAINS]);
    end
`ifdef TRACE_REPEATED_READ
    $display("TRACE repeated_reads %0d", walker_count[0][REPEAT] + walker_count[1][REPEAT]);
`else
    $display("TRACE repeated_reads -");
`endif
    $display("TRACE return_wait%% %s", percent(core_count[RETURN_WAIT], cycles));
    $display("TRACE return_wait_walker1%% %s", percent(core_count[RETURN_WAIT_1], cycles));
    $display("TRACE return_refused%% %s", percent(core_count[RETURN_OFFER], cycles));
    $display("TRACE credit_stop%% %s", percent(core_count[CREDIT_STOP], cycles));
    $display("TRACE window_stop%% %s", percent(core_count[WINDOW_STOP], cycles));
    $display("TRACE no_beat%% %s", percent(core_count[NO_BEAT], cycles));
    $display("TRACE fifo_empty%% %s", percent(core_count[FIFO_EMPTY], cycles));
    $display("TRACE any_queue_full%% %s", percent(core_count[ANY_QUEUE], cycles));
    if (cycles == 0) begin
      $error("TRACE no mclk edge in the window");
    end
    if (open != 0 || unwritten != 0 || lost_lines != 0 || lost_elements != 0) begin
      $error("TRACE at the end of the window: %0d lists open, %0d not written, %0d lines and %0d elements without a list",
             open, unwritten, lost_lines, lost_elements);
    end
    $display("TRACE done");
  endtask

  final begin
    if (tracing && !reported) begin
      $error("TRACE the run ended before the window closed at %0.3f ns", end_ns);
    end
  end

endmodule

bind gather_engine throughput_trace u_throughput_trace ();
