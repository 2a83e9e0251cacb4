// Transaction-level reference model of a scan job and the slice command port
package cse_model_pkg;

  localparam int BEAT_BITS = 128;
  localparam int WORD_BITS = 128;
  localparam int RING_BEATS = 1024;
  localparam int INLIST_BITS = 1024;
  localparam int INLIST_MAX_WIDTH = 10;

  // Slice command addresses
  localparam bit [5:0] CMD_INLIST = 6'h00;
  localparam bit [5:0] CMD_RANGE_A = 6'h20;
  localparam bit [5:0] CMD_RANGE_B = 6'h21;
  localparam bit [5:0] CMD_START = 6'h22;
  localparam bit [5:0] CMD_DISCARD = 6'h23;
  localparam bit [5:0] CMD_RESTART = 6'h3F;

  typedef enum bit {KIND_RANGE = 1'b0, KIND_INLIST = 1'b1} kind_e;

  typedef struct packed {
    bit [5:0]  addr;
    bit [63:0] data;
  } cse_command_t;

  class cse_job;
    rand bit [5:0]  tag;
    rand bit [1:0]  dest;
    rand int unsigned width;
    rand kind_e     kind;
    rand int unsigned count;
    rand bit [31:0] lo_a, hi_a, lo_b, hi_b;
    bit [1023:0]    inlist;
    int unsigned    codes[$];

    constraint legal_c {
      width inside {[1:32]};
      kind == KIND_INLIST -> width <= INLIST_MAX_WIDTH;
      count inside {[1:16777215]};
      soft count <= 4096;
    }

    function new();
      tag = 6'd0;
      dest = 2'd0;
      width = 8;
      kind = KIND_RANGE;
      count = 1;
      lo_a = 32'd0;
      hi_a = 32'd0;
      lo_b = 32'd1;
      hi_b = 32'd0;
      inlist = '0;
    endfunction

    function cse_job copy();
      cse_job other = new();
      other.tag = tag;
      other.dest = dest;
      other.width = width;
      other.kind = kind;
      other.count = count;
      other.lo_a = lo_a;
      other.hi_a = hi_a;
      other.lo_b = lo_b;
      other.hi_b = hi_b;
      other.inlist = inlist;
      other.codes = codes;
      return other;
    endfunction
  endclass

  // Code mask of a width
  function automatic bit [31:0] width_mask(int unsigned width);
    bit [63:0] full = (64'd1 << width) - 64'd1;
    return full[31:0];
  endfunction

  function automatic int unsigned beat_count(cse_job j);
    longint unsigned bits = longint'(j.count) * longint'(j.width);
    return int'((bits + 64'd127) / 64'd128);
  endfunction

  function automatic int unsigned word_count(cse_job j);
    return (j.count + WORD_BITS - 1) / WORD_BITS;
  endfunction

  function automatic bit predicate(cse_job j, int unsigned c);
    bit [31:0] code = c;
    if (j.kind == KIND_INLIST)
      return code < INLIST_BITS ? j.inlist[code[9:0]] : 1'b0;
    return (j.lo_a <= code && code <= j.hi_a) || (j.lo_b <= code && code <= j.hi_b);
  endfunction

  function automatic void pack_beats(cse_job j, ref logic [127:0] beats[$]);
    int unsigned total = beat_count(j);
    beats.delete();
    for (int unsigned b = 0; b < total; b++)
      beats.push_back('0);
    for (int unsigned i = 0; i < j.count; i++) begin
      longint unsigned position = longint'(i) * longint'(j.width);
      int unsigned beat = int'(position / 64'd128);
      int unsigned offset = int'(position % 64'd128);
      logic [159:0] shifted = {128'd0, j.codes[i] & width_mask(j.width)} << offset;
      beats[beat] = beats[beat] | shifted[127:0];
      if (offset + j.width > BEAT_BITS)
        beats[beat + 1] = beats[beat + 1] | {96'd0, shifted[159:128]};
    end
  endfunction

  function automatic void result_words(cse_job j, ref logic [127:0] words[$]);
    int unsigned total = word_count(j);
    words.delete();
    for (int unsigned k = 0; k < total; k++)
      words.push_back('0);
    for (int unsigned i = 0; i < j.count; i++)
      words[i / WORD_BITS][i % WORD_BITS] = predicate(j, j.codes[i]);
  endfunction

  // Deterministic generator, so a seed gives the same job in every simulator
  function automatic int unsigned next_random(ref int unsigned state);
    if (state == 0)
      state = 32'h6D2B_79F5;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic void random_codes(cse_job j, int unsigned seed);
    int unsigned state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    j.codes.delete();
    for (int unsigned i = 0; i < j.count; i++)
      j.codes.push_back(next_random(state) & width_mask(j.width));
    if (j.kind == KIND_INLIST)
      for (int n = 0; n < INLIST_BITS / 32; n++)
        j.inlist[32 * n +: 32] = next_random(state);
  endfunction

  // Codes drawn mostly from the range bounds and their neighbours
  function automatic void random_edge_codes(cse_job j, int unsigned seed);
    int unsigned state = seed * 32'h85EB_CA6B + 32'hC2B2_AE35;
    bit [31:0] mask = width_mask(j.width);
    bit [31:0] choices[10];
    choices[0] = j.lo_a;
    choices[1] = j.hi_a;
    choices[2] = j.lo_b;
    choices[3] = j.hi_b;
    choices[4] = j.lo_a - 32'd1;
    choices[5] = j.hi_a + 32'd1;
    choices[6] = j.lo_b - 32'd1;
    choices[7] = j.hi_b + 32'd1;
    choices[8] = 32'd0;
    choices[9] = mask;
    j.codes.delete();
    for (int unsigned i = 0; i < j.count; i++) begin
      int unsigned pick = next_random(state) % 12;
      int unsigned value = pick < 10 ? choices[pick] : next_random(state);
      j.codes.push_back(value & mask);
    end
  endfunction

  function automatic void descriptor_words(cse_job j, ref logic [31:0] words[8]);
    words[0] = {18'd0, j.dest, 3'd0, bit'(j.kind), 2'd0, j.width[5:0]};
    words[1] = {8'd0, j.count[23:0]};
    words[2] = j.lo_a;
    words[3] = j.hi_a;
    words[4] = j.lo_b;
    words[5] = j.hi_b;
    words[6] = '0;
    words[7] = '0;
  endfunction

  // Slice command words
  function automatic bit [63:0] range_command(bit [31:0] low, bit [31:0] high);
    return {high, low};
  endfunction

  function automatic bit [63:0] start_command(cse_job j);
    bit [4:0] width_less_one = 5'(j.width - 1);
    return {8'd0, j.count[23:0], 18'd0, bit'(j.kind), width_less_one, j.dest, j.tag};
  endfunction

  function automatic bit [63:0] inlist_command(cse_job j, int unsigned n);
    return j.inlist[64 * n +: 64];
  endfunction

  // Commands that load and start job j: bounds, in-list words, start
  function automatic void job_commands(cse_job j, ref cse_command_t commands[$]);
    commands.delete();
    commands.push_back('{CMD_RANGE_A, range_command(j.lo_a, j.hi_a)});
    commands.push_back('{CMD_RANGE_B, range_command(j.lo_b, j.hi_b)});
    if (j.kind == KIND_INLIST)
      for (int unsigned n = 0; n < INLIST_BITS / 64; n++)
        if (j.inlist[64 * n +: 64] != '0)
          commands.push_back('{6'(CMD_INLIST + n), inlist_command(j, n)});
    commands.push_back('{CMD_START, start_command(j)});
  endfunction

  // Next job context of a slice as its command port fills it. The in-list
  // vector clears at every start, at a discard and at a restart that meets a
  // held overflow; the range bounds carry over.
  class cse_slice_context;
    bit [31:0]   lo_a, hi_a, lo_b, hi_b;
    bit [1023:0] inlist;

    function new();
      reset();
    endfunction

    // Reset leaves both ranges empty and the vector clear
    function void reset();
      lo_a = 32'hFFFF_FFFF;
      hi_a = 32'd0;
      lo_b = 32'hFFFF_FFFF;
      hi_b = 32'd0;
      inlist = '0;
    endfunction

    // Applies one command; returns the started job for a start, else null
    function cse_job command(bit [5:0] addr, bit [63:0] data, bit overflow_held = 1'b0);
      cse_job j;
      if (addr == CMD_DISCARD || (addr == CMD_RESTART && overflow_held)) begin
        inlist = '0;
      end else if (addr <= 6'h0F) begin
        inlist[64 * addr[3:0] +: 64] = data;
      end else if (addr == CMD_RANGE_A) begin
        lo_a = data[31:0];
        hi_a = data[63:32];
      end else if (addr == CMD_RANGE_B) begin
        lo_b = data[31:0];
        hi_b = data[63:32];
      end else if (addr == CMD_START) begin
        j = new();
        j.tag = data[5:0];
        j.dest = data[7:6];
        j.width = int'(data[12:8]) + 1;
        j.kind = kind_e'(data[13]);
        j.count = {8'd0, data[55:32]};
        j.lo_a = lo_a;
        j.hi_a = hi_a;
        j.lo_b = lo_b;
        j.hi_b = hi_b;
        j.inlist = inlist;
        inlist = '0;
      end
      return j;
    endfunction
  endclass

endpackage
