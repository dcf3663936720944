`timescale 1ns / 1ps

package gather_model_pkg;

  import gather_bench_pkg::*;

  // EXPECTED LIST

  class expected_list;
    int             number = 0;
    list_context_t  list_context;
    int unsigned    element_count = 0;
    output_beat_t   beats[$];
    int             taken = 0;
    bit             started = 1'b0;     // first index beat accepted at the port
    bit             abortable = 1'b0;   // a core reset may close it early
  endclass

  // REFERENCE MODEL AND SCOREBOARD

  class gather_model;
    expected_list open_lists[$];
    int           lists_added = 0;
    int           lists_closed = 0;
    int           lists_aborted = 0;
    int           closed_through = -1;
    realtime      last_abort_time = 0.0;
    longint       abortable_data_beats = 0;  // data beats taken for lists that a core reset may cut
    longint       elements_checked = 0;
    longint       beats_checked = 0;

    function automatic expected_list predict(list_context_t list_context, logic [31:0] indices[$]);
      expected_list list;
      logic [31:0]  words[$];
      logic [39:0]  address;
      output_beat_t beat;
      int           beat_count;

      list = new();
      list.list_context = list_context;
      list.element_count = indices.size();

      foreach (indices[i]) begin
        address = element_address(list_context, indices[i]);
        words.push_back(memory_word(address[39:2]));
        if (list_context.wide) begin
          words.push_back(memory_word(address[39:2] + 38'd1));
        end
      end

      if (words.size() == 0) begin
        beat = '0;
        beat.last = 1'b1;
        list.beats.push_back(beat);
        return list;
      end

      beat_count = (words.size() + 3) / 4;
      for (int b = 0; b < beat_count; b++) begin
        beat = '0;
        for (int w = 0; w < 4; w++) begin
          if (4 * b + w < words.size()) begin
            beat.data[32*w +: 32] = words[4*b + w];
            beat.keep[w] = 1'b1;
          end
        end
        beat.last = (b == beat_count - 1);
        list.beats.push_back(beat);
      end
      return list;
    endfunction

    function automatic expected_list add_list(list_context_t list_context, logic [31:0] indices[$]);
      expected_list list;

      list = predict(list_context, indices);
      list.number = lists_added;
      lists_added++;
      open_lists.push_back(list);
      return list;
    endfunction

    function automatic void close_front();
      closed_through = open_lists[0].number;
      void'(open_lists.pop_front());
      lists_closed++;
    endfunction

    function automatic bit idle();
      return open_lists.size() == 0;
    endfunction

    // Every started list may now end with an abort beat instead of its remaining data.
    function automatic void core_reset();
      foreach (open_lists[i]) begin
        if (open_lists[i].started) begin
          open_lists[i].abortable = 1'b1;
        end
      end
    endfunction

    // Every list in flight is lost with the fabric side, and the host drops what it has not sent.
    function automatic void fabric_reset();
      while (open_lists.size() > 0) begin
        closed_through = open_lists[0].number;
        void'(open_lists.pop_front());
      end
    endfunction

    function automatic void note_started(int number);
      foreach (open_lists[i]) begin
        if (open_lists[i].number == number) begin
          open_lists[i].started = 1'b1;
        end
      end
    endfunction

    // Words outside the keep mask must be zero, abort end beats included.
    function automatic bit words_match(output_beat_t seen, output_beat_t expected);
      return seen === expected;
    endfunction

    function automatic void check_beat(output_beat_t seen);
      expected_list list;
      output_beat_t expected;

      beats_checked++;
      if (open_lists.size() == 0) begin
        bench_error($sformatf("fab_out: unexpected beat keep %b last %b data %h (no list open)",
                              seen.keep, seen.last, seen.data));
        return;
      end

      list = open_lists[0];
      expected = list.beats[list.taken];

      if (words_match(seen, expected)) begin
        list.taken++;
        if (list.abortable) begin
          abortable_data_beats++;
        end
        elements_checked += list.list_context.wide ? $countones(seen.keep) / 2 : $countones(seen.keep);
        if (seen.last) begin
          close_front();
        end
        return;
      end

      if (list.abortable && seen.keep == 4'b0000 && seen.last) begin
        close_front();
        lists_aborted++;
        last_abort_time = $realtime;
        return;
      end

      bench_error($sformatf("fab_out: list %0d beat %0d of %0d: expected keep %b last %b data %h, seen keep %b last %b data %h",
                            list.number, list.taken, list.beats.size(), expected.keep, expected.last,
                            expected.data, seen.keep, seen.last, seen.data));
      list.taken++;
      if (seen.last || list.taken >= list.beats.size()) begin
        close_front();
      end
    endfunction
  endclass

  gather_model scoreboard = new();

endpackage
