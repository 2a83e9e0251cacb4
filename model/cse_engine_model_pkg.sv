// Register-level model of the engine for the top-level testbench
package cse_engine_model_pkg;
  import cse_model_pkg::*;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_RANK_ENABLE = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_OVERFLOW = 16'h0010;
  localparam logic [15:0] ADDR_ERROR = 16'h0014;
  localparam logic [15:0] ADDR_BIST = 16'h0018;
  localparam logic [15:0] ADDR_STAGE_FREE = 16'h0020;
  localparam logic [15:0] ADDR_DONE_LO = 16'h0030;
  localparam logic [15:0] ADDR_DONE_HI = 16'h0034;
  localparam logic [15:0] ADDR_QUEUE = 16'h0040;
  localparam logic [15:0] ADDR_INLIST = 16'h0100;
  localparam logic [15:0] ADDR_DESC = 16'h1000;

  // fixed values
  localparam logic [31:0] ID_VALUE = 32'h1CE5_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h10CE_5001;
  localparam int STAGE_BEATS = 1024;
  localparam int QUEUE_DEPTH = 4;
  localparam int DESCRIPTORS = 64;

  // error codes
  localparam int ERROR_NONE = 0;
  localparam int ERROR_WIDTH = 1;
  localparam int ERROR_INLIST_WIDTH = 2;
  localparam int ERROR_COUNT = 3;
  localparam int ERROR_QUEUE_FULL = 4;
  localparam int ERROR_IN_FLIGHT = 5;
  localparam int ERROR_OVERFLOW = 6;
  localparam int ERROR_DISABLED = 7;

  // STATUS fields
  localparam int STATUS_IDLE_WRITE_PATH = 12;
  localparam int STATUS_CORE_IDLE = 13;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int MBIST_STATUS_BITS = 24;
  localparam int BIST_MACROS = 21;

  function automatic logic [15:0] stage_free_address(int rank);
    return ADDR_STAGE_FREE + 16'(4 * rank);
  endfunction

  function automatic logic [15:0] queue_address(int rank);
    return ADDR_QUEUE + 16'(4 * rank);
  endfunction

  // A rank's window holds 32 words, so the windows lie 0x80 apart.
  function automatic logic [15:0] inlist_address(int rank, int word);
    return ADDR_INLIST + 16'(128 * rank + 4 * word);
  endfunction

  function automatic logic [15:0] desc_address(int index, int word);
    return ADDR_DESC + 16'(32 * index + 4 * word);
  endfunction

  // Descriptor words for fields that a legal job cannot hold (w of 0 or
  // above 32, count 0), for the illegal-descriptor cases.
  function automatic void raw_descriptor_words(int width, bit inlist, int dest, int count,
                                               ref logic [31:0] words[8]);
    words[0] = '0;
    words[0][5:0] = 6'(width);
    words[0][8] = inlist;
    words[0][13:12] = 2'(dest);
    words[1] = '0;
    words[1][23:0] = 24'(count);
    for (int n = 2; n < 8; n++)
      words[n] = '0;
  endfunction

  class cse_engine_model;
    logic [31:0] table_words [DESCRIPTORS][8];
    bit [DESCRIPTORS-1:0] in_flight;
    bit [DESCRIPTORS-1:0] done;
    bit [3:0] enable;
    bit [3:0] overflow;
    bit error_valid;
    int error_code;
    int error_rank;
    int error_index;
    bit error_lost;
    bit [1023:0] next_inlist [4];
    logic [31:0] held_low [4];

    function new();
      for (int d = 0; d < DESCRIPTORS; d++)
        for (int n = 0; n < 8; n++)
          table_words[d][n] = '0;
      core_reset();
    endfunction

    // core reset keeps the descriptor table
    function void core_reset();
      in_flight = '0;
      done = '0;
      enable = '0;
      overflow = '0;
      error_valid = 1'b0;
      error_code = 0;
      error_rank = 0;
      error_index = 0;
      error_lost = 1'b0;
      for (int k = 0; k < 4; k++) begin
        next_inlist[k] = '0;
        held_low[k] = '0;
      end
    endfunction

    // descriptor table
    function void write_desc(int index, int word, logic [31:0] value);
      table_words[index][word] = value;
    endfunction

    function int check_descriptor(int index);
      int width;
      width = int'(table_words[index][0][5:0]);
      if (width == 0 || width > 32)
        return ERROR_WIDTH;
      if (table_words[index][0][8] && width > 10)
        return ERROR_INLIST_WIDTH;
      if (table_words[index][1][23:0] == 0)
        return ERROR_COUNT;
      return ERROR_NONE;
    endfunction

    // the job that a legal descriptor gives on a rank
    function cse_job descriptor_job(int index, int rank);
      cse_job job;
      job = new();
      job.tag = 6'(index);
      job.width = int'(table_words[index][0][5:0]);
      job.kind = table_words[index][0][8] ? KIND_INLIST : KIND_RANGE;
      job.dest = table_words[index][0][13:12];
      job.count = int'(table_words[index][1][23:0]);
      job.lo_a = table_words[index][2];
      job.hi_a = table_words[index][3];
      job.lo_b = table_words[index][4];
      job.hi_b = table_words[index][5];
      job.inlist = next_inlist[rank];
      return job;
    endfunction

    // errors
    function void record_error(int code, int rank, int index);
      if (error_valid) begin
        error_lost = 1'b1;
        return;
      end
      error_valid = 1'b1;
      error_code = code;
      error_rank = rank;
      error_index = index;
    endfunction

    // An in-list write has no descriptor, so its index field is not compared.
    function logic [31:0] error_word();
      logic [31:0] value;
      value = '0;
      value[0] = error_valid;
      value[3:1] = 3'(error_code);
      value[5:4] = 2'(error_rank);
      value[11:6] = error_index < 0 ? 6'd0 : 6'(error_index);
      value[31] = error_lost;
      return value;
    endfunction

    function logic [31:0] error_compare_mask();
      logic [31:0] mask;
      mask = '1;
      if (error_valid && error_index < 0)
        mask[11:6] = '0;
      return mask;
    endfunction

    function void error_clear(logic [31:0] value);
      if (!value[0])
        return;
      error_valid = 1'b0;
      error_code = 0;
      error_rank = 0;
      error_index = 0;
      error_lost = 1'b0;
    endfunction

    // A QUEUE_K write: the error code that drops it, or 0 when the job is
    // taken. The caller knows whether the queue is full.
    function int queue_job(int rank, int index, bit queue_full);
      int code;
      code = ERROR_NONE;
      if (queue_full)
        code = ERROR_QUEUE_FULL;
      else if (in_flight[index])
        code = ERROR_IN_FLIGHT;
      else if (overflow[rank])
        code = ERROR_OVERFLOW;
      else if (!enable[rank])
        code = ERROR_DISABLED;
      if (code != ERROR_NONE) begin
        record_error(code, rank, index);
        return code;
      end
      in_flight[index] = 1'b1;
      return ERROR_NONE;
    endfunction

    // The dispatch of a taken job: an illegal descriptor ends the job at
    // once and drops the rank's vector with it, a legal one is sent with the
    // rank's vector. Either way the vector starts anew.
    function int dispatch_job(int rank, int index, output cse_job job);
      int code;
      code = check_descriptor(index);
      job = null;
      if (code != ERROR_NONE) begin
        job_ended(index, rank, code);
        next_inlist[rank] = '0;
        return code;
      end
      job = descriptor_job(index, rank);
      next_inlist[rank] = '0;
      return ERROR_NONE;
    endfunction

    // An INLIST_K write: the error code that drops it, or 0.
    function int inlist_write(int rank, int word, logic [31:0] value, bit queue_full);
      if (!enable[rank]) begin
        record_error(ERROR_DISABLED, rank, -1);
        return ERROR_DISABLED;
      end
      if (word % 2 == 0) begin
        held_low[rank] = value;
        return ERROR_NONE;
      end
      if (queue_full) begin
        record_error(ERROR_QUEUE_FULL, rank, -1);
        return ERROR_QUEUE_FULL;
      end
      next_inlist[rank][64 * (word / 2) +: 64] = {value, held_low[rank]};
      return ERROR_NONE;
    endfunction

    function void job_ended(int index, int rank, int code);
      done[index] = 1'b1;
      in_flight[index] = 1'b0;
      if (code != ERROR_NONE)
        record_error(code, rank, index);
    endfunction

    // An overflow drops the in-list words that no started job has taken,
    // in the rank's queue or already at its slice
    function void rank_overflow(int rank);
      overflow[rank] = 1'b1;
      next_inlist[rank] = '0;
    endfunction

    function void restart(logic [3:0] ranks);
      overflow &= ~ranks;
    endfunction

    // register writes with no context
    function void write_register(logic [15:0] address, logic [31:0] value);
      logic [15:0] word_address;
      word_address = {address[15:2], 2'b00};
      if (word_address == ADDR_RANK_ENABLE)
        enable = value[3:0];
      else if (word_address == ADDR_CTRL)
        restart(value[3:0]);
      else if (word_address == ADDR_ERROR)
        error_clear(value);
      else if (word_address == ADDR_DONE_LO)
        done[31:0] &= ~value;
      else if (word_address == ADDR_DONE_HI)
        done[63:32] &= ~value;
      else if (word_address >= ADDR_DESC && word_address < ADDR_DESC + 16'(32 * DESCRIPTORS))
        write_desc(int'(word_address - ADDR_DESC) / 32, int'(word_address - ADDR_DESC) % 32 / 4, value);
    endfunction

    // The value a read must give, where the model alone decides it.
    function bit expected_read(logic [15:0] address, output logic [31:0] value);
      logic [15:0] word_address;
      word_address = {address[15:2], 2'b00};
      value = '0;
      if (word_address == ADDR_ID)
        value = ID_VALUE;
      else if (word_address == ADDR_RANK_ENABLE)
        value = {28'd0, enable};
      else if (word_address == ADDR_OVERFLOW)
        value = {28'd0, overflow};
      else if (word_address == ADDR_ERROR)
        value = error_word();
      else if (word_address == ADDR_DONE_LO)
        value = done[31:0];
      else if (word_address == ADDR_DONE_HI)
        value = done[63:32];
      else if (word_address >= ADDR_DESC && word_address < ADDR_DESC + 16'(32 * DESCRIPTORS))
        value = table_words[int'(word_address - ADDR_DESC) / 32][int'(word_address - ADDR_DESC) % 32 / 4];
      else if (word_address == ADDR_STATUS || word_address == ADDR_BIST)
        return 1'b0;
      else if (word_address >= ADDR_STAGE_FREE && word_address < ADDR_STAGE_FREE + 16)
        return 1'b0;
      else if (word_address >= ADDR_QUEUE && word_address < ADDR_QUEUE + 16)
        return 1'b0;
      return 1'b1;
    endfunction
  endclass
endpackage
