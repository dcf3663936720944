`timescale 1ns / 1ps

package gather_bench_pkg;

  // TYPES

  typedef struct packed {
    logic [39:0] base;
    logic        wide;      // 8-byte elements
    logic        ordered;
  } list_context_t;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  keep;
    logic        last;
  } index_beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   keep;
    logic         last;
  } output_beat_t;

  // REGISTER MAP

  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_CTX_BASE_LO     = 8'h08;
  localparam logic [7:0] REG_CTX_BASE_HI     = 8'h0C;
  localparam logic [7:0] REG_CTX_PUSH        = 8'h10;
  localparam logic [7:0] REG_STATUS          = 8'h14;
  localparam logic [7:0] REG_INDEX_COUNT     = 8'h20;
  localparam logic [7:0] REG_ELEMENT_COUNT   = 8'h24;
  localparam logic [7:0] REG_MISS_COUNT      = 8'h28;
  localparam logic [7:0] REG_HIT_COUNT       = 8'h2C;
  localparam logic [7:0] REG_COLLISION_COUNT = 8'h30;
  localparam logic [7:0] REG_LIST_COUNT      = 8'h34;

  localparam logic [31:0] ENGINE_ID = 32'h5347_0001;

  localparam int STATUS_FLUSHING = 3;
  localparam int STATUS_ABORTED  = 4;
  localparam int STATUS_OVERFLOW = 5;

  // ERROR LOG

  int unsigned error_count = 0;
  string       first_error = "";

  function automatic void bench_error(string message);
    error_count++;
    if (first_error == "") begin
      first_error = message;
    end
    if (error_count <= 20) begin
      $display("[%0t] ERROR %s", $time, message);
    end
  endfunction

  // MEMORY IMAGE

  // A host write to a line bumps its version, which changes every word of the line.
  int unsigned line_version [logic [33:0]];

  function automatic logic [31:0] memory_word(logic [37:0] word_address);
    logic [63:0] mixed;
    logic [33:0] line;
    int unsigned version;

    line = word_address[37:4];
    version = line_version.exists(line) ? line_version[line] : 0;
    mixed = {26'd0, word_address} * 64'h9E37_79B9_7F4A_7C15;
    return mixed[63:32] ^ mixed[31:0] ^ (version * 32'h0101_0101);
  endfunction

  function automatic logic [511:0] line_data(logic [33:0] line);
    logic [511:0] data;

    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = memory_word({line, word[3:0]});
    end
    return data;
  endfunction

  // ADDRESS HASH

  function automatic logic [39:0] element_address(list_context_t list_context, logic [31:0] index);
    logic [39:0] base;
    logic [39:0] scaled;

    base = list_context.wide ? {list_context.base[39:3], 3'b000} : {list_context.base[39:2], 2'b00};
    scaled = list_context.wide ? {5'd0, index, 3'b000} : {6'd0, index, 2'b00};
    return base + scaled;
  endfunction

  function automatic logic [8:0] line_fold(logic [33:0] line);
    return line[8:0] ^ line[17:9] ^ line[26:18] ^ {2'b00, line[33:27]};
  endfunction

  // Tag {pair, sub, set} with pair = fold[0], sub = fold[1] and set = fold[8:2].
  function automatic logic [8:0] line_tag(logic [33:0] line);
    logic [8:0] fold;

    fold = line_fold(line);
    return {fold[0], fold[1], fold[8:2]};
  endfunction

  function automatic logic line_pair(logic [33:0] line);
    logic [8:0] fold;

    fold = line_fold(line);
    return fold[0];
  endfunction

endpackage
