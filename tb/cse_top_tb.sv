// Self-checking testbench of cse_top, one test per run (+test=NAME, +seed=N)

// failures, counted in one place
class cse_bench_log;
  static int errors = 0;
  static int limit = 20;

  static function void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= limit) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction
endclass

module cse_top_tb;
  import cse_model_pkg::*;
  import cse_engine_model_pkg::*;

  localparam real REG_CLK_PERIOD_NS = 4.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int TAP_RESET_CYCLES = 2;
  localparam int REG_TIMEOUT_CYCLES = 3000;

  // ports
  logic         clk;
  logic         rst_n;
  logic         rank_valid [4];
  logic [127:0] rank_data [4];
  logic         result_valid;
  logic         result_ready;
  logic [127:0] result_data;
  logic [1:0]   result_rank;
  logic [5:0]   result_tag;
  logic         result_last;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;
  logic         test_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  cse_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rank0_valid  (rank_valid[0]),
    .rank0_data   (rank_data[0]),
    .rank1_valid  (rank_valid[1]),
    .rank1_data   (rank_data[1]),
    .rank2_valid  (rank_valid[2]),
    .rank2_data   (rank_data[2]),
    .rank3_valid  (rank_valid[3]),
    .rank3_data   (rank_data[3]),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_rank  (result_rank),
    .result_tag   (result_tag),
    .result_last  (result_last),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  cse_engine_model model;
  string test_name;

  // loop bounds kept in variables, so the simulator keeps these loops rolled
  int tag_count;
  int vector_words;
  int word_bits;
  real clk_period_ns;
  int unsigned cycle;
  logic [31:0] expected_fail;

  function automatic void fail(string message);
    cse_bench_log::fail(message);
  endfunction

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.714;
    #(($urandom_range(0, 999) / 1000.0) * clk_period_ns * 1ns);
    forever #(clk_period_ns / 2.0 * 1ns) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(($urandom_range(0, 999) / 1000.0) * REG_CLK_PERIOD_NS * 1ns);
    forever #(REG_CLK_PERIOD_NS / 2.0 * 1ns) reg_clk = ~reg_clk;
  end

  // tck stays at 0 from its next falling edge while tck_stopped is set
  bit tck_stopped;

  initial begin
    tck = 1'b0;
    #(($urandom_range(0, 999) / 1000.0) * TCK_PERIOD_NS * 1ns);
    forever begin
      #(TCK_PERIOD_NS / 2.0 * 1ns);
      if (tck || !tck_stopped)
        tck = ~tck;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------
  // Result stream scoreboard. Words are kept per tag, since the tag is the
  // descriptor index and one descriptor is never in flight twice.

  logic [127:0] expect_words [64][$];
  logic [127:0] expect_alt_words [64][$];
  bit           expect_has_alt [64];
  bit [1:0]     expect_dest [64];
  bit           expect_active [64];
  bit           expect_abort [64];
  int           expect_rank [64];
  cse_job       expect_job [64];
  int           words_seen [64];
  bit           job_truncated [64];
  real          first_word_ns [64];
  real          last_word_ns [64];
  int           jobs_open;
  int unsigned  words_total;
  int unsigned  stall_cycles;
  int unsigned  tag_switches [4];
  int           previous_tag [4];
  bit           judge_core;
  bit           core_quiet;
  int           ready_percent;
  int           ready_period;
  int           ready_high_cycles;
  int           ready_low_cycles;
  int unsigned  ready_cycles;
  int unsigned  last_take_cycle;
  int unsigned  last_word_cycle [64];
  int unsigned  first_word_order [64];
  int unsigned  last_word_order [64];

  // a job whose words may set even bits only, or -1
  localparam logic [127:0] EVEN_BITS = {32{4'h5}};
  int           even_tag = -1;

  // rank job lists in queue order, for queue room
  int rank_job_tags [4][$];
  int rank_job_entries [4][$];
  bit rank_job_legal [4][$];

  // beats
  logic [127:0] beat_queue [4][$];
  int           beat_percent [4];
  bit           beat_junk [4];
  int unsigned  beats_sent [4];
  real          last_beat_ns [4];

  logic         held_valid;
  logic [127:0] held_data;
  logic [1:0]   held_rank;
  logic [5:0]   held_tag;
  logic         held_last;

  // the codes already evaluated are a prefix of the word, zero past them
  function automatic bit zero_filled_prefix(logic [127:0] seen, logic [127:0] full);
    bit filling;
    filling = 1'b0;
    for (int i = 0; i < word_bits; i++) begin
      if (filling && seen[i])
        return 1'b0;
      if (!filling && seen[i] != full[i]) begin
        if (seen[i])
          return 1'b0;
        filling = 1'b1;
      end
    end
    return 1'b1;
  endfunction

  // an illegal entry with no legal job ahead of it has left the queue
  function automatic void trim_rank(int rank);
    while (rank_job_tags[rank].size() > 0 && !rank_job_legal[rank][0]) begin
      void'(rank_job_tags[rank].pop_front());
      void'(rank_job_entries[rank].pop_front());
      void'(rank_job_legal[rank].pop_front());
    end
  endfunction

  function automatic void drop_rank_job(int rank, int tag);
    for (int i = 0; i < rank_job_tags[rank].size(); i++)
      if (rank_job_tags[rank][i] == tag) begin
        rank_job_tags[rank].delete(i);
        rank_job_entries[rank].delete(i);
        rank_job_legal[rank].delete(i);
        break;
      end
    trim_rank(rank);
  endfunction

  function automatic void finish_job(int tag, int code);
    expect_active[tag] = 1'b0;
    jobs_open--;
    model.job_ended(tag, expect_rank[tag], code);
    drop_rank_job(expect_rank[tag], tag);
  endfunction

  // The drain serves its queues in turn. While no word arrives, a queue
  // that still holds a word is served between any two words of another
  // queue. The first words of a phase may have left before every queue
  // was filled, so pairs starting among them are not judged.
  localparam int TURN_SKIP = 8;
  bit turn_check;
  int turn_index;
  int turn_stamp [16];
  int queue_count;

  function automatic void start_turns();
    turn_check = 1'b1;
    turn_index = 0;
    for (int q = 0; q < queue_count; q++)
      turn_stamp[q] = -1;
  endfunction

  function automatic void check_turn(int queue);
    int left [16];
    for (int q = 0; q < queue_count; q++)
      left[q] = 0;
    for (int t = 0; t < tag_count; t++)
      if (expect_active[t])
        left[4 * int'(expect_dest[t]) + expect_rank[t]] += expect_words[t].size();
    if (turn_stamp[queue] >= TURN_SKIP)
      for (int q = 0; q < queue_count; q++)
        if (q != queue && left[q] > 0 && turn_stamp[q] < turn_stamp[queue])
          fail($sformatf("queue %0d (rank %0d, slice %0d) served twice while queue %0d waited with %0d words",
                         queue, queue / 4, queue % 4, q, left[q]));
    turn_stamp[queue] = turn_index;
    turn_index++;
  endfunction

  function automatic void take_word();
    int tag;
    logic [127:0] expected;
    int remaining;
    tag = int'(result_tag);
    words_total++;
    if (previous_tag[result_rank] >= 0 && previous_tag[result_rank] != tag)
      tag_switches[result_rank]++;
    previous_tag[result_rank] = tag;
    if (!expect_active[tag]) begin
      fail($sformatf("word for tag %0d on rank %0d with no job of that tag open", tag, result_rank));
      return;
    end
    if (result_rank != expect_dest[tag])
      fail($sformatf("tag %0d word %0d on rank %0d, expected rank %0d", tag, words_seen[tag], result_rank,
                     expect_dest[tag]));
    if (words_seen[tag] == 0 && expect_has_alt[tag] && result_data != expect_words[tag][0] &&
        result_data == expect_alt_words[tag][0])
      expect_words[tag] = expect_alt_words[tag];
    expected = expect_words[tag].pop_front();
    remaining = expect_words[tag].size();
    if (tag == even_tag && (result_data & ~EVEN_BITS) != '0)
      fail($sformatf("tag %0d word %0d of the aborted job carries codes of the next segment: %h", tag,
                     words_seen[tag], result_data));
    if (turn_check)
      check_turn(4 * int'(result_rank) + expect_rank[tag]);
    if (words_seen[tag] == 0) begin
      first_word_ns[tag] = $realtime;
      first_word_order[tag] = words_total;
    end
    words_seen[tag]++;
    last_word_ns[tag] = $realtime;
    last_word_cycle[tag] = cycle;
    last_word_order[tag] = words_total;
    if (expect_abort[tag] && result_last && (remaining > 0 || result_data != expected)) begin
      if (!zero_filled_prefix(result_data, expected))
        fail($sformatf("tag %0d aborted last word %0d: %h is not a zero-filled prefix of %h", tag,
                       words_seen[tag] - 1, result_data, expected));
      job_truncated[tag] = 1'b1;
      finish_job(tag, ERROR_OVERFLOW);
      return;
    end
    if (result_data != expected)
      fail($sformatf("tag %0d word %0d: data %h, expected %h", tag, words_seen[tag] - 1, result_data, expected));
    if (result_last != (remaining == 0))
      fail($sformatf("tag %0d word %0d: last %0d, expected %0d", tag, words_seen[tag] - 1, result_last,
                     remaining == 0));
    if (remaining == 0)
      finish_job(tag, ERROR_NONE);
  endfunction

  // result stream monitor
  always @(posedge clk) begin
    if (judge_core && rst_n) begin
      if (core_quiet && result_valid)
        fail("result_valid while the core holds no job after a reset");
      if (held_valid) begin
        if (!result_valid)
          fail("result_valid fell before the word transferred");
        else if (result_data != held_data || result_rank != held_rank || result_tag != held_tag ||
                 result_last != held_last)
          fail("result word changed before it transferred");
      end
      if (result_valid && result_ready) begin
        last_take_cycle = cycle;
        take_word();
      end
      if (result_valid && !result_ready)
        stall_cycles++;
    end
    held_valid = judge_core && rst_n && result_valid && !result_ready;
    held_data = result_data;
    held_rank = result_rank;
    held_tag = result_tag;
    held_last = result_last;
  end

  // The core reset is asserted at the pin, so result_valid is 0 from the
  // first clock edge after rst_n falls.
  real reset_fall_ns;
  int  reset_edges;

  always @(posedge clk) begin
    if (rst_n)
      reset_edges = 0;
    else if ($realtime > reset_fall_ns) begin
      if (judge_core && reset_edges > 0 && result_valid)
        fail($sformatf("result_valid high %0d clock edges into a core reset", reset_edges));
      reset_edges++;
    end
  end

  // receiver: high then low in a fixed pattern, one cycle in every
  // ready_period, or at random
  always @(posedge clk) begin
    if (ready_low_cycles > 0)
      result_ready <= cycle % (ready_high_cycles + ready_low_cycles) < ready_high_cycles;
    else if (ready_period > 0)
      result_ready <= cycle % ready_period == 0;
    else
      result_ready <= $urandom_range(0, 99) < ready_percent;
    if (result_ready)
      ready_cycles++;
  end

  // rank beat drivers
  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (beat_junk[k]) begin
        rank_valid[k] <= 1'b1;
        rank_data[k] <= random_beat();
      end else if (beat_queue[k].size() > 0 && $urandom_range(0, 99) < beat_percent[k]) begin
        rank_valid[k] <= 1'b1;
        rank_data[k] <= beat_queue[k].pop_front();
        beats_sent[k]++;
        last_beat_ns[k] = $realtime;
      end else begin
        rank_valid[k] <= 1'b0;
        rank_data[k] <= random_beat();
      end
    end
  end

  // ---------------------------------------------------------------------
  // Register port

  bit judge_reg;
  bit reg_quiet;
  logic reg_ack_before;
  logic reg_req_before;

  always @(posedge reg_clk) begin
    if (judge_reg && reg_rst_n) begin
      if (reg_quiet && reg_ack)
        fail("reg_ack during the register-port reset");
      if (reg_ack && !reg_ack_before && !reg_req_before)
        fail("reg_ack rose with no request");
    end
    reg_ack_before = reg_rst_n ? reg_ack : 1'b0;
    reg_req_before = reg_req;
  end

  // The register host. One process drives every access, so the bench's
  // calls stay small. An access is driven and sampled on the falling edge,
  // away from the port's own edge; a register-port reset ends it without
  // an answer.
  bit          host_write;
  logic [15:0] host_address;
  logic [31:0] host_data;
  logic [31:0] host_read_data;
  bit          host_completed;
  int          host_asked;
  int          host_served;
  int          host_linger;

  initial begin
    int waited;
    host_asked = 0;
    host_served = 0;
    host_linger = 0;
    forever begin
      wait (host_asked != host_served);
      host_completed = 1'b0;
      host_read_data = '0;
      while (!reg_rst_n || reg_ack === 1'b1)
        @(negedge reg_clk);
      reg_req = 1'b1;
      reg_write = host_write;
      reg_addr = host_address;
      reg_wdata = host_data;
      waited = 0;
      forever begin
        @(negedge reg_clk);
        if (!reg_rst_n)
          break;
        if (reg_ack) begin
          host_completed = 1'b1;
          host_read_data = reg_rdata;
          for (int i = 0; i < host_linger && reg_rst_n; i++) begin
            @(negedge reg_clk);
            if (reg_rst_n && !reg_ack)
              fail($sformatf("reg_ack fell while reg_req was held, address %h", host_address));
          end
          break;
        end
        waited++;
        if (waited > REG_TIMEOUT_CYCLES) begin
          fail($sformatf("no reg_ack for address %h", host_address));
          break;
        end
      end
      reg_req = 1'b0;
      reg_write = 1'b0;
      reg_addr = 16'($urandom);
      reg_wdata = $urandom;
      if (host_completed) begin
        waited = 0;
        do begin
          @(negedge reg_clk);
          waited++;
        end while (reg_ack && reg_rst_n && waited < REG_TIMEOUT_CYCLES);
        if (waited >= REG_TIMEOUT_CYCLES)
          fail($sformatf("reg_ack stayed high after the access to %h", host_address));
      end
      host_served++;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    host_write = write;
    host_address = address;
    host_data = data;
    host_asked++;
    wait (host_served == host_asked);
    read_data = host_read_data;
    completed = host_completed;
  endtask

  task automatic reg_write_raw(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    reg_access(1'b1, address, data, ignored, completed);
    if (!completed)
      fail($sformatf("write to %h not completed", address));
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    reg_write_raw(address, data);
    model.write_register(address, data);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, '0, data, completed);
    if (!completed)
      fail($sformatf("read of %h not completed", address));
  endtask

  // a read compared with the model, or with a given value under a mask
  task automatic check_read(input logic [15:0] address);
    logic [31:0] value;
    logic [31:0] expected;
    reg_read_word(address, value);
    if (!model.expected_read(address, expected))
      fail($sformatf("bench error: no model value for %h", address));
    else if (address == ADDR_ERROR) begin
      if ((value & model.error_compare_mask()) != (expected & model.error_compare_mask()))
        fail($sformatf("ERROR reads %h, expected %h", value, expected));
    end else if (value != expected)
      fail($sformatf("read of %h gives %h, expected %h", address, value, expected));
  endtask

  task automatic check_read_value(input logic [15:0] address, input logic [31:0] expected,
                                  input logic [31:0] mask);
    logic [31:0] value;
    reg_read_word(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("read of %h gives %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  task automatic check_done_and_error();
    check_read(ADDR_DONE_LO);
    check_read(ADDR_DONE_HI);
    check_read(ADDR_ERROR);
  endtask

  task automatic clear_done_and_error();
    reg_write_word(ADDR_DONE_LO, '1);
    reg_write_word(ADDR_DONE_HI, '1);
    reg_write_word(ADDR_ERROR, 32'h1);
  endtask

  // every beat sent has been taken by a job, so every ring is empty
  task automatic check_rings_empty();
    for (int k = 0; k < 4; k++)
      check_read_value(stage_free_address(k), STAGE_BEATS, 32'hFFFF_FFFF);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read_word(ADDR_STATUS, status);
  endtask

  // ---------------------------------------------------------------------
  // TAP, IEEE 1149.1: inputs change on the falling edge, and tdo is read a
  // quarter period later, before the rising edge that shifts

  bit tap_checks_enable;
  bit tap_interrupted;

  // One process drives the TAP cycle by cycle. A TAP reset ends the scan
  // in progress: its remaining cycles are skipped.
  bit tap_tms;
  bit tap_tdi;
  int tap_enable_expected;
  bit tap_tdo;
  int tap_asked;
  int tap_served;

  initial begin
    tap_asked = 0;
    tap_served = 0;
    forever begin
      wait (tap_asked != tap_served);
      tap_tdo = 1'b0;
      if (!tap_interrupted)
        @(negedge tck);
      if (!tap_interrupted) begin
        tms = tap_tms;
        tdi = tap_tdi;
        #(TCK_PERIOD_NS / 4.0 * 1ns);
      end
      if (!tap_interrupted) begin
        tap_tdo = tdo;
        if (tap_enable_expected >= 0 && tdo_en !== tap_enable_expected[0])
          fail($sformatf("tdo_en %b, expected %0d", tdo_en, tap_enable_expected));
        @(posedge tck);
      end
      tap_served++;
    end
  end

  task automatic tap_cycle(input bit tms_value, input bit tdi_value, input int enable_expected,
                           output bit tdo_value);
    tap_tms = tms_value;
    tap_tdi = tdi_value;
    tap_enable_expected = enable_expected;
    tap_asked++;
    wait (tap_served == tap_asked);
    tdo_value = tap_tdo;
  endtask

  task automatic tap_idle(input int cycles);
    bit ignored;
    repeat (cycles)
      tap_cycle(1'b0, 1'b0, 0, ignored);
  endtask

  task automatic tap_logic_reset();
    bit ignored;
    repeat (5)
      tap_cycle(1'b1, 1'b0, -1, ignored);
    tap_cycle(1'b0, 1'b0, 0, ignored);
  endtask

  // From Run-Test/Idle through a shift state and back. After bit pause_at
  // the scan goes through Exit1, two cycles of Pause and Exit2, and back to
  // Shift or, after the last bit, on to Update.
  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out, input int pause_at = -1);
    bit bit_out;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, 0, bit_out);
    if (instruction)
      tap_cycle(1'b1, 1'b0, 0, bit_out);
    tap_cycle(1'b0, 1'b0, 0, bit_out);
    tap_cycle(1'b0, 1'b0, 0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1 || i == pause_at, data_in[i], 1, bit_out);
      data_out[i] = bit_out;
      if (i == pause_at) begin
        tap_cycle(1'b0, 1'b0, 0, bit_out);
        tap_cycle(1'b0, 1'b0, 0, bit_out);
        tap_cycle(1'b1, 1'b0, 0, bit_out);
        if (i < length - 1)
          tap_cycle(1'b0, 1'b0, 0, bit_out);
      end
    end
    tap_cycle(1'b1, 1'b0, 0, bit_out);
    tap_cycle(1'b0, 1'b0, 0, bit_out);
  endtask

  // Capture and straight on to Exit1 and Update, with no shift
  task automatic tap_capture_only(input bit instruction);
    bit ignored;
    tap_cycle(1'b1, 1'b0, 0, ignored);
    if (instruction)
      tap_cycle(1'b1, 1'b0, 0, ignored);
    tap_cycle(1'b0, 1'b0, 0, ignored);
    tap_cycle(1'b1, 1'b0, 0, ignored);
    tap_cycle(1'b1, 1'b0, 0, ignored);
    tap_cycle(1'b0, 1'b0, 0, ignored);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1'b1, 4, {28'd0, code}, captured);
    if (!tap_interrupted && captured[1:0] != 2'b01)
      fail($sformatf("Capture-IR gave %b, expected the low bits 01", captured[3:0]));
  endtask

  task automatic tap_read_idcode();
    logic [31:0] value;
    tap_shift(1'b0, 32, $urandom, value);
    if (value != IDCODE_VALUE)
      fail($sformatf("IDCODE %h, expected %h", value, IDCODE_VALUE));
  endtask

  task automatic tap_check_bypass();
    logic [31:0] pattern;
    logic [31:0] value;
    pattern = $urandom;
    tap_shift(1'b0, 12, pattern, value);
    if (value[11:0] != {pattern[10:0], 1'b0})
      fail($sformatf("bypass shifted %h out for %h in", value[11:0], pattern[11:0]));
  endtask

  task automatic tap_bist_status(output logic [23:0] status);
    logic [31:0] value;
    tap_instruction(IR_MBIST_STATUS);
    tap_shift(1'b0, MBIST_STATUS_BITS, '0, value);
    status = value[23:0];
  endtask

  task automatic tap_bist_request();
    logic [31:0] value;
    tap_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 32'h1, value);
  endtask

  // A stop waits for the falling edge. A TAP cycle that was waiting for the
  // rising edge ends once tck runs again.
  task automatic tck_stop();
    tck_stopped = 1'b1;
    wait (!tck);
  endtask

  task automatic tck_run();
    tck_stopped = 1'b0;
    wait (tap_served == tap_asked);
  endtask

  // TAP output is off in Test-Logic-Reset
  always @(posedge tck)
    if (tap_checks_enable && !trst_n && tdo_en !== 1'b0)
      fail("tdo_en high during the TAP reset");

  // ---------------------------------------------------------------------
  // Resets

  function automatic void forget_core_state();
    for (int t = 0; t < tag_count; t++) begin
      expect_active[t] = 1'b0;
      expect_words[t].delete();
      expect_alt_words[t].delete();
      expect_has_alt[t] = 1'b0;
      expect_abort[t] = 1'b0;
    end
    jobs_open = 0;
    for (int k = 0; k < 4; k++) begin
      beat_queue[k].delete();
      staged_beats[k].delete();
      rank_job_tags[k].delete();
      rank_job_entries[k].delete();
      rank_job_legal[k].delete();
      previous_tag[k] = -1;
    end
    model.core_reset();
  endfunction

  // Junk beats run through the reset and stop one cycle before its end, so
  // any beat taken by a reset slice would show in the next job's words. The
  // ranks in junk_after go on past the end, for the test to stop.
  task automatic core_reset_pulse(input real length_ns, input logic [3:0] junk_after = 4'h0);
    forget_core_state();
    reset_fall_ns = $realtime;
    rst_n = 1'b0;
    for (int k = 0; k < 4; k++)
      beat_junk[k] = 1'b1;
    fork
      begin
        repeat (2)
          @(posedge clk);
        core_quiet = 1'b1;
      end
    join_none
    #((length_ns - clk_period_ns) * 1ns);
    for (int k = 0; k < 4; k++)
      beat_junk[k] = junk_after[k];
    #(clk_period_ns * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input real length_ns);
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (2)
          @(posedge reg_clk);
        reg_quiet = 1'b1;
      end
    join_none
    #(length_ns * 1ns);
    reg_quiet = 1'b0;
    reg_rst_n = 1'b1;
  endtask

  task automatic tap_reset_pulse(input real length_ns);
    trst_n = 1'b0;
    tap_interrupted = 1'b1;
    tms = 1'b1;
    #(length_ns * 1ns);
    trst_n = 1'b1;
  endtask

  // Power-up: all three resets together, then the ports are judged.
  task automatic start_up(input bit minimum_length);
    real core_ns;
    real reg_ns;
    real tap_ns;
    core_ns = (minimum_length ? CORE_RESET_CYCLES : 40) * clk_period_ns;
    reg_ns = (minimum_length ? REG_RESET_CYCLES : 12) * REG_CLK_PERIOD_NS;
    tap_ns = (minimum_length ? TAP_RESET_CYCLES : 3) * TCK_PERIOD_NS;
    fork
      core_reset_pulse(core_ns);
      reg_reset_pulse(reg_ns);
      tap_reset_pulse(tap_ns);
    join
    judge_core = 1'b1;
    judge_reg = 1'b1;
    tap_checks_enable = 1'b1;
    tap_interrupted = 1'b0;
    repeat (2)
      @(posedge tck);
    tap_idle(1);
  endtask

  // ---------------------------------------------------------------------
  // Jobs

  // A vector with members in a few 64-bit words, so a job loads in few writes.
  function automatic bit [1023:0] sparse_vector(int width);
    bit [1023:0] vector;
    int words;
    int chosen;
    vector = '0;
    words = width <= 6 ? 1 : (1 << (width - 6));
    for (int i = 0; i < (width <= 8 ? 1 : $urandom_range(1, 2)); i++) begin
      chosen = $urandom_range(0, words - 1);
      vector[64 * chosen +: 64] = {$urandom, $urandom};
    end
    if (width < 6)
      for (int c = 1 << width; c < 64; c++)
        vector[c] = 1'b0;
    return vector;
  endfunction

  function automatic void random_bounds(cse_job job);
    int unsigned mask;
    mask = width_mask(job.width);
    job.lo_a = $urandom & mask;
    job.hi_a = job.lo_a + ($urandom & (mask >> 1));
    job.lo_b = $urandom & mask;
    job.hi_b = job.lo_b + ($urandom & (mask >> 2));
    if ($urandom_range(0, 7) == 0)
      job.hi_b = job.lo_b - 1;
    if ($urandom_range(0, 7) == 0)
      job.hi_a = 32'hFFFF_FFFF;
  endfunction

  function automatic cse_job new_job(int tag, int dest, int width, kind_e kind, int count);
    cse_job job;
    job = new();
    job.tag = 6'(tag);
    job.dest = 2'(dest);
    job.width = width;
    job.kind = kind;
    job.count = count;
    random_bounds(job);
    job.inlist = '0;
    if (kind == KIND_INLIST)
      job.inlist = sparse_vector(width);
    return job;
  endfunction

  function automatic int vector_entries(bit [1023:0] vector);
    int entries;
    entries = 0;
    for (int n = 0; n < vector_words; n++)
      if (vector[64 * n +: 64] != 0)
        entries++;
    return entries;
  endfunction

  // queue entries beyond the active and pending jobs of a rank
  function automatic int queue_occupancy(int rank);
    int skipped;
    int total;
    skipped = 0;
    total = 0;
    for (int i = 0; i < rank_job_tags[rank].size(); i++) begin
      if (rank_job_legal[rank][i] && skipped < 2)
        skipped++;
      else
        total += rank_job_entries[rank][i];
    end
    return total;
  endfunction

  task automatic wait_queue_room(input int rank, input int entries);
    int waited;
    waited = 0;
    while (queue_occupancy(rank) + entries > QUEUE_DEPTH) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        fail($sformatf("rank %0d queue never drained", rank));
        return;
      end
    end
  endtask

  task automatic write_descriptor(input cse_job job);
    logic [31:0] words [8];
    descriptor_words(job, words);
    for (int n = 0; n < (job.kind == KIND_INLIST ? 2 : 6); n++)
      reg_write_word(desc_address(job.tag, n), words[n]);
  endtask

  task automatic write_vector(input int rank, input bit [1023:0] vector);
    int code;
    for (int n = 0; n < vector_words; n++)
      if (vector[64 * n +: 64] != 0) begin
        reg_write_raw(inlist_address(rank, 2 * n), vector[64 * n +: 32]);
        code = model.inlist_write(rank, 2 * n, vector[64 * n +: 32], 1'b0);
        reg_write_raw(inlist_address(rank, 2 * n + 1), vector[64 * n + 32 +: 32]);
        code = model.inlist_write(rank, 2 * n + 1, vector[64 * n + 32 +: 32], 1'b0);
      end
  endtask

  function automatic void expect_job_words(cse_job job, int rank);
    int tag;
    tag = int'(job.tag);
    expect_job[tag] = job;
    expect_rank[tag] = rank;
    expect_dest[tag] = job.dest;
    expect_has_alt[tag] = 1'b0;
    expect_abort[tag] = 1'b0;
    words_seen[tag] = 0;
    job_truncated[tag] = 1'b0;
    result_words(job, expect_words[tag]);
    expect_active[tag] = 1'b1;
    jobs_open++;
  endfunction

  // Expected words again from the table, after a write the job must see.
  function automatic void reexpect(int tag);
    cse_job job;
    job = expect_job[tag];
    job.lo_a = model.table_words[tag][2];
    job.hi_a = model.table_words[tag][3];
    job.lo_b = model.table_words[tag][4];
    job.hi_b = model.table_words[tag][5];
    result_words(job, expect_words[tag]);
  endfunction

  // Queue a job whose descriptor and vector are written. Its beats go to
  // the rank at once, wait in staged_beats for a common start, or are held
  // for the test to send.
  localparam int HOLD = 0;
  localparam int SEND = 1;
  localparam int STAGE = 2;

  logic [127:0] staged_beats [4][$];

  // Codes of a submitted job: random, 0, 1, 2 and on in order, or all ones
  // and zeros in turn with the first code all ones (pattern 0) or zero
  // (pattern 1)
  localparam int RANDOM_CODES = -1;
  localparam int COUNTING_CODES = -2;

  // ones past the last code of the last beat, which the words must not show
  function automatic void pad_with_ones(cse_job job, ref logic [127:0] beats[$]);
    int used;
    int last;
    used = int'((longint'(job.count) * longint'(job.width)) % 128);
    last = beats.size() - 1;
    if (used != 0)
      beats[last] = beats[last] | ~((128'd1 << used) - 128'd1);
  endfunction

  task automatic submit_job(input int rank, input int tag, input int entries, input int send,
                            input int pattern = RANDOM_CODES, input bit ones_padding = 1'b0);
    cse_job job;
    int code;
    bit [1023:0] vector;
    logic [127:0] beats [$];
    code = model.queue_job(rank, tag, 1'b0);
    if (code != ERROR_NONE) begin
      fail($sformatf("bench error: job %0d on rank %0d would be refused with %0d", tag, rank, code));
      return;
    end
    code = model.dispatch_job(rank, tag, job);
    rank_job_tags[rank].push_back(tag);
    rank_job_entries[rank].push_back(entries);
    rank_job_legal[rank].push_back(code == ERROR_NONE);
    trim_rank(rank);
    core_quiet = 1'b0;
    if (code != ERROR_NONE) begin
      reg_write_raw(queue_address(rank), tag);
      return;
    end
    vector = job.inlist;
    random_codes(job, $urandom);
    job.inlist = vector;
    if (pattern == COUNTING_CODES)
      for (int unsigned i = 0; i < job.count; i++)
        job.codes[i] = i & width_mask(job.width);
    else if (pattern != RANDOM_CODES)
      for (int unsigned i = 0; i < job.count; i++)
        job.codes[i] = (i + pattern) % 2 == 0 ? width_mask(job.width) : 32'd0;
    expect_job_words(job, rank);
    reg_write_raw(queue_address(rank), tag);
    if (send == HOLD)
      return;
    pack_beats(job, beats);
    if (ones_padding)
      pad_with_ones(job, beats);
    foreach (beats[i])
      if (send == SEND)
        beat_queue[rank].push_back(beats[i]);
      else
        staged_beats[rank].push_back(beats[i]);
  endtask

  // descriptor, vector and queue write of one job
  task automatic run_job(input int rank, input cse_job job, input int send = SEND, input bit ones_padding = 1'b0);
    int entries;
    entries = job.kind == KIND_INLIST ? vector_entries(job.inlist) : 0;
    wait_queue_room(rank, entries + 1);
    write_descriptor(job);
    if (job.kind == KIND_INLIST)
      write_vector(rank, job.inlist);
    submit_job(rank, job.tag, entries + 1, send, RANDOM_CODES, ones_padding);
  endtask

  // all ranks start their staged beats in one cycle
  function automatic void release_staged();
    for (int k = 0; k < 4; k++) begin
      foreach (staged_beats[k][i])
        beat_queue[k].push_back(staged_beats[k][i]);
      staged_beats[k].delete();
    end
  endfunction

  // A QUEUE_K write that the engine must refuse with the given code.
  task automatic refused_queue(input int rank, input int tag, input bit queue_full, input int code);
    int predicted;
    predicted = model.queue_job(rank, tag, queue_full);
    if (predicted != code)
      fail($sformatf("bench error: model gives %0d for a refused queue write, test wants %0d", predicted, code));
    reg_write_raw(queue_address(rank), tag);
  endtask

  task automatic wait_jobs(input int limit_cycles);
    int waited;
    waited = 0;
    while (jobs_open > 0 && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (jobs_open > 0) begin
      for (int t = 0; t < tag_count; t++)
        if (expect_active[t])
          fail($sformatf("job %0d on rank %0d: %0d of %0d words after %0d cycles", t, expect_rank[t],
                         words_seen[t], words_seen[t] + expect_words[t].size(), limit_cycles));
    end
  endtask

  task automatic wait_job_end(input int tag, input int limit_cycles);
    int waited;
    waited = 0;
    while (expect_active[tag] && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (expect_active[tag])
      fail($sformatf("job %0d still open after %0d cycles", tag, limit_cycles));
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic enable_ranks(input logic [3:0] ranks);
    reg_write_word(ADDR_RANK_ENABLE, {28'd0, ranks});
  endtask

  function automatic kind_e random_kind(int width);
    return (width <= 10 && $urandom_range(0, 1) == 1) ? KIND_INLIST : KIND_RANGE;
  endfunction

  function automatic int random_count(int width);
    case ($urandom_range(0, 5))
      0: return 1;
      1: return 128 * $urandom_range(1, 3);
      2: return $urandom_range(2, 127);
      default: return $urandom_range(129, 520);
    endcase
  endfunction

  // pick a tag that no job of this run holds
  bit tag_used [64];

  function automatic int fresh_tag();
    int tag;
    do
      tag = $urandom_range(0, 63);
    while (tag_used[tag] || expect_active[tag] || model.in_flight[tag]);
    tag_used[tag] = 1'b1;
    return tag;
  endfunction

  function automatic void release_tags();
    for (int t = 0; t < tag_count; t++)
      tag_used[t] = 1'b0;
  endfunction

  // Code bits per second of one job from its words' arrival times. Each
  // word stands for 128 codes and leaves a fixed pipeline delay after its
  // last code is evaluated, so the span from the first word to the last
  // covers the evaluation of the codes of every word but the first. With
  // the rank sending a beat every cycle and each slice on its own
  // destination, the drain serves the words in a pattern that repeats, so
  // the span holds no queueing jitter. The job's count is a whole number
  // of words, and the span is long (about a thousand cycles).
  function automatic real job_gbps(int tag, int width);
    real span_ns;
    span_ns = last_word_ns[tag] - first_word_ns[tag];
    if (span_ns <= 0.0)
      return 0.0;
    return (words_seen[tag] - 1) * 128.0 * width / span_ns;
  endfunction

  // code bits per second over a run of jobs on one rank, first to last word
  function automatic real jobs_gbps(int first_tag, int last_tag, int total_words, int width);
    real span_ns;
    span_ns = last_word_ns[last_tag] - first_word_ns[first_tag];
    if (span_ns <= 0.0)
      return 0.0;
    return (total_words - 1) * 128.0 * width / span_ns;
  endfunction

  // ---------------------------------------------------------------------
  // Tests

  localparam int WORKLOAD_WORDS = 128;
  localparam int POWER_BEATS = 768;

  // Sustained scan at 8 bits with a range predicate, then the peak-power
  // load: 4-bit codes against in-list vectors while the rings fill.
  task automatic test_workload();
    cse_job job;
    real lowest;
    real rate;
    start_up(1'b0);
    enable_ranks(4'hF);
    ready_percent = 100;
    for (int k = 0; k < 4; k++)
      beat_percent[k] = 100;

    // phase one and the phase-two jobs behind it
    for (int k = 0; k < 4; k++) begin
      job = new_job(k, k, 8, KIND_RANGE, 128 * WORKLOAD_WORDS);
      run_job(k, job, STAGE);
    end
    for (int k = 0; k < 4; k++) begin
      job = new_job(4 + k, k, 4, KIND_INLIST, 32 * POWER_BEATS);
      job.inlist[1023:16] = '0;
      if (job.inlist[15:0] == 0)
        job.inlist[3] = 1'b1;
      run_job(k, job, HOLD);
    end

    // phase one
    release_staged();
    while (expect_active[0] || expect_active[1] || expect_active[2] || expect_active[3])
      @(posedge clk);
    lowest = 1.0e9;
    for (int k = 0; k < 4; k++) begin
      rate = job_gbps(k, 8);
      $display("slice %0d: %0d words, %0.3f Gb/s", k, words_seen[k], rate);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE scan_gbps %0.2f", lowest);

    // phase two: the window runs from every slice scanning to the last beat
    for (int k = 0; k < 4; k++) begin
      cse_job power_job;
      logic [127:0] beats [$];
      power_job = expect_job[4 + k];
      pack_beats(power_job, beats);
      foreach (beats[i])
        beat_queue[k].push_back(beats[i]);
    end
    wait (words_seen[4] > 0 && words_seen[5] > 0 && words_seen[6] > 0 && words_seen[7] > 0);
    $display("FIGURE power_start_ns %0.1f", $realtime);
    wait (beat_queue[0].size() == 0 && beat_queue[1].size() == 0 && beat_queue[2].size() == 0 &&
          beat_queue[3].size() == 0);
    $display("FIGURE power_end_ns %0.1f", $realtime);
    wait_jobs(20000);
    check_done_and_error();
    check_read(ADDR_OVERFLOW);
    check_rings_empty();
  endtask

  // Widths 1 to 32 with both predicates, random destinations, beat rates
  // and back-pressure, and one illegal descriptor among them; then every
  // width on every rank, and the byte shift's cover jobs.
  task automatic test_mix();
    int widths [$];
    int order [$];
    cse_job job;
    int rank;
    int kind_choice;
    int illegal_at;
    start_up(1'b0);
    enable_ranks(4'hF);
    ready_percent = 75;
    for (int k = 0; k < 4; k++)
      beat_percent[k] = $urandom_range(50, 100);
    for (int w = 1; w <= 32; w++)
      widths.push_back(w);
    widths.shuffle();
    illegal_at = $urandom_range(4, 28);
    foreach (widths[i]) begin
      rank = $urandom_range(0, 3);
      if (i == illegal_at) begin
        logic [31:0] words [8];
        int tag;
        tag = fresh_tag();
        kind_choice = $urandom_range(1, 3);
        raw_descriptor_words(kind_choice == 1 ? 0 : (kind_choice == 2 ? 11 : 8), kind_choice == 2,
                             $urandom_range(0, 3), kind_choice == 3 ? 0 : 100, words);
        wait_queue_room(rank, 1);
        for (int n = 0; n < 2; n++)
          reg_write_word(desc_address(tag, n), words[n]);
        submit_job(rank, tag, 1, SEND);
      end
      job = new_job(fresh_tag(), $urandom_range(0, 3), widths[i], random_kind(widths[i]),
                    random_count(widths[i]));
      run_job(rank, job);
      if (i % 8 == 7)
        release_tags();
    end
    wait_jobs(40000);
    wait_cycles(50);
    check_done_and_error();
    check_read(ADDR_OVERFLOW);
    check_rings_empty();

    // Every width on every rank, three words a job. Nearly all codes match,
    // so each lane's bit is placed at every fill position of its width.
    ready_percent = 90;
    for (int k = 0; k < 4; k++)
      beat_percent[k] = 100;
    for (int w = 1; w <= 32; w++) begin
      job = new_job(w - 1, w % 4, w, KIND_RANGE, 3 * 128);
      job.lo_a = 32'd0;
      job.hi_a = width_mask(w) - ((width_mask(w) >> 3) > 0 ? (width_mask(w) >> 3) : 32'd1);
      job.lo_b = 32'd1;
      job.hi_b = 32'd0;
      write_descriptor(job);
    end
    for (int round = 0; round < 4; round++)
      for (int w = 1; w <= 32; w++) begin
        rank = (w + round) % 4;
        wait_job_end(w - 1, 20000);
        wait_queue_room(rank, 1);
        submit_job(rank, w - 1, 1, SEND);
      end
    wait_jobs(40000);
    check_done_and_error();
    check_rings_empty();
    test_byte_shift_cover();
  endtask

  // Jobs that between them read every term of the unpacker's byte shift at
  // 16 lanes, {width, count}, from the scheduler's step model, which
  // scripts/step_reach.py runs; it checks this list against the terms that
  // the RTL builds. Some terms are read only by the steps that follow a
  // split step at the end of a job of a few lengths (3-bit jobs of 81 to 85
  // codes, for example), which random counts seldom meet.
  localparam int COVER_JOBS = 10;
  localparam int COVER_WIDTH [COVER_JOBS] = '{3, 3, 5, 5, 7, 12, 14, 30, 31, 32};
  localparam int COVER_COUNT [COVER_JOBS] = '{85, 117, 51, 97, 128, 32, 64, 64, 128, 4};

  // Each cover job on every rank, twice, with codes of all ones and zero in
  // turn and the phase swapped on the second pass. Range A holds all ones
  // and range B zero (empty at w = 1), so every window bit that a lane takes
  // through the byte shift carries both values, and a wrong bit makes its
  // code match neither range.
  task automatic test_byte_shift_cover();
    cse_job job;
    int tag;
    ready_percent = 95;
    for (int k = 0; k < 4; k++)
      beat_percent[k] = 100;
    for (int n = 0; n < COVER_JOBS; n++)
      for (int k = 0; k < 4; k++) begin
        job = new_job(4 * n + k, k, COVER_WIDTH[n], KIND_RANGE, COVER_COUNT[n]);
        job.lo_a = width_mask(COVER_WIDTH[n]);
        job.hi_a = job.lo_a;
        job.lo_b = COVER_WIDTH[n] == 1 ? 32'd1 : 32'd0;
        job.hi_b = 32'd0;
        write_descriptor(job);
      end
    for (int pattern = 0; pattern < 2; pattern++)
      for (int n = 0; n < COVER_JOBS; n++)
        for (int k = 0; k < 4; k++) begin
          tag = 4 * n + k;
          wait_job_end(tag, 20000);
          wait_queue_room(k, 1);
          submit_job(k, tag, 1, SEND, pattern);
        end
    wait_jobs(40000);
    $display("byte-shift cover: %0d jobs", 2 * 4 * COVER_JOBS);
    check_done_and_error();
    check_rings_empty();
  endtask

  // Back-to-back range and in-list jobs at w = 8 on every rank with a beat
  // every cycle, then w = 9: no overflow and no lost cycle at boundaries.
  localparam int BACK_JOBS = 4;
  localparam int BACK_WORDS = 20;

  task automatic test_back_to_back();
    cse_job job;
    real lowest;
    real rate;
    int tag;
    start_up(1'b0);
    enable_ranks(4'hF);
    ready_percent = 100;
    for (int k = 0; k < 4; k++)
      beat_percent[k] = 100;
    for (int j = 0; j < BACK_JOBS; j++)
      for (int k = 0; k < 4; k++) begin
        tag = 4 * j + k;
        job = new_job(tag, k, 8, j % 2 == 1 ? KIND_INLIST : KIND_RANGE, 128 * BACK_WORDS);
        run_job(k, job, STAGE);
      end
    release_staged();
    wait_jobs(20000);
    lowest = 1.0e9;
    for (int k = 0; k < 4; k++) begin
      rate = jobs_gbps(k, 4 * (BACK_JOBS - 1) + k, BACK_JOBS * BACK_WORDS, 8);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE back_to_back_gbps %0.2f", lowest);
    if (lowest < 179.2)
      fail($sformatf("back-to-back scan at %0.2f Gb/s, below 179.2", lowest));

    // w = 9: 128/9 codes a cycle
    for (int k = 0; k < 4; k++) begin
      job = new_job(32 + k, k, 9, KIND_RANGE, 128 * 18);
      run_job(k, job, STAGE);
    end
    release_staged();
    wait_jobs(20000);
    lowest = 1.0e9;
    for (int k = 0; k < 4; k++) begin
      rate = job_gbps(32 + k, 9);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE w9_codes_per_cycle %0.3f", lowest / 9.0 * clk_period_ns);
    if (lowest < 179.2)
      fail($sformatf("w = 9 scan at %0.2f Gb/s, below 179.2", lowest));
    check_done_and_error();
    check_read(ADDR_OVERFLOW);
    check_rings_empty();

    // Two in-list jobs in turn on every slice with every vector word in use,
    // so each of the two vector banks serves a job in full.
    for (int j = 0; j < 2; j++)
      for (int k = 0; k < 4; k++) begin
        job = new_job(40 + 4 * j + k, 3 - k, 10, KIND_INLIST, 512);
        for (int n = 0; n < 2 * vector_words; n++)
          job.inlist[32 * n +: 32] = $urandom | 32'h0000_0100;
        if (j > 0)
          wait_job_end(40 + k, 20000);
        write_descriptor(job);
        write_vector(k, job.inlist);
        submit_job(k, job.tag, vector_words + 1, SEND);
      end
    wait_jobs(20000);
    check_done_and_error();
    check_rings_empty();
    test_table_boundaries();
  endtask

  // Table jobs (w of 1 and 2) among lane jobs on every slice while the
  // ranks stream, in rounds of four jobs a slice whose beats start in one
  // cycle. A round's second job is pending when its first ends, and so is
  // its third where the second runs long enough for the dispatch: w = 1
  // right after w = 17, an in-list job at w = 2 right after a range job at
  // w = 1, w = 5 right after w = 2, w = 1 right after w = 5, and w = 17
  // right after w = 1. The 2-bit jobs take every count in EDGE_COUNTS as
  // range and in-list jobs. Each table job matches the code that fills its
  // last beat's padding, zeros or ones.
  localparam int EDGE_COUNTS [8] = '{1, 63, 64, 65, 127, 128, 129, 255};

  function automatic void table_predicate(cse_job job, bit ones_padding);
    bit [3:0] entries;
    bit [3:0] codes;
    if (job.kind == KIND_INLIST) begin
      codes = job.width == 1 ? 4'b0011 : 4'b1111;
      entries = 4'($urandom) & codes;
      entries[ones_padding ? width_mask(job.width) : 0] = 1'b1;
      if (entries == codes)
        entries[ones_padding ? 0 : 1] = 1'b0;
      job.inlist = '0;
      job.inlist[3:0] = entries;
      return;
    end

    // Bounds past 3 test the upper bits: [4, 0xFFFF_FFFF] holds no code,
    // [v, 0xFFFF_0000] holds v and above.
    if (ones_padding) begin
      job.lo_a = width_mask(job.width) - (job.width == 2 ? $urandom_range(0, 1) : 0);
      job.hi_a = $urandom_range(0, 1) == 0 ? width_mask(job.width) : 32'hFFFF_0000;
      job.lo_b = 32'd4;
      job.hi_b = 32'hFFFF_FFFF;
    end else begin
      job.lo_a = 32'd0;
      job.hi_a = job.width == 2 ? $urandom_range(0, 1) : 32'd0;
      case ($urandom_range(0, 2))
        0: begin
          job.lo_b = 32'd4;
          job.hi_b = 32'hFFFF_FFFF;
        end
        1: begin
          job.lo_b = 32'hFFFF_FFFF;
          job.hi_b = 32'd0;
        end
        default: begin
          job.lo_b = width_mask(job.width);
          job.hi_b = job.width == 2 ? 32'd3 : 32'd0;
        end
      endcase
    end
  endfunction

  localparam int ROUNDS = 3;
  localparam int ROUND_JOBS = 4;

  task automatic test_table_boundaries();
    int widths [ROUND_JOBS];
    bit in_list [ROUND_JOBS];
    int counts [ROUND_JOBS];
    cse_job job;
    bit ones_padding;
    int entries;
    int jobs;
    clear_done_and_error();
    ready_percent = 90;
    for (int k = 0; k < 4; k++)
      beat_percent[k] = 100;
    jobs = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int k = 0; k < 4; k++) begin
        case (round)
          0: begin
            widths = '{17, 1, 2, 2};
            in_list = '{0, 0, 1, 0};
            counts = '{128 * 4 + 37, 128 * 24 + 101, EDGE_COUNTS[2 * k], EDGE_COUNTS[2 * k + 1]};
          end
          1: begin
            widths = '{2, 5, 1, 2};
            in_list = '{0, k % 2, 1, 1};
            counts = '{128 * 8, 1200, 128 * 6 + 77, EDGE_COUNTS[(2 * k + 5) % 8]};
          end
          default: begin
            widths = '{1, 17, 2, 2};
            in_list = '{1, 0, 0, 0};
            counts = '{128 * 16 + 5, 300, EDGE_COUNTS[(2 * k + 4) % 8], 128 * 5 + 64};
          end
        endcase
        for (int j = 0; j < ROUND_JOBS; j++) begin
          job = new_job(16 * round + 4 * k + j, $urandom_range(0, 3), widths[j],
                        in_list[j] ? KIND_INLIST : KIND_RANGE, counts[j]);
          ones_padding = (round + k + j) % 2 == 1;
          if (widths[j] <= 2)
            table_predicate(job, ones_padding);
          entries = (job.kind == KIND_INLIST ? vector_entries(job.inlist) : 0) + 1;
          if (queue_occupancy(k) + entries > QUEUE_DEPTH)
            fail($sformatf("bench error: round %0d does not fit rank %0d's queue", round, k));
          run_job(k, job, STAGE, ones_padding);
          jobs++;
        end
      end
      release_staged();
      wait_jobs(20000);
    end
    $display("table boundaries: %0d jobs in %0d rounds", jobs, ROUNDS);
    check_done_and_error();
    check_read(ADDR_OVERFLOW);
    check_rings_empty();
  endtask

  // Several slices to one destination under back-pressure, then four
  // slices to one destination with 1,040-code jobs for a long stretch, and
  // last four slices at w = 1 sharing the stream.
  localparam int SUSTAINED_JOBS = 14;

  task automatic test_one_destination();
    cse_job job;
    int tag;
    int unsigned stalls_before;
    int unsigned words_before;
    int unsigned cycle_before;
    int in_flight_rank [4];
    int backlog_first;
    int backlog_second;
    int backlog;
    int unsigned beats_done [4];
    int sustained_tags [4][3];
    int next_slot [4];
    int started;
    start_up(1'b0);
    enable_ranks(4'hF);

    // two slices to destination 1
    ready_percent = 60;
    for (int k = 0; k < 4; k++)
      beat_percent[k] = 100;
    for (int j = 0; j < 3; j++) begin
      job = new_job(j, 1, $urandom_range(4, 16), KIND_RANGE, 128 * $urandom_range(4, 8) - $urandom_range(0, 100));
      run_job(0, job, STAGE);
      job = new_job(8 + j, 1, $urandom_range(4, 10), KIND_INLIST, 128 * $urandom_range(4, 8));
      run_job(2, job, STAGE);
    end
    release_staged();
    wait_jobs(20000);
    $display("two slices to rank 1: %0d tag switches", tag_switches[1]);
    if (tag_switches[1] < 2)
      fail("the words of two slices to one destination did not interleave");

    // four slices to destination 3
    ready_percent = 50;
    for (int j = 0; j < 2; j++)
      for (int k = 0; k < 4; k++) begin
        job = new_job(16 + 4 * j + k, 3, $urandom_range(1, 32), KIND_RANGE, $urandom_range(300, 900));
        run_job(k, job, STAGE);
      end
    release_staged();
    wait_jobs(30000);
    $display("four slices to rank 3: %0d tag switches", tag_switches[3]);
    if (tag_switches[3] < 4)
      fail("the words of four slices to one destination did not interleave");
    check_done_and_error();

    // Sustained: 1,040 8-bit codes a job (65 beats, 9 words, the last
    // holding 16 codes) from every slice to destination 2. Three tags
    // rotate on each rank; the rank streams a job's beats as it is queued.
    ready_percent = 80;
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 3; s++) begin
        sustained_tags[k][s] = 32 + 3 * k + s;
        job = new_job(sustained_tags[k][s], 2, 8, KIND_RANGE, 1040);
        write_descriptor(job);
      end
    stalls_before = stall_cycles;
    words_before = words_total;
    cycle_before = cycle;
    backlog_first = 0;
    backlog_second = 0;
    for (int k = 0; k < 4; k++) begin
      next_slot[k] = 0;
      beats_done[k] = beats_sent[k];
    end
    started = 0;
    while (started < 4 * SUSTAINED_JOBS) begin
      for (int k = 0; k < 4; k++) begin
        tag = sustained_tags[k][next_slot[k]];
        if (expect_active[tag])
          continue;
        submit_job(k, tag, 1, SEND);
        next_slot[k] = (next_slot[k] + 1) % 3;
        started++;
        backlog = 0;
        for (int r = 0; r < 4; r++) begin
          int open_beats;
          open_beats = 0;
          for (int s = 0; s < 3; s++)
            if (expect_active[sustained_tags[r][s]])
              open_beats += 65 - 8 * words_seen[sustained_tags[r][s]];
          if (open_beats > backlog)
            backlog = open_beats;
        end
        if (started <= 2 * SUSTAINED_JOBS) begin
          if (backlog > backlog_first)
            backlog_first = backlog;
        end else if (backlog > backlog_second)
          backlog_second = backlog;
      end
      @(posedge clk);
    end
    wait_jobs(20000);
    $display("FIGURE sustained_cycles %0d", cycle - cycle_before);
    $display("FIGURE sustained_words %0d", words_total - words_before);
    $display("FIGURE sustained_ready_stall_cycles %0d", stall_cycles - stalls_before);
    $display("FIGURE sustained_backlog_beats_first_half %0d", backlog_first);
    $display("FIGURE sustained_backlog_beats_second_half %0d", backlog_second);
    if (backlog_second > backlog_first + 65)
      fail($sformatf("backlog grew from %0d to %0d beats", backlog_first, backlog_second));
    check_done_and_error();
    check_read(ADDR_OVERFLOW);
    check_rings_empty();

    // Every slice sends four two-word jobs to each destination while the
    // receiver waits. Each queue and its tag FIFO take four jobs, so the
    // slices go idle; the drain then serves the sixteen queues in turn.
    clear_done_and_error();
    ready_percent = 0;
    for (int k = 0; k < 4; k++)
      beat_percent[k] = 100;
    for (int t = 0; t < tag_count; t++) begin
      logic [31:0] words [8];
      raw_descriptor_words(8, 1'b1, t % 4, 256, words);
      for (int n = 0; n < 2; n++)
        reg_write_word(desc_address(t, n), words[n]);
    end
    for (int j = 0; j < 16; j++)
      for (int k = 0; k < 4; k++)
        submit_job(k, 16 * k + j, 1, SEND);
    begin
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while ((status[3:0] != 0 || status[11:8] != 0) && polls < 40);
      if (status[3:0] != 0 || status[11:8] != 0 || status[12] != 0)
        fail($sformatf("STATUS %h with four jobs in every write-buffer queue and result_ready low", status));
    end
    // The receiver stalls at random, so the drain also has cycles without a pick
    start_turns();
    ready_percent = 50;
    wait_jobs(5000);
    turn_check = 1'b0;
    $display("sixteen queues: %0d words in turn", turn_index);
    check_done_and_error();
    check_rings_empty();

    // Sixteen one-word jobs from every slice to its own destination while
    // the receiver waits. Once the drain and the tag FIFO are full, one word
    // is held in the crossbar, the next waits behind it, and each slice then
    // holds five more at its edge and in its result FIFO.
    clear_done_and_error();
    ready_percent = 0;
    for (int t = 0; t < tag_count; t++) begin
      logic [31:0] words [8];
      raw_descriptor_words(8, 1'b1, 3 - t % 4, 128, words);
      for (int n = 0; n < 2; n++)
        reg_write_word(desc_address(t, n), words[n]);
    end
    for (int j = 0; j < 16; j++)
      for (int k = 0; k < 4; k++)
        submit_job(k, 4 * j + (3 - k), 1, SEND);
    wait_cycles(200);
    ready_percent = 100;
    wait_jobs(5000);
    check_done_and_error();
    check_rings_empty();
    test_table_stream();
  endtask

  // Four slices scanning 1-bit codes share the result stream, first all to
  // destination 1 and then each to its own destination, while the receiver
  // goes through a schedule of patterns, a long stall and random cycles.
  // Each slice's jobs of a phase fit its ring (820 beats), and every beat is
  // staged before the phase starts, so the ranks send a beat a cycle while
  // the slices are held by the stream.
  localparam int TABLE_JOBS = 3;
  localparam int TABLE_BEATS [TABLE_JOBS] = '{280, 240, 300};
  localparam int TABLE_STALL_CYCLES = 300;
  localparam int TABLE_STUCK_CYCLES = 2000;

  localparam int READY_SETTLE_CYCLES = 50;

  bit ready_schedule_on;
  int unsigned open_ready_words;
  int unsigned open_ready_cycles;

  // Words taken while result_ready stays at 1 are counted from
  // READY_SETTLE_CYCLES into the segment, after the stream has refilled.
  task automatic ready_segment(input int high, input int low, input int percent, input int cycles);
    int unsigned words_from;
    int i;
    ready_high_cycles = high;
    ready_low_cycles = low;
    ready_percent = percent;
    words_from = words_total;
    for (i = 0; i < cycles && ready_schedule_on; i++) begin
      if (i == READY_SETTLE_CYCLES)
        words_from = words_total;
      @(posedge clk);
    end
    if (low == 0 && percent == 100 && i == cycles && cycles > READY_SETTLE_CYCLES) begin
      open_ready_words += words_total - words_from;
      open_ready_cycles += cycles - READY_SETTLE_CYCLES;
    end
  endtask

  // The hold is long enough to fill a destination's queue and back the
  // slices up to their rings.
  task automatic ready_schedule();
    while (ready_schedule_on) begin
      ready_segment(0, 0, 100, 500);
      ready_segment(11, 5, 0, 600);
      ready_segment(0, 0, 0, TABLE_STALL_CYCLES);
      ready_segment(3, 2, 0, 300);
      ready_segment(0, 0, 70, 400);
      ready_segment(40, 24, 0, 640);
      ready_segment(1, 1, 0, 200);
    end
    ready_high_cycles = 0;
    ready_low_cycles = 0;
    ready_percent = 100;
  endtask

  // Waits for every open job. The receiver never holds result_ready low
  // for TABLE_STUCK_CYCLES, so a stream without a word that long while a
  // job is open is a deadlock, and the wait ends there.
  task automatic wait_jobs_moving(input int limit_cycles, output bit stuck);
    int waited;
    stuck = 1'b0;
    waited = 0;
    last_take_cycle = cycle;
    while (jobs_open > 0) begin
      @(posedge clk);
      waited++;
      if (cycle - last_take_cycle > TABLE_STUCK_CYCLES || waited > limit_cycles) begin
        if (waited > limit_cycles)
          fail($sformatf("%0d jobs open after %0d cycles", jobs_open, waited));
        else
          fail($sformatf("deadlock: no result word for %0d cycles, %0d jobs open", cycle - last_take_cycle,
                         jobs_open));
        for (int t = 0; t < tag_count; t++)
          if (expect_active[t])
            $display("  job %0d on rank %0d to rank %0d: %0d of %0d words", t, expect_rank[t], expect_dest[t],
                     words_seen[t], words_seen[t] + expect_words[t].size());
        stuck = 1'b1;
        return;
      end
    end
  endtask

  task automatic table_stream_phase(input string name, input int first_tag, input bit one_destination,
                                    output bit stuck);
    cse_job job;
    bit complete;
    bit previous_complete;
    int tag;
    int count;
    bit match_zero;
    int unsigned start_cycle;
    int unsigned end_cycle;
    int unsigned words_before;
    int unsigned ready_before;
    int unsigned stalls_before;
    int unsigned slice_codes [4];
    int unsigned slice_end [4];
    real words_per_cycle;

    // Each job's table is 0 for one code and 1 for the other, so the words
    // of random codes differ, and the tail of the last word follows the
    // count: a count of 128 * n + 1, 64, 127 or whole words. The padding
    // of the last beat holds the code that matches (zeros, or ones for the
    // jobs that match 1), so an unmasked tail would show.
    for (int k = 0; k < 4; k++) begin
      slice_codes[k] = 0;
      for (int j = 0; j < TABLE_JOBS; j++) begin
        tag = first_tag + TABLE_JOBS * k + j;
        case ((j + k) % 4)
          0: count = 128 * (TABLE_BEATS[j] - 1) + 1;
          1: count = 128 * (TABLE_BEATS[j] - 1) + 64;
          2: count = 128 * TABLE_BEATS[j] - 1;
          default: count = 128 * TABLE_BEATS[j];
        endcase
        match_zero = (j + k) % 2 == 0;
        job = new_job(tag, one_destination ? 1 : (k + 1) % 4, 1, j == 1 ? KIND_INLIST : KIND_RANGE, count);
        job.lo_a = match_zero ? 32'd0 : 32'd1;
        job.hi_a = job.lo_a;
        job.lo_b = match_zero ? 32'd1 : 32'hFFFF_FFFF;
        job.hi_b = match_zero ? 32'd0 : 32'hFFFF_FFFF;
        job.inlist = '0;
        job.inlist[match_zero ? 0 : 1] = 1'b1;
        run_job(k, job, STAGE, !match_zero);
        slice_codes[k] += count;
      end
    end

    // stream
    start_cycle = cycle;
    words_before = words_total;
    ready_before = ready_cycles;
    stalls_before = stall_cycles;
    open_ready_words = 0;
    open_ready_cycles = 0;
    ready_schedule_on = 1'b1;
    fork
      ready_schedule();
    join_none
    release_staged();
    wait_jobs_moving(60000, stuck);
    end_cycle = last_take_cycle;
    ready_schedule_on = 1'b0;
    wait_cycles(2);
    if (stuck)
      return;

    // A slice's jobs to one destination pass one queue, so each job's
    // first word follows the last word of the one before it.
    for (int k = 0; k < 4; k++) begin
      slice_end[k] = 0;
      for (int j = 0; j < TABLE_JOBS; j++) begin
        tag = first_tag + TABLE_JOBS * k + j;
        complete = !expect_active[tag] && words_seen[tag] == word_count(expect_job[tag]);
        if (!complete)
          fail($sformatf("%s: job %0d on rank %0d has %0d of %0d words", name, tag, k, words_seen[tag],
                         word_count(expect_job[tag])));
        else if (j > 0 && previous_complete && first_word_order[tag] <= last_word_order[tag - 1])
          fail($sformatf("%s: job %0d began at word %0d, before job %0d ended at word %0d", name, tag,
                         first_word_order[tag], tag - 1, last_word_order[tag - 1]));
        if (last_word_cycle[tag] > slice_end[k])
          slice_end[k] = last_word_cycle[tag];
        previous_complete = complete;
      end
    end

    // rates
    words_per_cycle = real'(words_total - words_before) / real'(end_cycle - start_cycle);
    $display("table stream, %s: %0d codes in %0d cycles, %0.2f codes a cycle", name,
             slice_codes[0] + slice_codes[1] + slice_codes[2] + slice_codes[3], end_cycle - start_cycle,
             real'(slice_codes[0] + slice_codes[1] + slice_codes[2] + slice_codes[3]) /
             real'(end_cycle - start_cycle));
    $display("table stream, %s: %0d words, %0.3f words a cycle, %0.3f a cycle of result_ready",
             name, words_total - words_before, words_per_cycle,
             real'(words_total - words_before) / real'(ready_cycles - ready_before));
    $display("table stream, %s: %0.3f words a cycle over %0d cycles of result_ready held at 1", name,
             real'(open_ready_words) / real'(open_ready_cycles), open_ready_cycles);
    // Four slices at w = 1 offer about 1.8 words a cycle, so the stream
    // must run full while result_ready is held at 1.
    if (open_ready_cycles == 0 || real'(open_ready_words) < 0.98 * real'(open_ready_cycles))
      fail($sformatf("%s: %0d words in %0d cycles of result_ready at 1 with four slices at w = 1, below a word a cycle",
                     name, open_ready_words, open_ready_cycles));
    $display("table stream, %s: result_ready high %0d cycles, word held %0d cycles", name,
             ready_cycles - ready_before, stall_cycles - stalls_before);
    for (int k = 0; k < 4; k++)
      $display("table stream, %s: slice %0d %0d codes, %0.2f codes a cycle", name, k, slice_codes[k],
               real'(slice_codes[k]) / real'(slice_end[k] - start_cycle));
    check_done_and_error();
    check_read(ADDR_OVERFLOW);
    check_rings_empty();
  endtask

  task automatic test_table_stream();
    bit stuck;
    clear_done_and_error();
    table_stream_phase("one destination", 0, 1'b1, stuck);
    if (!stuck)
      table_stream_phase("four destinations", 4 * TABLE_JOBS, 1'b0, stuck);
  endtask

  localparam int OVERFLOW_BEATS = 4000;

  // Illegal descriptors, then a staging overflow on rank 0 beside normal
  // traffic on rank 1, the errors it leaves, and a restart.
  task automatic test_overflow();
    logic [31:0] words [8];
    cse_job job;
    int widths [4];
    bit kinds [4];
    int counts [4];
    int tag;
    int overflow_tags [4];
    logic [31:0] value;
    start_up(1'b0);
    enable_ranks(4'hF);
    ready_percent = 100;
    for (int k = 0; k < 4; k++)
      beat_percent[k] = 100;

    // illegal descriptors: nothing on the stream, done set, codes 1 to 3
    widths = '{0, 33, 11, 8};
    kinds = '{0, 0, 1, 0};
    counts = '{64, 64, 64, 0};
    for (int i = 0; i < 4; i++) begin
      tag = 40 + i;
      raw_descriptor_words(widths[i], kinds[i], i, counts[i], words);
      for (int n = 0; n < 2; n++)
        reg_write_word(desc_address(tag, n), words[n]);
      submit_job(i, tag, 1, SEND);
      wait_cycles(40);
      check_done_and_error();
      reg_write_word(ADDR_ERROR, 32'h1);
    end

    // an illegal descriptor between two legal jobs on one rank
    job = new_job(1, 2, 12, KIND_RANGE, 300);
    run_job(1, job, HOLD);
    raw_descriptor_words(40, 1'b0, 0, 10, words);
    for (int n = 0; n < 2; n++)
      reg_write_word(desc_address(44, n), words[n]);
    submit_job(1, 44, 1, SEND);
    job = new_job(2, 3, 5, KIND_RANGE, 200);
    run_job(1, job, HOLD);
    wait_cycles(60);
    check_read_value(ADDR_DONE_HI, 32'h1 << 12, 32'h1 << 12);
    begin
      logic [127:0] beats [$];
      pack_beats(expect_job[1], beats);
      foreach (beats[i])
        beat_queue[1].push_back(beats[i]);
      pack_beats(expect_job[2], beats);
      foreach (beats[i])
        beat_queue[1].push_back(beats[i]);
    end
    wait_jobs(5000);
    check_done_and_error();
    clear_done_and_error();

    // Tag 11 is the last to leave slice 0 before it is the pending job below
    job = new_job(11, 3, 8, KIND_RANGE, 128);
    run_job(0, job);
    wait_jobs(3000);
    clear_done_and_error();

    // Rank 0: a 1-bit job reads fewer than half of the beats that the rank
    // sends at one a cycle, so the ring fills and overflows after about
    // 1,840 cycles. The segment is longer than that by a wide margin.
    overflow_tags = '{10, 11, 12, 13};
    job = new_job(10, 0, 1, KIND_RANGE, 128 * OVERFLOW_BEATS);
    run_job(0, job, HOLD);
    expect_abort[10] = 1'b1;
    job = new_job(11, 1, 8, KIND_RANGE, 256);
    run_job(0, job, HOLD);
    job = new_job(12, 2, 4, KIND_INLIST, 128);
    run_job(0, job, HOLD);
    job = new_job(13, 3, 16, KIND_RANGE, 128);
    run_job(0, job, HOLD);
    for (int t = 11; t <= 13; t++) begin
      expect_active[t] = 1'b0;
      expect_words[t].delete();
      jobs_open--;
    end
    job = new_job(20, 1, 6, KIND_RANGE, 128 * 60);
    run_job(1, job);
    begin
      logic [127:0] beats [$];
      pack_beats(expect_job[10], beats);
      foreach (beats[i])
        beat_queue[0].push_back(beats[i]);
    end
    while (expect_active[10])
      @(posedge clk);
    if (!job_truncated[10] && words_seen[10] >= OVERFLOW_BEATS)
      fail("the 1-bit job ran to its end without an overflow");
    $display("overflow: job 10 ended after %0d words", words_seen[10]);
    beat_queue[0].delete();
    for (int t = 11; t <= 13; t++) begin
      model.job_ended(t, 0, ERROR_OVERFLOW);
      drop_rank_job(0, t);
    end
    model.rank_overflow(0);
    wait_jobs(5000);
    wait_cycles(100);
    check_read(ADDR_OVERFLOW);
    check_read(ADDR_DONE_LO);
    reg_read_word(ADDR_ERROR, value);
    if (value[0] != 1'b1 || value[3:1] != 3'(ERROR_OVERFLOW) || value[5:4] != 2'd0 ||
        !(value[11:6] inside {10, 11, 12, 13}) || value[31] != 1'b1)
      fail($sformatf("ERROR after the overflow reads %h", value));
    clear_done_and_error();

    // queued while in overflow: code 6, the done bit left as it is
    job = new_job(14, 0, 8, KIND_RANGE, 300);
    write_descriptor(job);
    refused_queue(0, 14, 1'b0, ERROR_OVERFLOW);
    beat_junk[0] = 1'b1;
    wait_cycles(30);
    beat_junk[0] = 1'b0;
    check_done_and_error();
    check_read(ADDR_OVERFLOW);

    // restart: the ring empties and the next beat starts a segment
    reg_write_word(ADDR_CTRL, 32'h1);
    check_read(ADDR_OVERFLOW);
    check_read_value(stage_free_address(0), STAGE_BEATS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_ERROR, 32'h1);
    submit_job(0, 14, 1, SEND);
    job = new_job(15, 0, 3, KIND_INLIST, 500);
    run_job(0, job);
    wait_jobs(5000);
    check_done_and_error();
    check_read(ADDR_OVERFLOW);
    check_rings_empty();

    for (int k = 0; k < 4; k++)
      overflow_rank(k, 50 + k, 54 + k, 58 + k);
    overflow_before_abort(2, 30, 31);
    overflow_drops_inlist(3, 21, 22, 23);
  endtask

  // An overflow of one rank with a pending job whose tag was the last to
  // leave that slice, a restart while the aborted job's last word still
  // waits in the slice, and a job on the emptied ring.
  task automatic overflow_rank(input int rank, input int pending_tag, input int active_tag, input int next_tag);
    cse_job job;
    logic [31:0] value;
    logic [127:0] beats [$];
    int polls;
    job = new_job(pending_tag, rank, 8, KIND_RANGE, 128);
    run_job(rank, job);
    wait_jobs(3000);
    clear_done_and_error();

    // the receiver stalls, so the slice stops reading and the ring fills
    job = new_job(active_tag, (rank + 1) % 4, 1, KIND_RANGE, 128 * 1400);
    run_job(rank, job, HOLD);
    expect_abort[active_tag] = 1'b1;
    job = new_job(pending_tag, (rank + 2) % 4, 12, KIND_RANGE, 256);
    run_job(rank, job, HOLD);
    expect_active[pending_tag] = 1'b0;
    expect_words[pending_tag].delete();
    jobs_open--;
    ready_percent = 0;
    pack_beats(expect_job[active_tag], beats);
    foreach (beats[i])
      beat_queue[rank].push_back(beats[i]);
    polls = 0;
    do begin
      reg_read_word(ADDR_OVERFLOW, value);
      polls++;
    end while (!value[rank] && polls < 200);
    if (!value[rank])
      fail($sformatf("rank %0d did not overflow with the receiver stalled", rank));
    beat_queue[rank].delete();
    model.job_ended(pending_tag, rank, ERROR_OVERFLOW);
    drop_rank_job(rank, pending_tag);
    model.rank_overflow(rank);

    // the pending job has ended with its error, the active one not yet
    check_read(ADDR_OVERFLOW);
    check_done_and_error();
    reg_write_word(ADDR_ERROR, 32'h1);

    // Two words leave, so the aborted job makes its last word behind the
    // words still held. The restart and the next job then queue a word
    // behind that one, and the receiver takes a word in eight cycles, so
    // the last word waits at the slice's edge with another queued behind it.
    // The count of words is waited for, since a fixed number of cycles
    // gives one or two pulses of result_ready with the clock's phase.
    ready_period = 8;
    for (int i = 0; i < 40 && words_seen[active_tag] < 2; i++)
      @(posedge clk);
    ready_period = 0;
    if (words_seen[active_tag] < 2)
      fail($sformatf("rank %0d: %0d words of the aborted job left in 40 cycles", rank, words_seen[active_tag]));
    wait_cycles(50);
    reg_write_word(ADDR_CTRL, 32'h1 << rank);
    check_read(ADDR_OVERFLOW);
    check_read_value(stage_free_address(rank), STAGE_BEATS, 32'hFFFF_FFFF);
    job = new_job(next_tag, (rank + 1) % 4, 8, KIND_RANGE, 512);
    run_job(rank, job);
    wait_cycles(100);
    ready_period = 8;
    wait_jobs(20000);
    ready_period = 0;
    ready_percent = 100;
    if (!job_truncated[active_tag] && words_seen[active_tag] >= 1400)
      fail($sformatf("the 1-bit job on rank %0d ran to its end without an overflow", rank));
    wait_cycles(20);
    check_done_and_error();
    clear_done_and_error();

    job = new_job(active_tag, rank, 10, KIND_RANGE, 300);
    run_job(rank, job);
    wait_jobs(5000);
    check_done_and_error();
    check_rings_empty();
  endtask

  // An overflow with result_ready held at 0 from the job's start, so the
  // slice's result words fill the write buffer and the slice's own FIFO
  // before the ring fills, and the abort step waits for its credits. The
  // restart comes in that wait, and the next job's beats are in the ring
  // before result_ready rises. The aborted job must still end with its
  // last word and an error, and the next job must get its own codes.
  // The aborted job's codes are ones and zeros in turn and its predicate
  // passes code 1 alone, so its words set even bits only, and an odd bit is
  // a code that it read from the next segment.
  task automatic overflow_before_abort(input int rank, input int active_tag, input int next_tag);
    cse_job job;
    logic [31:0] value;
    int polls;
    clear_done_and_error();
    ready_percent = 0;
    job = new_job(active_tag, (rank + 1) % 4, 1, KIND_RANGE, 128 * 1400);
    job.lo_a = 32'd1;
    job.hi_a = 32'd1;
    job.lo_b = 32'hFFFF_FFFF;
    job.hi_b = 32'd0;
    write_descriptor(job);
    submit_job(rank, active_tag, 1, SEND, 0);
    expect_abort[active_tag] = 1'b1;
    even_tag = active_tag;
    polls = 0;
    do begin
      reg_read_word(ADDR_OVERFLOW, value);
      polls++;
    end while (!value[rank] && polls < 200);
    if (!value[rank])
      fail($sformatf("rank %0d did not overflow with the receiver stalled", rank));
    beat_queue[rank].delete();
    model.rank_overflow(rank);
    wait_cycles(50);

    // restart, then the next segment, all with result_ready still at 0
    check_done_and_error();
    reg_write_word(ADDR_CTRL, 32'h1 << rank);
    check_read(ADDR_OVERFLOW);
    check_read_value(stage_free_address(rank), STAGE_BEATS, 32'hFFFF_FFFF);
    job = new_job(next_tag, (rank + 2) % 4, 8, KIND_RANGE, 512);
    run_job(rank, job);
    while (beat_queue[rank].size() > 0)
      @(posedge clk);
    wait_cycles(50);
    if (words_seen[active_tag] != 0 || !expect_active[active_tag])
      fail($sformatf("rank %0d: the aborted job sent words while result_ready was 0", rank));
    check_done_and_error();

    ready_percent = 100;
    wait_jobs(20000);
    even_tag = -1;
    if (!job_truncated[active_tag])
      fail($sformatf("rank %0d: the aborted job did not end by its abort", rank));
    $display("overflow before the abort step: job %0d ended after %0d words, job %0d gave %0d words",
             active_tag, words_seen[active_tag], next_tag, words_seen[next_tag]);
    wait_cycles(20);
    check_done_and_error();
    reg_read_word(ADDR_ERROR, value);
    if (value != {20'd0, 6'(active_tag), 2'(rank), 3'(ERROR_OVERFLOW), 1'b1})
      fail($sformatf("ERROR after the abort on rank %0d reads %h", rank, value));
    check_read(ADDR_OVERFLOW);
    check_rings_empty();
    clear_done_and_error();
  endtask

  // In-list words wait in the queue behind a pending job, reach the slice
  // when that job becomes active, and are still unclaimed when the ring
  // overflows after it has ended. The restart must drop them, so a job
  // queued after it with no word of its own scans against an empty vector.
  // The 2-bit job reads about four beats in five, and the ring overflows
  // some 700 cycles after the short job's end.
  localparam int DROP_LONG_BEATS = 1300;
  localparam int DROP_JUNK_BEATS = 1200;

  task automatic overflow_drops_inlist(input int rank, input int long_tag, input int short_tag, input int next_tag);
    cse_job job;
    logic [31:0] value;
    int polls;
    clear_done_and_error();
    ready_percent = 100;
    beat_percent[rank] = 100;
    job = new_job(long_tag, (rank + 1) % 4, 2, KIND_RANGE, 64 * DROP_LONG_BEATS);
    run_job(rank, job, HOLD);
    job = new_job(short_tag, (rank + 2) % 4, 8, KIND_RANGE, 16 * 5);
    run_job(rank, job, HOLD);
    for (int n = 0; n < 6; n++) begin
      reg_write_raw(inlist_address(rank, n), 32'hFFFF_FFFF);
      void'(model.inlist_write(rank, n, 32'hFFFF_FFFF, 1'b0));
    end
    check_read_value(queue_address(rank), 32'd3, 32'hFFFF_FFFF);

    // both jobs end normally, then the unrelated beats fill the ring
    send_job_beats(long_tag);
    send_job_beats(short_tag);
    for (int n = 0; n < DROP_JUNK_BEATS; n++)
      beat_queue[rank].push_back(random_beat());
    polls = 0;
    do begin
      reg_read_word(ADDR_OVERFLOW, value);
      polls++;
    end while (!value[rank] && polls < 300);
    if (!value[rank])
      fail($sformatf("rank %0d did not overflow with %0d beats past its jobs", rank, DROP_JUNK_BEATS));
    if (expect_active[long_tag] || expect_active[short_tag])
      fail($sformatf("rank %0d overflowed before jobs %0d and %0d had ended", rank, long_tag, short_tag));
    beat_queue[rank].delete();
    model.rank_overflow(rank);
    check_read_value(queue_address(rank), 32'd0, 32'hFFFF_FFFF);
    check_done_and_error();

    reg_write_word(ADDR_CTRL, 32'h1 << rank);
    check_read(ADDR_OVERFLOW);
    check_read_value(stage_free_address(rank), STAGE_BEATS, 32'hFFFF_FFFF);
    submit_vector_job(rank, next_tag, 1, '0);
    wait_jobs(3000);
    $display("in-list words over an overflow on rank %0d: %0d reads of OVERFLOW, job %0d gave %0d words", rank,
             polls, next_tag, words_seen[next_tag]);
    check_done_and_error();
    check_rings_empty();
    clear_done_and_error();
  endtask

  // one job on a rank whose beats wait, for the same-resource cases
  task automatic hold_job(input int rank, input int tag, input int width, input kind_e kind,
                          input int count);
    cse_job job;
    job = new_job(tag, rank, width, kind, count);
    run_job(rank, job, HOLD);
  endtask

  task automatic send_job_beats(input int tag);
    logic [127:0] beats [$];
    pack_beats(expect_job[tag], beats);
    foreach (beats[i])
      beat_queue[expect_rank[tag]].push_back(beats[i]);
  endtask

  // A job whose codes run 0 to 255 at w = 8, so that its two words show
  // vector bits 0 to 255, and whose expected vector the model must agree on
  task automatic submit_vector_job(input int rank, input int tag, input int entries,
                                   input bit [1023:0] expected);
    cse_job job;
    job = new_job(tag, (rank + 1) % 4, 8, KIND_INLIST, 256);
    write_descriptor(job);
    submit_job(rank, tag, entries, SEND, COUNTING_CODES);
    if (expect_job[tag].inlist != expected)
      fail($sformatf("bench error: the model gives job %0d on rank %0d another vector", tag, rank));
  endtask

  // In-list words written ahead of an illegal in-list descriptor are
  // dropped with it. The job queued next has no word of its own, or with
  // words_after only the two words written after the illegal one.
  task automatic illegal_inlist(input int rank, input int code, input int illegal_tag, input int next_tag,
                                input bit words_after);
    logic [31:0] words [8];
    bit [1023:0] expected;
    int width;
    int count;
    for (int n = 0; n < 2 * vector_words; n++) begin
      reg_write_raw(inlist_address(rank, n), 32'hFFFF_FFFF);
      void'(model.inlist_write(rank, n, 32'hFFFF_FFFF, 1'b0));
    end

    width = code == ERROR_WIDTH ? 0 : (code == ERROR_INLIST_WIDTH ? 20 : 8);
    count = code == ERROR_COUNT ? 0 : 256;
    raw_descriptor_words(width, 1'b1, rank, count, words);
    for (int n = 0; n < 2; n++)
      reg_write_word(desc_address(illegal_tag, n), words[n]);
    submit_job(rank, illegal_tag, 1, SEND);
    wait_cycles(40);
    check_done_and_error();
    clear_done_and_error();

    expected = '0;
    if (words_after) begin
      expected[63:0] = {$urandom, $urandom};
      for (int n = 0; n < 2; n++) begin
        reg_write_raw(inlist_address(rank, n), expected[32 * n +: 32]);
        void'(model.inlist_write(rank, n, expected[32 * n +: 32], 1'b0));
      end
    end
    submit_vector_job(rank, next_tag, words_after ? 2 : 1, expected);
    wait_jobs(3000);
    $display("illegal in-list job %0d (code %0d) on rank %0d: job %0d after it gave %0d words", illegal_tag,
             code, rank, next_tag, words_seen[next_tag]);
    check_done_and_error();
    clear_done_and_error();
  endtask

  // Register map and the same-resource cases of the interface document.
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] words [8];
    logic [15:0] undefined [$];
    int rows [4];
    cse_job job;
    int count;
    int outcome [$];
    start_up(1'b0);

    // values after reset, the host holding reg_req after reg_ack
    host_linger = 2;
    check_read(ADDR_ID);
    check_read(16'h0003);
    check_read(ADDR_RANK_ENABLE);
    check_read_value(ADDR_STATUS, 32'h0000_3000, 32'hFFFF_FFFF);
    check_read(ADDR_OVERFLOW);
    check_read(ADDR_ERROR);
    check_read_value(ADDR_BIST, 32'h0, 32'hFFFF_FFFF);
    check_done_and_error();
    for (int k = 0; k < 4; k++)
      check_read_value(queue_address(k), 32'h0, 32'hFFFF_FFFF);
    host_linger = 0;

    // undefined addresses and write-only registers read 0, writes vanish
    for (int d = 0; d < 2; d++)
      for (int n = 0; n < 8; n++)
        reg_write_word(desc_address(d, n), $urandom);
    undefined = '{16'h001C, 16'h0038, 16'h003C, 16'h0050, 16'h00FC, 16'h0300, 16'h0FFC, 16'h1800,
                  16'h1820, 16'h9000, 16'hFFFC};
    foreach (undefined[i]) begin
      reg_write_raw(undefined[i], $urandom);
      check_read_value(undefined[i], 32'h0, 32'hFFFF_FFFF);
    end
    check_read_value(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
    check_read_value(inlist_address(1, 3), 32'h0, 32'hFFFF_FFFF);
    for (int n = 0; n < 8; n++) begin
      check_read(desc_address(0, n));
      check_read(desc_address(1, n));
    end

    // read-only registers ignore writes
    reg_write_raw(ADDR_ID, 32'h0);
    reg_write_raw(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_raw(ADDR_OVERFLOW, 32'hF);
    reg_write_raw(ADDR_BIST, 32'h7);
    check_read(ADDR_ID);
    check_read(ADDR_OVERFLOW);
    check_read_value(ADDR_BIST, 32'h0, 32'hFFFF_FFFF);

    // enables open the gates at once
    reg_write_word(ADDR_RANK_ENABLE, 32'hFFFF_FFFF);
    check_read(ADDR_RANK_ENABLE);
    check_read_value(ADDR_STATUS, 32'h0000_30F0, 32'hFFFF_FFFF);
    for (int k = 0; k < 4; k++) begin
      reg_write_raw(stage_free_address(k), 32'h0);
      check_read_value(stage_free_address(k), STAGE_BEATS, 32'hFFFF_FFFF);
    end
    reg_write_word(ADDR_CTRL, 32'hF);
    check_read_value(stage_free_address(2), STAGE_BEATS, 32'hFFFF_FFFF);

    // descriptor table, every word of a few rows
    rows = '{5, 25, 45, 63};
    foreach (rows[i])
      for (int n = 0; n < 8; n++)
        reg_write_word(desc_address(rows[i], n), $urandom);
    foreach (rows[i])
      for (int n = 0; n < 8; n++)
        check_read(desc_address(rows[i], n));

    // disabled rank: code 7 for a job and for an in-list word, first error kept
    reg_write_word(ADDR_RANK_ENABLE, 32'h7);
    wait_cycles(20);
    check_read_value(ADDR_STATUS, 32'h0000_3070, 32'hFFFF_FFFF);
    job = new_job(30, 3, 8, KIND_RANGE, 200);
    write_descriptor(job);
    refused_queue(3, 30, 1'b0, ERROR_DISABLED);
    check_done_and_error();
    reg_write_raw(inlist_address(3, 1), 32'h0000_0001);
    void'(model.inlist_write(3, 1, 32'h0000_0001, 1'b0));
    check_read(ADDR_ERROR);
    reg_write_word(ADDR_ERROR, 32'h0);
    check_read(ADDR_ERROR);
    reg_write_word(ADDR_ERROR, 32'h1);
    check_read(ADDR_ERROR);
    reg_write_word(ADDR_RANK_ENABLE, 32'hF);

    // Rank 3 holds job A active and B pending while its beats wait. A's
    // descriptor is rewritten (no effect), a vector is written (it belongs
    // to C, queued next), then X, Y and more until the queue is full.
    hold_job(3, 32, 8, KIND_RANGE, 384);
    hold_job(3, 33, 4, KIND_INLIST, 200);
    wait_cycles(30);
    job = new_job(32, 1, 9, KIND_RANGE, 77);
    write_descriptor(job);
    job = new_job(34, 0, 6, KIND_INLIST, 300);
    job.inlist = '0;
    job.inlist[63:0] = {$urandom, $urandom};
    write_descriptor(job);
    write_vector(3, job.inlist);
    submit_job(3, 34, 2, HOLD);
    job = new_job(35, 1, 12, KIND_RANGE, 260);
    write_descriptor(job);
    submit_job(3, 35, 1, HOLD);
    job = new_job(36, 2, 5, KIND_INLIST, 140);
    write_descriptor(job);
    submit_job(3, 36, 1, HOLD);
    reg_read_word(queue_address(3), value);
    count = int'(value[3:0]);
    if (count == 3) begin
      job = new_job(37, 3, 20, KIND_RANGE, 100);
      write_descriptor(job);
      submit_job(3, 37, 1, HOLD);
      reg_read_word(queue_address(3), value);
      count = int'(value[3:0]);
    end
    if (count != 4 || value[31:4] != 0)
      fail($sformatf("QUEUE_3 reads %h with the queue full", value));

    // full: a job and an in-list word are dropped with code 4
    job = new_job(38, 0, 8, KIND_RANGE, 100);
    write_descriptor(job);
    refused_queue(3, 38, 1'b1, ERROR_QUEUE_FULL);
    check_done_and_error();
    reg_write_raw(inlist_address(3, 1), 32'hFFFF_FFFF);
    void'(model.inlist_write(3, 1, 32'hFFFF_FFFF, 1'b1));
    check_read(ADDR_ERROR);
    reg_write_word(ADDR_ERROR, 32'h1);

    // X is behind the pending job, so its new bounds take effect
    job = expect_job[35];
    random_bounds(job);
    descriptor_words(job, words);
    for (int n = 2; n < 6; n++)
      reg_write_word(desc_address(35, n), words[n]);
    reexpect(35);

    // in flight: code 5 from any rank
    refused_queue(2, 32, 1'b0, ERROR_IN_FLIGHT);
    check_read(ADDR_ERROR);
    reg_write_word(ADDR_ERROR, 32'h1);

    // A keeps its old content; all words follow in order
    for (int t = 32; t <= 37; t++)
      if (expect_active[t])
        send_job_beats(t);
    wait_jobs(8000);
    check_done_and_error();
    check_read_value(queue_address(3), 32'h0, 32'hFFFF_FFFF);

    // A again with the content written while it ran
    submit_job(0, 32, 1, SEND);
    wait_jobs(3000);
    clear_done_and_error();

    // done only once the last word has transferred
    ready_percent = 0;
    hold_job(1, 50, 8, KIND_RANGE, 512);
    send_job_beats(50);
    wait_cycles(300);
    check_read_value(ADDR_DONE_HI, 32'h0, 32'h1 << 18);
    check_read_value(ADDR_STATUS, 32'h0, 32'h1 << STATUS_IDLE_WRITE_PATH);
    ready_percent = 100;
    wait_jobs(1000);
    check_done_and_error();

    // W1C: a 0 leaves the bit, a 1 clears it
    reg_write_word(ADDR_DONE_HI, 32'h0);
    check_done_and_error();
    reg_write_word(ADDR_DONE_HI, 32'h1 << 18);
    check_done_and_error();

    // Set against clear: the last word transfers at a swept offset from a
    // DONE_LO write that clears the same bit. The bit must end clear when
    // the set comes first and set when the clear comes first, one switch.
    job = new_job(7, 0, 8, KIND_RANGE, 128);
    write_descriptor(job);
    for (int offset = -10; offset <= 40; offset += 2) begin
      logic [31:0] done_value;
      ready_percent = 0;
      submit_job(0, 7, 1, SEND);
      wait (result_valid === 1'b1 && result_tag == 6'd7);
      @(posedge reg_clk);
      fork
        begin
          repeat (offset < 0 ? -offset : 0)
            @(posedge clk);
          reg_write_raw(ADDR_DONE_LO, 32'h1 << 7);
        end
        begin
          repeat (offset > 0 ? offset : 0)
            @(posedge clk);
          ready_percent = 100;
        end
      join
      wait_jobs(200);
      reg_read_word(ADDR_DONE_LO, done_value);
      outcome.push_back(done_value[7]);
      model.done[7] = done_value[7];
      reg_write_word(ADDR_DONE_LO, 32'h1 << 7);
    end
    $display("set against clear, by offset: %p", outcome);
    if (outcome[0] != 0)
      fail("a done bit set before its clear stayed set");
    if (outcome[outcome.size() - 1] != 1)
      fail("a done bit set after its clear was lost");
    for (int i = 1; i < outcome.size(); i++)
      if (outcome[i] < outcome[i - 1])
        fail("the done bit ended clear for a set later than another that ended set");
    check_done_and_error();
    check_rings_empty();

    // a full vector ahead of an illegal job of each code
    illegal_inlist(2, ERROR_INLIST_WIDTH, 20, 21, 1'b0);
    illegal_inlist(1, ERROR_WIDTH, 22, 23, 1'b0);
    illegal_inlist(3, ERROR_COUNT, 24, 25, 1'b1);
    check_rings_empty();
  endtask

  // Slice clock gate: disable mid-job, a word held at the disable, reset
  // with a rank disabled.
  task automatic test_enable();
    cse_job job;
    logic [31:0] status;
    logic [23:0] bist_status;
    int polls;
    start_up(1'b0);
    enable_ranks(4'hF);
    ready_percent = 100;
    for (int k = 0; k < 4; k++)
      beat_percent[k] = 100;

    // disable rank 1 in the middle of its jobs
    beat_percent[1] = 30;
    job = new_job(1, 1, 16, KIND_RANGE, 1280);
    run_job(1, job);
    job = new_job(2, 0, 8, KIND_INLIST, 384);
    run_job(1, job);
    while (beats_sent[1] < 40)
      @(posedge clk);
    reg_write_word(ADDR_RANK_ENABLE, 32'hD);
    read_status(status);
    if (status[5] != 1'b1 || status[1] != 1'b1)
      fail($sformatf("STATUS %h just after the disable of a busy rank 1", status));
    wait_jobs(8000);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[5] && polls < 10);
    if (status[5] != 1'b0 || status[1] != 1'b0)
      fail($sformatf("STATUS %h: the gate of idle, disabled rank 1 stayed open", status));
    refused_queue(1, 3, 1'b0, ERROR_DISABLED);
    check_done_and_error();
    reg_write_word(ADDR_ERROR, 32'h1);

    // beats to the disabled rank are ignored, more than a ring's worth
    beat_junk[1] = 1'b1;
    wait_cycles(STAGE_BEATS + 100);
    beat_junk[1] = 1'b0;
    check_read(ADDR_OVERFLOW);
    reg_write_word(ADDR_RANK_ENABLE, 32'hF);
    check_read_value(ADDR_STATUS, 32'h0000_00F0, 32'h0000_00F0);
    check_read_value(stage_free_address(1), STAGE_BEATS, 32'hFFFF_FFFF);
    beat_percent[1] = 100;
    job = new_job(3, 2, 7, KIND_RANGE, 900);
    run_job(1, job);
    wait_jobs(3000);

    // Disable while words wait: 72 one-bit words fill the 64-word queue
    // of the write buffer, so the slice holds a word at the disable.
    ready_percent = 0;
    job = new_job(4, 2, 1, KIND_RANGE, 128 * 72);
    run_job(2, job);
    wait (result_valid === 1'b1);
    wait_cycles(650);
    reg_write_word(ADDR_RANK_ENABLE, 32'hB);
    wait_cycles(50);
    ready_percent = 100;
    wait_jobs(3000);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[6] && polls < 10);
    if (status[6] != 1'b0)
      fail($sformatf("STATUS %h: the gate of rank 2 stayed open", status));
    check_done_and_error();

    // reset with rank 2 disabled in mid-traffic, then enable all and scan
    for (int k = 0; k < 4; k++)
      if (k != 2) begin
        job = new_job(8 + k, k, 10, KIND_RANGE, 2000);
        run_job(k, job);
      end
    wait_cycles(60);

    // Junk beats go on after the reset's end while every enable is 0, so
    // the reset pipeline's forced gates must not let one into a ring.
    core_reset_pulse(CORE_RESET_CYCLES * clk_period_ns, 4'hF);
    check_done_and_error();
    check_read(ADDR_RANK_ENABLE);
    for (int k = 0; k < 4; k++)
      beat_junk[k] = 1'b0;
    wait_cycles(2);
    enable_ranks(4'hF);
    for (int k = 0; k < 4; k++)
      check_read_value(stage_free_address(k), STAGE_BEATS, 32'hFFFF_FFFF);
    for (int k = 0; k < 4; k++) begin
      job = new_job(12 + k, 3 - k, k + 3, KIND_INLIST, 600);
      run_job(k, job);
    end
    wait_jobs(4000);
    check_done_and_error();

    // BIST with rank 2's gate closed runs on every macro and passes
    reg_write_word(ADDR_RANK_ENABLE, 32'hB);
    wait_cycles(30);
    check_read_value(ADDR_STATUS, 32'h0000_20B0, 32'h0000_20F0);
    tap_bist_request();
    polls = 0;
    do begin
      tap_bist_status(bist_status);
      polls++;
    end while (bist_status[1] != 1'b1 && polls < 6);
    $display("BIST with rank 2 disabled: status %h", bist_status);
    if (bist_status[1:0] != 2'b10 || bist_status[23:3] != 0)
      fail($sformatf("MBIST_STATUS %h with rank 2 disabled, expected done and no fail bit", bist_status));
  endtask

  // jobs on every rank from descriptors already in the table
  task automatic traffic(input int first_tag);
    for (int k = 0; k < 4; k++)
      submit_job(k, first_tag + k, 1, SEND);
  endtask

  task automatic write_traffic_descriptors(input int first_tag, input int count);
    cse_job job;
    for (int t = first_tag; t < first_tag + count; t++) begin
      job = new_job(t, $urandom_range(0, 3), $urandom_range(3, 20), KIND_RANGE, $urandom_range(200, 700));
      write_descriptor(job);
    end
  endtask

  // the TAP, the register port and a checked job on every rank
  task automatic check_all_domains(input int first_tag);
    check_read(desc_address(first_tag, 0));
    tap_read_idcode();
    enable_ranks(4'hF);
    traffic(first_tag);
    wait_jobs(4000);
    check_done_and_error();
  endtask

  // The TAP is in Test-Logic-Reset. A scan starts in the first cycle after
  // the reset, with three cycles of Run-Test/Idle to cover the reset's release.
  task automatic tap_access_after_reset();
    logic [31:0] value;
    bit ignored;
    tap_interrupted = 1'b0;
    tap_cycle(1'b0, 1'b0, -1, ignored);
    tap_cycle(1'b0, 1'b0, 0, ignored);
    tap_cycle(1'b0, 1'b0, 0, ignored);
    tap_shift(1'b0, 32, '0, value);
    if (value != IDCODE_VALUE)
      fail($sformatf("IDCODE after the TAP reset %h", value));
  endtask

  // Each reset alone in mid-traffic with an access in its first cycle
  // after, then every reset at its minimum length, alone and together.
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] expected;
    bit completed;
    int choice;
    start_up(1'b1);
    ready_percent = 80;
    for (int k = 0; k < 4; k++)
      beat_percent[k] = 60;
    write_traffic_descriptors(0, 8);
    enable_ranks(4'hF);

    // core reset under traffic with a register read in flight
    traffic(0);
    traffic(4);
    wait_cycles($urandom_range(100, 300));
    expected = model.table_words[5][0];
    fork
      begin
        reg_access(1'b0, desc_address(5, 0), '0, value, completed);
        if (!completed || value != expected)
          fail($sformatf("read held over the core reset: %0d, %h, expected %h", completed, value, expected));
      end
      begin
        wait (reg_req === 1'b1);
        #($urandom_range(1, 8) * 1ns);
        core_reset_pulse(CORE_RESET_CYCLES * clk_period_ns);
      end
    join

    // core reset while the receiver holds a word back
    enable_ranks(4'hF);
    ready_percent = 0;
    traffic(0);
    wait (result_valid === 1'b1);
    wait_cycles($urandom_range(1, 20));
    core_reset_pulse(CORE_RESET_CYCLES * clk_period_ns);
    ready_percent = 80;

    // core reset under traffic, a read raised in the first cycle after it
    enable_ranks(4'hF);
    traffic(0);
    wait_cycles($urandom_range(100, 300));
    core_reset_pulse(CORE_RESET_CYCLES * clk_period_ns);
    check_read(ADDR_DONE_LO);
    check_done_and_error();
    check_read(ADDR_RANK_ENABLE);
    check_read(desc_address(2, 1));
    enable_ranks(4'hF);
    traffic(0);
    traffic(4);

    // register-port reset under traffic cutting a write, a read right after;
    // the neighbouring word is written first, since a macro powers up unknown
    reg_write_word(desc_address(9, 7), 32'hA5A5_0907);
    wait_cycles($urandom_range(100, 300));
    fork
      reg_access(1'b1, desc_address(9, 6), 32'h5A5A_0000 | $urandom_range(0, 65535), value, completed);
      begin
        wait (reg_req === 1'b1);
        #($urandom_range(1, 12) * 1ns);
        reg_reset_pulse(REG_RESET_CYCLES * REG_CLK_PERIOD_NS);
      end
    join
    reg_read_word(desc_address(9, 6), value);
    model.write_desc(9, 6, value);
    check_read(desc_address(9, 7));
    wait_jobs(20000);
    check_done_and_error();

    // TAP reset in the middle of a scan, traffic running
    traffic(0);
    fork
      begin
        logic [31:0] ignored;
        tap_instruction(IR_IDCODE);
        tap_shift(1'b0, 32, '0, ignored);
      end
      begin
        #($urandom_range(200, 900) * 1ns);
        tap_reset_pulse(TAP_RESET_CYCLES * TCK_PERIOD_NS);
      end
    join
    tap_access_after_reset();
    wait_jobs(20000);
    check_done_and_error();

    // minimum lengths from a random point, alone and all together
    for (int i = 0; i < 8; i++) begin
      choice = i < 4 ? i : $urandom_range(0, 3);
      traffic(0);
      wait_cycles($urandom_range(20, 300));
      #($urandom_range(0, 999) / 1000.0 * clk_period_ns * 1ns);
      case (choice)
        0: core_reset_pulse(CORE_RESET_CYCLES * clk_period_ns);
        1: reg_reset_pulse(REG_RESET_CYCLES * REG_CLK_PERIOD_NS);
        2: tap_reset_pulse(TAP_RESET_CYCLES * TCK_PERIOD_NS);
        default:
          fork
            core_reset_pulse(CORE_RESET_CYCLES * clk_period_ns);
            reg_reset_pulse(REG_RESET_CYCLES * REG_CLK_PERIOD_NS);
            #($urandom_range(0, 999) / 1000.0 * TCK_PERIOD_NS * 1ns) tap_reset_pulse(TAP_RESET_CYCLES * TCK_PERIOD_NS);
          join
      endcase
      if (choice >= 2)
        tap_access_after_reset();
      if (choice == 0 || choice == 3)
        check_done_and_error();
      else
        wait_jobs(20000);
      check_all_domains(4);
    end
    check_rings_empty();
  endtask

  // A reset starting in each clk cycle of a register write's transfer.
  task automatic test_reset_transfer();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] data;
    bit completed;
    real started_ns;
    real span_ns;
    int steps;
    start_up(1'b0);
    write_traffic_descriptors(0, 4);
    reg_write_word(desc_address(3, 7), 32'hC0DE_0007);
    reg_write_word(desc_address(3, 6), 32'h0);

    // length of one transfer, request to acknowledge low
    started_ns = $realtime;
    reg_write_word(desc_address(3, 6), 32'h1111_1111);
    span_ns = $realtime - started_ns;
    steps = int'(span_ns / clk_period_ns) + 2;
    $display("a register write takes %0.1f ns, swept in %0d steps", span_ns, steps);

    // core reset: the write is held and completes after the reset
    for (int s = 0; s < steps; s++) begin
      data = {16'hA000 + 16'(s), 16'($urandom)};
      fork
        begin
          reg_access(1'b1, desc_address(3, 6), data, value, completed);
          if (!completed)
            fail($sformatf("write held over a core reset at step %0d never completed", s));
        end
        begin
          wait (reg_req === 1'b1);
          #((s * clk_period_ns + $urandom_range(0, 99) / 100.0 * clk_period_ns) * 1ns);
          core_reset_pulse(CORE_RESET_CYCLES * clk_period_ns);
        end
      join
      model.write_desc(3, 6, data);
      check_read(desc_address(3, 6));
      check_read(desc_address(3, 7));
      check_read(ADDR_RANK_ENABLE);
    end

    // register-port reset: the write lands or not, the port then works
    for (int s = 0; s < steps; s++) begin
      previous = model.table_words[3][6];
      data = {16'hB000 + 16'(s), 16'($urandom)};
      fork
        reg_access(1'b1, desc_address(3, 6), data, value, completed);
        begin
          wait (reg_req === 1'b1);
          #((s * clk_period_ns + $urandom_range(0, 99) / 100.0 * clk_period_ns) * 1ns);
          reg_reset_pulse(REG_RESET_CYCLES * REG_CLK_PERIOD_NS);
        end
      join
      reg_read_word(desc_address(3, 6), value);
      if (value != previous && value != data)
        fail($sformatf("step %0d: word reads %h after a cut write of %h over %h", s, value, data, previous));
      model.write_desc(3, 6, value);
      check_read(desc_address(3, 7));
    end

    // both together
    for (int s = 0; s < steps; s += 3) begin
      previous = model.table_words[3][6];
      data = {16'hC000 + 16'(s), 16'($urandom)};
      fork
        reg_access(1'b1, desc_address(3, 6), data, value, completed);
        begin
          wait (reg_req === 1'b1);
          #((s * clk_period_ns) * 1ns);
          fork
            core_reset_pulse(CORE_RESET_CYCLES * clk_period_ns);
            reg_reset_pulse(REG_RESET_CYCLES * REG_CLK_PERIOD_NS);
          join
        end
      join
      reg_read_word(desc_address(3, 6), value);
      if (value != previous && value != data)
        fail($sformatf("step %0d: word reads %h after a cut write of %h over %h", s, value, data, previous));
      model.write_desc(3, 6, value);
    end
    check_all_domains(0);
  endtask

  // The memory model holds a stuck bit in every macro whose instance path
  // contains the +mem_fault name, so one name can cover many macros.
  function automatic string macro_path(int macro);
    if (macro < 16)
      return $sformatf("u_slice%0d.u_staging.u_bank%0d.u_macro", macro / 4, macro % 4);
    if (macro < 20)
      return $sformatf("u_write_buffer.u_bank%0d.u_macro", macro - 16);
    return "u_desc.u_table.u_macro";
  endfunction

  function automatic logic [31:0] fault_bits(string name);
    logic [31:0] bits;
    string path;
    bits = '0;
    for (int m = 0; m < BIST_MACROS; m++) begin
      path = macro_path(m);
      for (int i = 0; i + name.len() <= path.len(); i++)
        if (path.substr(i, i + name.len() - 1) == name)
          bits[m] = 1'b1;
    end
    if (bits == 0)
      $display("BENCH FAIL: no fail bit known for +mem_fault=%s", name);
    return bits;
  endfunction

  // A refused start whose request still stands at a core reset, with tck
  // stopped: nothing runs after the reset, so the table keeps its content.
  task automatic bist_refused_across_reset();
    logic [23:0] status;
    logic [31:0] value;
    enable_ranks(4'hF);
    reg_write_word(desc_address(40, 7), 32'h5A5A_C3C3);
    hold_job(2, 41, 8, KIND_RANGE, 1000);
    check_read_value(ADDR_STATUS, 32'h0, 32'h1 << STATUS_CORE_IDLE);
    tap_bist_request();
    tck_stop();
    #(200 * 1ns);
    reg_read_word(ADDR_BIST, value);
    if (value != 32'h1)
      fail($sformatf("BIST reads %h after a start request while busy, expected 00000001", value));

    core_reset_pulse(CORE_RESET_CYCLES * clk_period_ns);
    wait_cycles(4000);
    reg_read_word(desc_address(40, 7), value);
    if (value != 32'h5A5A_C3C3)
      fail($sformatf("descriptor 40 word 7 reads %h after a core reset with a refused request standing, expected 5a5ac3c3",
                     value));
    reg_read_word(ADDR_BIST, value);
    if (value != 32'h0)
      fail($sformatf("BIST reads %h after a core reset with a refused request standing, expected 00000000", value));

    tck_run();
    tap_bist_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS %h once tck runs after the core reset, expected 000000", status));
  endtask

  // A finished run whose request still stands at a core reset, with tck
  // stopped: no second run starts, so the first read after the reset is
  // answered at once.
  task automatic bist_finished_across_reset();
    logic [23:0] status;
    logic [31:0] value;
    int polls;
    real asked_ns;
    real answer_ns;
    check_read_value(ADDR_STATUS, 32'h1 << STATUS_CORE_IDLE, 32'h1 << STATUS_CORE_IDLE);
    tap_bist_request();
    tck_stop();
    polls = 0;
    do begin
      reg_read_word(ADDR_BIST, value);
      polls++;
    end while (value != 32'h4 && polls < 10);
    if (value != 32'h4)
      fail($sformatf("BIST reads %h after a start request with tck stopped, expected 00000004", value));

    // A read that reaches the core before a run could start is answered
    // first, so the read waits a few cycles after the reset.
    core_reset_pulse(CORE_RESET_CYCLES * clk_period_ns);
    wait_cycles(20);
    asked_ns = $realtime;
    reg_read_word(ADDR_BIST, value);
    answer_ns = $realtime - asked_ns;
    $display("first BIST read after the core reset answered in %0.1f ns", answer_ns);
    if (answer_ns > 100 * clk_period_ns + 8 * REG_CLK_PERIOD_NS)
      fail($sformatf("first read after the core reset held %0.1f ns: a run started from the request standing at the reset",
                     answer_ns));
    if (value != 32'h0)
      fail($sformatf("BIST reads %h after a core reset with a finished run's request standing, expected 00000000",
                     value));

    tck_run();
    tap_bist_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS %h once tck runs after the core reset, expected 000000", status));
  endtask

  // MBIST_CTRL with 1 as far as Update-DR, where tck stops after the falling
  // edge. The update stage takes the 1 on that edge, so the run starts.
  task automatic bist_update_with_tck_stopped();
    logic [23:0] status;
    logic [31:0] value;
    bit ignored;
    real asked_ns;
    real answer_ns;

    // from a core reset, so BIST reads 0 whatever ran before
    core_reset_pulse(CORE_RESET_CYCLES * clk_period_ns);
    check_read_value(ADDR_BIST, 32'h0, 32'hFFFF_FFFF);
    check_read_value(ADDR_STATUS, 32'h1 << STATUS_CORE_IDLE, 32'h1 << STATUS_CORE_IDLE);
    tap_instruction(IR_MBIST_CTRL);

    // Select-DR, Capture-DR, Shift-DR, a 1 on to Exit1-DR, Update-DR
    tap_cycle(1'b1, 1'b0, 0, ignored);
    tap_cycle(1'b0, 1'b0, 0, ignored);
    tap_cycle(1'b0, 1'b0, 0, ignored);
    tap_cycle(1'b1, 1'b1, 1, ignored);
    tap_cycle(1'b1, 1'b0, 0, ignored);
    fork
      tap_idle(1);
    join_none
    tck_stop();

    // A read that reaches the core ahead of the request is answered before
    // the run starts, so the read waits for the request to cross.
    wait_cycles(20);
    asked_ns = $realtime;
    reg_read_word(ADDR_BIST, value);
    answer_ns = $realtime - asked_ns;
    $display("BIST read after an update with tck stopped held %0.1f ns", answer_ns);
    if (answer_ns < 2000 * clk_period_ns)
      fail($sformatf("BIST read answered in %0.1f ns after an update with tck stopped in Update-DR: no run started",
                     answer_ns));
    if (value != 32'h4)
      fail($sformatf("BIST reads %h after an update with tck stopped in Update-DR, expected 00000004", value));

    tck_run();
    tap_bist_status(status);
    if (status != 24'h2)
      fail($sformatf("MBIST_STATUS %h once tck runs after the run, expected 000002", status));
  endtask

  // TAP instructions, BIST refused during a job, BIST from idle, then a
  // reset, a reload and checked jobs. Without a memory fault, start requests
  // that stand at a core reset and an update with tck stopped follow.
  task automatic test_bist();
    string fault_name;
    logic [23:0] status;
    logic [31:0] value;
    cse_job job;
    int polls;
    bit faulty;
    real request_ns;
    faulty = $value$plusargs("mem_fault=%s", fault_name);
    expected_fail = faulty ? fault_bits(fault_name) : '0;
    if (faulty && expected_fail == 0)
      cse_bench_log::errors++;
    start_up(1'b1);

    // IDCODE after reset, by instruction, BYPASS and an unlisted code
    tap_read_idcode();
    tap_instruction(IR_IDCODE);
    tap_read_idcode();
    tap_instruction(IR_BYPASS);
    tap_check_bypass();
    tap_instruction(4'b0101);
    tap_check_bypass();

    // paused scans, and Test-Logic-Reset by TMS selecting IDCODE again
    begin
      logic [31:0] captured;
      tap_shift(1'b1, 4, {28'd0, IR_IDCODE}, captured, 1);
      if (captured[1:0] != 2'b01)
        fail($sformatf("paused Capture-IR gave %b", captured[3:0]));
      tap_shift(1'b0, 32, $urandom, value, 13);
      if (value != IDCODE_VALUE)
        fail($sformatf("IDCODE %h in a paused scan", value));
      tap_shift(1'b0, 32, $urandom, value, 31);
      if (value != IDCODE_VALUE)
        fail($sformatf("IDCODE %h in a scan paused after its last bit", value));
    end
    tap_instruction(IR_BYPASS);
    tap_logic_reset();
    tap_read_idcode();
    tap_capture_only(1'b0);
    tap_read_idcode();
    tap_capture_only(1'b1);
    tap_instruction(IR_IDCODE);
    tap_read_idcode();
    tap_bist_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS %h after reset", status));
    if (!faulty)
      bist_refused_across_reset();

    // refused while a job runs; the job is untouched
    enable_ranks(4'hF);
    ready_percent = 90;
    beat_percent[0] = 40;
    job = new_job(6, 1, 8, KIND_RANGE, 8000);
    run_job(0, job);

    // register reads run across the request, so it waits for one in flight
    begin
      bit requested;
      requested = 1'b0;
      fork
        begin
          tap_bist_request();
          requested = 1'b1;
        end
        begin
          int extra;
          extra = 0;
          while (extra < 4) begin
            reg_read_word(ADDR_ID, value);
            if (value != ID_VALUE)
              fail($sformatf("ID reads %h across a BIST request", value));
            if (requested)
              extra++;
          end
        end
      join
    end
    tap_bist_status(status);
    if (status[2:0] != 3'b100)
      fail($sformatf("MBIST_STATUS %h after a start request during a job", status));
    check_read_value(ADDR_BIST, 32'h1, 32'hFFFF_FFFF);
    wait_jobs(20000);
    check_done_and_error();

    // from idle; a register read waits for the end
    wait_cycles(30);
    check_read_value(ADDR_STATUS, 32'h1 << STATUS_CORE_IDLE, 32'h1 << STATUS_CORE_IDLE);
    // Beats run from the request on, across the start of BIST. The runs
    // with a memory fault start them once BIST runs, so that they judge
    // the fail bits alone.
    tap_bist_request();
    request_ns = $realtime;
    $display("BIST requested at %0.1f ns", request_ns);
    if (faulty)
      #(100 * 1ns);
    for (int k = 0; k < 4; k++)
      beat_junk[k] = 1'b1;
    tap_bist_status(status);
    if (status[1:0] != 2'b01)
      fail($sformatf("MBIST_STATUS %h just after the start", status));
    fork
      begin
        real asked_ns;
        asked_ns = $realtime;
        reg_read_word(ADDR_BIST, value);
        for (int k = 0; k < 4; k++)
          beat_junk[k] = 1'b0;
        if (value[2:1] != 2'b10)
          fail($sformatf("BIST reads %h from a read held during BIST", value));
        $display("register read held %0.1f ns during BIST, until %0.1f ns", $realtime - asked_ns, $realtime);

        // The TAP reset cleared the second request, so no run follows
        asked_ns = $realtime;
        reg_read_word(ADDR_BIST, value);
        if ($realtime - asked_ns > 100 * clk_period_ns + 8 * REG_CLK_PERIOD_NS)
          fail($sformatf("register read after BIST held %0.1f ns: a run started from a request that a TAP reset cleared",
                         $realtime - asked_ns));
      end

      // A second request during the run waits for its end, and a TAP reset
      // before then clears it
      begin
        tap_bist_request();
        $display("second BIST request during the run at %0.1f ns", $realtime);
        tap_reset_pulse(TAP_RESET_CYCLES * TCK_PERIOD_NS);
      end
    join
    tap_interrupted = 1'b0;
    tap_idle(1);
    polls = 0;
    do begin
      tap_bist_status(status);
      polls++;
    end while (status[1] != 1'b1 && polls < 20);
    $display("BIST status %h, %0.1f ns after the request", status, $realtime - request_ns);
    if (status[1:0] != 2'b10)
      fail($sformatf("MBIST_STATUS %h: BIST did not finish", status));
    if (status[23:3] != expected_fail[20:0])
      fail($sformatf("BIST fail bits %h, expected %h", status[23:3], expected_fail[20:0]));
    check_read_value(ADDR_BIST, 32'h4, 32'hFFFF_FFFF);

    // more junk beats than a ring holds came during BIST: none overflowed it
    check_read(ADDR_OVERFLOW);

    // reset, reload and checked jobs away from any faulty bank
    core_reset_pulse(CORE_RESET_CYCLES * clk_period_ns);
    tap_bist_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS %h after the core reset", status));
    check_read_value(ADDR_BIST, 32'h0, 32'hFFFF_FFFF);
    enable_ranks(4'hF);
    ready_percent = 100;
    for (int k = 0; k < 4; k++) begin
      int dest;
      beat_percent[k] = 100;
      if (expected_fail[4 * k +: 4] != 0)
        continue;
      dest = expected_fail[16 + k] ? (k + 1) % 4 : k;
      job = new_job(16 + k, dest, 5 + 3 * k, k % 2 ? KIND_INLIST : KIND_RANGE, 700);
      run_job(k, job);
    end
    wait_jobs(5000);
    check_done_and_error();

    if (!faulty) begin
      wait_cycles(30);
      bist_finished_across_reset();
      bist_update_with_tck_stopped();
    end
  endtask

  // ---------------------------------------------------------------------

  initial begin
    int seed;
    real watchdog_ns;
    model = new();
    tag_count = DESCRIPTORS;
    vector_words = 16;
    word_bits = 128;
    queue_count = 16;
    turn_check = 1'b0;
    reset_fall_ns = 0.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    result_ready = 1'b0;
    ready_percent = 100;
    ready_period = 0;
    ready_high_cycles = 0;
    ready_low_cycles = 0;
    ready_cycles = 0;
    last_take_cycle = 0;
    judge_core = 1'b0;
    judge_reg = 1'b0;
    core_quiet = 1'b0;
    reg_quiet = 1'b0;
    tap_checks_enable = 1'b0;
    words_total = 0;
    stall_cycles = 0;
    for (int k = 0; k < 4; k++) begin
      rank_valid[k] = 1'b0;
      rank_data[k] = '0;
      beat_percent[k] = 100;
      beat_junk[k] = 1'b0;
      beats_sent[k] = 0;
      tag_switches[k] = 0;
      previous_tag[k] = -1;
    end
    for (int t = 0; t < tag_count; t++) begin
      expect_active[t] = 1'b0;
      tag_used[t] = 1'b0;
      words_seen[t] = 0;
    end
    jobs_open = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    watchdog_ns = 100000.0;
    fork
      begin
        #(watchdog_ns * 1ns);
        $display("BENCH FAIL: watchdog after %0.0f ns in test %s", watchdog_ns, test_name);
        $finish;
      end
    join_none
    test_started = 1'b1;
  end

  // each test in its own process
  bit test_started;
  bit test_finished;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "mix") begin
      test_mix();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "back_to_back") begin
      test_back_to_back();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "one_destination") begin
      test_one_destination();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "overflow") begin
      test_overflow();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "enable") begin
      test_enable();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_transfer") begin
      test_reset_transfer();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "bist") begin
      test_bist();
      test_finished = 1'b1;
    end
  end

  // end of run
  initial begin
    wait (test_started);
    if (!(test_name inside {"workload", "mix", "back_to_back", "one_destination", "overflow", "registers",
                            "enable", "resets", "reset_transfer", "bist"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_finished = 1'b1;
    end
    wait (test_finished);
    wait_cycles(20);
    for (int t = 0; t < tag_count; t++)
      if (expect_active[t])
        fail($sformatf("job %0d still open at the end", t));
    $display("test %s: %0d words, %0d cycles", test_name, words_total, cycle);
    if (cse_bench_log::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", cse_bench_log::errors);
    $finish;
  end

endmodule
