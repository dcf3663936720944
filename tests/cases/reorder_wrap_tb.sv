`timescale 1ns / 1ps

module reorder_wrap_tb;

  // SETTINGS
  localparam int TOTAL_BEATS = 800;       // a little over three turns of the 256-beat ring
  localparam int WINDOW      = 200;       // beats written ahead of the drain
  localparam int HOLD_CYCLES = 32;        // mclk cycles that a held word waits after its beat closed
  localparam int HELD_FIRST  = 16;        // ring beats whose word 2 is held after the first turn
  localparam int HELD_LAST   = 31;
  localparam int HELD_WORD   = 2;

  real mclk_period_ns = 0.0;
  real fclk_period_ns = 0.0;
  int  seed = 1;
  int  ready_percent = 75;

  // CLOCKS, RESETS AND THE DUT
  logic              mclk = 1'b0;
  logic              fclk = 1'b0;
  logic              mclk_rst_n = 1'b0;
  logic              fclk_rst_n = 1'b0;
  logic              core_reset_n_f;
  logic              engine_open_f = 1'b0;
  logic              list_owed_inc = 1'b0;
  logic [1:0]        rob_write_valid = '0;
  logic [1:0][9:0]   rob_write_pos = '0;
  logic [1:0]        rob_write_esize = '0;
  logic [1:0][63:0]  rob_write_data = '0;
  logic [1:0]        rob_write_ready;
  logic [1:0]        record_write = '0;
  logic [1:0][7:0]   record_beat = '0;
  logic [1:0]        record_last = '0;
  logic [1:0][2:0]   record_words = '0;
  logic [8:0]        drained_beat;
  logic [1:0]        elements_written;
  logic              write_queues_empty;
  logic              abort_busy_f;
  logic              lists_aborted_f;
  logic              fab_out_valid;
  logic              fab_out_ready = 1'b0;
  logic [127:0]      fab_out_data;
  logic [3:0]        fab_out_keep;
  logic              fab_out_last;

  reorder_buffer dut (
    .mclk               (mclk),
    .mclk_rst_n         (mclk_rst_n),
    .flush              (1'b0),
    .rob_write_valid    (rob_write_valid),
    .rob_write_pos      (rob_write_pos),
    .rob_write_esize    (rob_write_esize),
    .rob_write_data     (rob_write_data),
    .rob_write_ready    (rob_write_ready),
    .record_write       (record_write),
    .record_beat        (record_beat),
    .record_last        (record_last),
    .record_words       (record_words),
    .drained_beat       (drained_beat),
    .elements_written   (elements_written),
    .write_queues_empty (write_queues_empty),
    .fclk               (fclk),
    .fclk_rst_n         (fclk_rst_n),
    .core_reset_n_f     (core_reset_n_f),
    .engine_open_f      (engine_open_f),
    .list_owed_inc      (list_owed_inc),
    .abort_busy_f       (abort_busy_f),
    .lists_aborted_f    (lists_aborted_f),
    .fab_out_valid      (fab_out_valid),
    .fab_out_ready      (fab_out_ready),
    .fab_out_data       (fab_out_data),
    .fab_out_keep       (fab_out_keep),
    .fab_out_last       (fab_out_last),
    .scan_en            (1'b0)
  );

  sync_2ff u_sync_core_reset (
    .clk (fclk),
    .d   (mclk_rst_n),
    .q   (core_reset_n_f)
  );

  // VERDICT
  int    errors = 0;
  string first_error = "";

  function automatic void bench_error(string message);
    $display("[%0t] ERROR %s", $time, message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
  endfunction

  // BEATS OF THE RUN
  // Lists of 4-byte elements follow each other on beat boundaries, as dispatch places them. Each
  // beat keeps its record and its four words, and a word without an element is padding.
  typedef struct {
    int           words;
    bit           last;
    bit           held;
    logic [127:0] data;
  } beat_t;

  beat_t beats[TOTAL_BEATS];
  int    lists = 0;
  int    elements = 0;
  int    held_beats = 0;
  bit    held_ring[256];

  function automatic bit is_held(int beat, int words);
    return beat >= 256 && beat % 256 >= HELD_FIRST && beat % 256 <= HELD_LAST && words > HELD_WORD;
  endfunction

  task automatic plan_beats();
    int beat = 0;
    while (beat < TOTAL_BEATS) begin
      int count;
      int span;
      int tail;
      count = $urandom_range(0, 3) == 0 ? $urandom_range(0, 6) : $urandom_range(1, 48);
      span = count == 0 ? 1 : (count + 3) / 4;
      if (beat + span > TOTAL_BEATS) begin
        span = TOTAL_BEATS - beat;
        count = 4 * span;
      end

      // A list that would end in the held ring beats before word 2 ends on word 2 instead.
      tail = count - 4 * (span - 1);
      if (beat + span - 1 >= 256 && (beat + span - 1) % 256 >= HELD_FIRST && (beat + span - 1) % 256 <= HELD_LAST
          && tail <= HELD_WORD) begin
        count += HELD_WORD + 1 - tail;
      end

      for (int b = 0; b < span; b++) begin
        beat_t entry;
        entry.last = b == span - 1;
        entry.words = entry.last ? count - 4 * b : 4;
        entry.data = '0;
        for (int word = 0; word < entry.words; word++) begin
          entry.data[32*word +: 32] = $urandom();
          elements++;
        end
        entry.held = is_held(beat + b, entry.words);
        if (entry.held) begin
          held_beats++;
          held_ring[(beat + b) % 256] = 1'b1;
        end
        beats[beat + b] = entry;
      end
      beat += span;
      lists++;
    end
  endtask

  // WALKER WRITES
  // Two lanes take elements from the pending pool in random order, one each per cycle at most,
  // and hold a write until it is taken.
  typedef struct {
    int          beat;
    int          word;
    logic [31:0] data;
  } element_t;

  element_t pool[$];
  element_t lane_element[2];
  int       elements_taken = 0;
  int       elements_counted = 0;
  int       beats_drained = 0;
  int       lists_started = 0;
  bit       driver_done = 1'b0;

  function automatic logic [9:0] position(int beat, int word);
    return 10'((beat % 256) * 4 + word);
  endfunction

  always @(posedge mclk) begin
    elements_counted += elements_written;
    for (int w = 0; w < 2; w++) begin
      if (rob_write_valid[w] && rob_write_ready[w]) begin
        elements_taken++;
        rob_write_valid[w] <= 1'b0;
      end
      if (!(rob_write_valid[w] && !rob_write_ready[w]) && pool.size() > 0 && $urandom_range(0, 99) < 80) begin
        int pick;
        pick = $urandom_range(0, pool.size() < 8 ? pool.size() - 1 : 7);
        lane_element[w] = pool[pick];
        pool.delete(pick);
        rob_write_valid[w] <= 1'b1;
        rob_write_pos[w] <= position(lane_element[w].beat, lane_element[w].word);
        rob_write_esize[w] <= 1'b0;
        rob_write_data[w] <= {$urandom(), lane_element[w].data};
      end
    end
  end

  function automatic bit writes_idle();
    return pool.size() == 0 && rob_write_valid == 2'b00;
  endfunction

  // RECORDS
  // A record goes out a random number of cycles after its beat's elements are queued, a full beat
  // on lane 0 and the last beat of a list on lane 1, as dispatch writes them.
  typedef struct {
    int beat;
    int due;
  } record_t;

  record_t records[$];
  int      mclk_cycle = 0;

  always @(posedge mclk) begin
    mclk_cycle++;
    record_write <= '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (records.size() > 0 && records[0].due <= mclk_cycle && int'(beats[records[0].beat].last) == lane) begin
        record_write[lane] <= 1'b1;
        record_beat[lane] <= 8'(records[0].beat % 256);
        record_last[lane] <= beats[records[0].beat].last;
        record_words[lane] <= 3'(beats[records[0].beat].words);
        void'(records.pop_front());
      end
    end
  end

  // DRIVER
  // The held word of a held beat is written only after the other words have landed and the beat's
  // record has been written, and then only HOLD_CYCLES later. The drain must not pass the beat in
  // that time.
  task automatic queue_words(int beat, bit skip_held);
    for (int word = 0; word < beats[beat].words; word++) begin
      if (!(skip_held && word == HELD_WORD)) begin
        element_t entry;
        entry.beat = beat;
        entry.word = word;
        entry.data = beats[beat].data[32*word +: 32];
        pool.push_back(entry);
      end
    end
  endtask

  task automatic wait_writes_landed();
    while (!writes_idle() || records.size() > 0) begin
      @(posedge mclk);
    end
    repeat (3) @(posedge mclk);
    while (!write_queues_empty) begin
      @(posedge mclk);
    end
  endtask

  task automatic drive_beats();
    for (int beat = 0; beat < TOTAL_BEATS; beat++) begin
      while (beat - beats_drained >= WINDOW) begin
        @(posedge mclk);
      end
      if (beat == 0 || beats[beat - 1].last) begin
        lists_started++;
      end

      if (beats[beat].held) begin
        wait_writes_landed();
        queue_words(beat, 1'b1);
        wait_writes_landed();
        records.push_back('{beat: beat, due: mclk_cycle});
        wait_writes_landed();
        repeat (HOLD_CYCLES) begin
          @(posedge mclk);
        end
        if (beats_drained > beat) begin
          bench_error($sformatf("beat %0d (ring beat %0d) drained before its word %0d was written", beat, beat % 256,
                                HELD_WORD));
        end
        pool.push_back('{beat: beat, word: HELD_WORD, data: beats[beat].data[32*HELD_WORD +: 32]});
        wait_writes_landed();
      end else begin
        queue_words(beat, 1'b0);
        records.push_back('{beat: beat, due: mclk_cycle + $urandom_range(0, 6)});
        if ($urandom_range(0, 3) == 0) begin
          @(posedge mclk);
        end
      end
    end
    wait_writes_landed();
    driver_done = 1'b1;
  endtask

  // LISTS OWED
  int lists_announced = 0;

  always @(posedge fclk) begin
    list_owed_inc <= 1'b0;
    if (engine_open_f && lists_announced < lists_started) begin
      list_owed_inc <= 1'b1;
      lists_announced++;
    end
  end

  // DRAIN
  // Every beat taken at the output port is compared with its record and the words written into it.
  bit           held_valid = 1'b0;
  logic [132:0] held_output;

  always @(posedge fclk) begin
    if (fclk_rst_n && engine_open_f) begin
      fab_out_ready <= $urandom_range(0, 99) < ready_percent;
    end

    if (held_valid && !(fab_out_valid && {fab_out_last, fab_out_keep, fab_out_data} == held_output)) begin
      bench_error("an offered output beat changed or left before it was taken");
    end
    held_valid = fab_out_valid && !fab_out_ready;
    held_output = {fab_out_last, fab_out_keep, fab_out_data};

    if (fab_out_valid && fab_out_ready) begin
      if (beats_drained >= TOTAL_BEATS) begin
        bench_error($sformatf("output beat %0d beyond the %0d written", beats_drained, TOTAL_BEATS));
      end else begin
        beat_t expected;
        logic [3:0] keep;
        expected = beats[beats_drained];
        keep = 4'((5'd1 << expected.words) - 5'd1);
        if (fab_out_data !== expected.data || fab_out_keep !== keep || fab_out_last !== expected.last) begin
          bench_error($sformatf("beat %0d (ring beat %0d%s): data %h keep %b last %b, expected %h keep %b last %b",
                                beats_drained, beats_drained % 256, expected.held ? ", word 2 held" : "",
                                fab_out_data, fab_out_keep, fab_out_last, expected.data, keep, expected.last));
        end
      end
      beats_drained++;
    end
  end

  // RUN
  initial begin
    real watchdog_ns;

    if (!$value$plusargs("period_ns=%f", mclk_period_ns) || !$value$plusargs("fclk_period_ns=%f", fclk_period_ns)) begin
      $display("BENCH FAIL no clock periods: +period_ns and +fclk_period_ns are required");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($urandom(seed));
    $display("test reorder_wrap seed %0d", seed);
    $display("periods mclk %0.4f fclk %0.4f ns", mclk_period_ns, fclk_period_ns);

    fork
      forever #(mclk_period_ns / 2.0) mclk = ~mclk;
      forever #(fclk_period_ns / 2.0) fclk = ~fclk;
    join_none

    plan_beats();
    if (held_beats < 2 * (HELD_LAST - HELD_FIRST + 1)) begin
      bench_error($sformatf("only %0d beats hold word %0d after a turn of the ring", held_beats, HELD_WORD));
    end
    for (int ring = HELD_FIRST; ring <= HELD_LAST; ring++) begin
      if (!held_ring[ring]) begin
        bench_error($sformatf("ring beat %0d never holds word %0d after a turn", ring, HELD_WORD));
      end
    end

    // Resets
    repeat (16) @(posedge mclk);
    mclk_rst_n <= 1'b1;
    repeat (4) @(posedge fclk);
    fclk_rst_n <= 1'b1;
    wait (core_reset_n_f === 1'b1);
    @(posedge fclk);
    engine_open_f <= 1'b1;
    @(posedge mclk);

    watchdog_ns = 400.0 * TOTAL_BEATS * mclk_period_ns;
    fork
      begin
        drive_beats();
        while (beats_drained < TOTAL_BEATS) begin
          @(posedge fclk);
        end
        repeat (64) @(posedge fclk);
      end
      begin
        #(watchdog_ns);
        bench_error($sformatf("watchdog: %0d of %0d beats drained after %0.0f ns", beats_drained, TOTAL_BEATS,
                              watchdog_ns));
      end
    join_any
    disable fork;

    // Counts at the end
    if (elements_taken != elements) begin
      bench_error($sformatf("%0d elements taken, %0d written", elements_taken, elements));
    end
    if (elements_counted != elements) begin
      bench_error($sformatf("elements_written counts %0d, %0d taken", elements_counted, elements));
    end
    if (drained_beat !== 9'(TOTAL_BEATS % 512)) begin
      bench_error($sformatf("drained_beat reads %0d, expected %0d", drained_beat, TOTAL_BEATS % 512));
    end
    if (abort_busy_f !== 1'b0 || lists_aborted_f !== 1'b0) begin
      bench_error("abort reported without a core reset");
    end

    $display("reorder_wrap: %0d lists, %0d beats, %0d elements, %0d beats with word %0d held after a turn, %0d drained",
             lists, TOTAL_BEATS, elements, held_beats, HELD_WORD, beats_drained);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  end

endmodule
