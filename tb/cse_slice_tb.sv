// Self-checking testbench of cse_slice at its ports
`timescale 1ns/1ps

module cse_slice_tb;

  import cse_model_pkg::*;

  localparam int LANES = 16;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_PIPELINE = 2;
  localparam int MAX_ERRORS = 10;
  localparam int BEAT_TO_FREE_LIMIT = 5;
  localparam int BEAT_TO_RESULT_LIMIT = 14;
  localparam int OVERFLOW_START_LIMIT = 8;
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int BIST_CYCLES = MARCH_CYCLES + 7;
  localparam int TAIL_STALL_CYCLES = 60;
  localparam int WORKLOAD_JOBS = 4;
  localparam int WORKLOAD_BEATS = 420;

  // Longest gap between result words with the port free and the active
  // job's beats all in the ring: a word at w = 32 reads 32 beats, and the
  // pipeline adds up to 14 cycles
  localparam int WORD_WAIT_LIMIT = 80;
  localparam int READY_HOLD_CYCLES = 100;

  // Least table path rates, codes a cycle with result_ready held at 1 and
  // the beats staged: 4 beats in 9 cycles at w = 1, 8 in 10 at w = 2
  localparam real TABLE_W1_CODES_PER_CYCLE = 4.0 * 128.0 / 9.0;
  localparam real TABLE_W2_CODES_PER_CYCLE = 8.0 * 64.0 / 10.0;
  localparam real TABLE_RATE_ROUNDING = 0.0005;
  localparam int TABLE_RATE_BEATS = 900;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         rank_valid;
  logic [127:0] rank_data;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [5:0]   cmd_addr;
  logic [63:0]  cmd_data;
  logic         result_valid;
  logic         result_ready;
  logic [127:0] result_data;
  logic [1:0]   result_dest;
  logic [5:0]   result_tag;
  logic         result_last;
  logic         busy;
  logic         done;
  logic [5:0]   done_tag;
  logic [10:0]  stage_free;
  logic         overflow;
  logic         error;
  logic         bist_start;
  logic         bist_done;
  logic [3:0]   bist_fail;
  logic [15:0]  scan_out;

  cse_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rank_valid  (rank_valid),
    .rank_data   (rank_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_addr    (cmd_addr),
    .cmd_data    (cmd_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data (result_data),
    .result_dest (result_dest),
    .result_tag  (result_tag),
    .result_last (result_last),
    .busy        (busy),
    .done        (done),
    .done_tag    (done_tag),
    .stage_free  (stage_free),
    .overflow    (overflow),
    .error       (error),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Clock
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Bench random numbers
  int unsigned random_state;

  function automatic int unsigned random_below(int unsigned limit);
    return next_random(random_state) % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_beat();
    logic [127:0] beat;
    for (int n = 0; n < 4; n++)
      beat[32 * n +: 32] = next_random(random_state);
    return beat;
  endfunction

  // Expected job at the slice
  class job_record;
    cse_job       job;
    logic [127:0] words[$];
    int           next_word;
    int           segment_end;
    int           start_cycle;
    int           last_word_cycle;
    bit           aborted;
    bit           overflowed;
    bit           ended_error;
    bit           after_overflow;
    bit           was_pending;
    bit           tail_stalled;
    int           word_cycles[$];
  endclass

  // Stimulus state, set by the test sequence
  cse_command_t cmd_queue[$];
  logic [127:0] beat_queue[$];
  cse_job       job_order[$];
  bit           beats_enabled;
  int           beat_percent;
  bit           beats_gated;
  bit           beats_fit;
  bit           junk_beats;
  int           ready_percent;
  bit           ready_stalls;
  bit           tail_stalls;
  int           reset_remaining;
  bit           bist_request;
  bit           overflow_allowed;
  string        test_name;

  // Model state
  cse_slice_context context_model;
  job_record    records[$];
  int           cycle;
  int           error_count;
  int           delivered;
  int           segment_total;
  int           reset_age;
  int           since_release;
  bit           judging;
  bit           overflow_seen;
  bit           restart_seen;
  int           restart_cycle;
  int           last_start_cycle;
  int           idle_cycles;
  int           valid_run;
  int           stall_remaining;
  int           pending_checks;
  int           beats_recent[$];
  bit           bist_running;
  int           bist_start_cycle;
  int           bist_done_cycle;
  logic [3:0]   bist_expected_fail;
  int           last_beat_cycle;
  int           last_any_beat_cycle;
  bit           free_unknown;
  int           free_checks;
  int           first_result_cycle;
  int           last_result_cycle;
  int           words_taken;
  int           overflow_rise_cycle;
  int           last_progress_cycle;
  int           free_change_cycle;
  int           valid_rise_cycle;
  bit           presented_restart;
  int           lane_result_latency;
  int           word_wait_cycles;
  int           longest_word_wait;
  int           clear_cycle;
  int           clear_checks;
  int           restart_free_before;
  int           restart_free_after;
  bit           restart_after_due;

  // Outputs as seen in the last cycle, for the test sequence
  int           seen_stage_free;
  bit           seen_overflow;
  bit           seen_cmd_ready;
  bit           seen_result_valid;
  bit           seen_bist_done;

  // Previous cycle's outputs
  bit           held_valid;
  logic [127:0] held_data;
  logic [1:0]   held_dest;
  logic [5:0]   held_tag;
  logic         held_last;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void model_reset();
    context_model.reset();
    records.delete();
    cmd_queue.delete();
    beat_queue.delete();
    job_order.delete();
    delivered = 0;
    segment_total = 0;
    overflow_seen = 1'b0;
    restart_seen = 1'b0;
    free_unknown = 1'b0;
    held_valid = 1'b0;
    bist_running = 1'b0;
    valid_run = 0;
    beats_recent.delete();
  endfunction

  // Result word against the oldest job with words to come
  function automatic void check_word();
    job_record record;
    logic [127:0] expected;
    logic [127:0] difference;
    int unsigned lowest;
    bit expected_last;
    int index = -1;

    foreach (records[i])
      if (index < 0 && records[i].last_word_cycle < 0 && !records[i].after_overflow)
        index = i;
    if (index < 0) begin
      fail($sformatf("result word %h tag %0d with no job expecting one", result_data, result_tag));
      return;
    end
    record = records[index];
    if (result_tag != record.job.tag || result_dest != record.job.dest)
      fail($sformatf("word %0d of job %0d: tag %0d dest %0d, expected tag %0d dest %0d",
                     record.next_word, record.job.tag, result_tag, result_dest,
                     record.job.tag, record.job.dest));
    expected = record.words[record.next_word];
    expected_last = record.next_word == record.words.size() - 1;
    record.word_cycles.push_back(cycle);
    words_taken++;
    if (first_result_cycle < 0)
      first_result_cycle = cycle;
    last_result_cycle = cycle;

    if (result_last && (overflow_seen || record.overflowed)) begin
      // Overflow abort: the word is the expected one cut after some code
      difference = result_data ^ expected;
      lowest = 128;
      for (int b = 127; b >= 0; b--)
        if (difference[b])
          lowest = b;
      if (lowest < 128 && (result_data >> lowest) != '0)
        fail($sformatf("aborted last word %0d of job %0d: %h is no prefix of %h",
                       record.next_word, record.job.tag, result_data, expected));
      record.aborted = lowest < 128 || !expected_last;
      record.last_word_cycle = cycle;
      return;
    end

    if (result_data != expected)
      fail($sformatf("word %0d of job %0d (w %0d kind %0d count %0d): %h, expected %h",
                     record.next_word, record.job.tag, record.job.width, record.job.kind,
                     record.job.count, result_data, expected));
    if (result_last != expected_last)
      fail($sformatf("word %0d of job %0d: last %0d, expected %0d",
                     record.next_word, record.job.tag, result_last, expected_last));
    if (result_last)
      record.last_word_cycle = cycle;
    else if (!expected_last)
      record.next_word++;
  endfunction

  // Done pulse against the job that ended
  function automatic void check_done();
    int index = -1;
    foreach (records[i])
      if (index < 0 && records[i].last_word_cycle == cycle - 1)
        index = i;
    if (index >= 0) begin
      if (done_tag != records[index].job.tag)
        fail($sformatf("done tag %0d, expected %0d", done_tag, records[index].job.tag));
      records[index].ended_error = error;
      if (records[index].aborted && !error)
        fail($sformatf("job %0d ended by overflow without error", records[index].job.tag));
      foreach (records[i])
        if (records[i].was_pending)
          fail($sformatf("pending job %0d ended after the aborted job %0d",
                         records[i].job.tag, records[index].job.tag));
      if (!records[index].aborted && !overflow_seen && error)
        fail($sformatf("job %0d ended with error", records[index].job.tag));
      records.delete(index);
      last_progress_cycle = cycle;
      return;
    end
    foreach (records[i])
      if (index < 0 && records[i].next_word == 0 && records[i].job.tag == done_tag
          && records[i].last_word_cycle < 0)
        index = i;
    if (index >= 0 && overflow_seen) begin
      if (!error)
        fail($sformatf("job %0d ended in overflow without error", done_tag));
      records.delete(index);
      last_progress_cycle = cycle;
      return;
    end
    fail($sformatf("done with tag %0d error %0d that no job expects", done_tag, error));
  endfunction

  // Jobs behind the active one must end at once when the ring overflows.
  // The active job keeps its mark after a restart, since its abort may
  // still wait for result credits then.
  function automatic void mark_pending_aborted();
    bit active_found = 1'b0;
    foreach (records[i]) begin
      if (records[i].last_word_cycle < 0 && !records[i].after_overflow) begin
        if (active_found) begin
          records[i].after_overflow = 1'b1;
          records[i].was_pending = 1'b1;
          records[i].start_cycle = cycle;
        end else begin
          records[i].overflowed = 1'b1;
        end
        active_found = 1'b1;
      end
    end
  endfunction

  // True once a job, in the first cycle in which the word ahead of its last
  // two is presented
  function automatic bit word_before_tail();
    foreach (records[i]) begin
      if (records[i].last_word_cycle < 0 && !records[i].after_overflow) begin
        if (records[i].tail_stalled || records[i].next_word != records[i].words.size() - 3)
          return 1'b0;
        records[i].tail_stalled = 1'b1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Output checks of one cycle
  function automatic void check_outputs();
    int scanning = -1;
    int active = -1;

    if (reset_age >= 2) begin
      if (cmd_ready)
        fail("cmd_ready during reset");
      if (result_valid)
        fail("result_valid during reset");
      if (done)
        fail("done during reset");
      if (busy)
        fail("busy during reset");
      if (overflow)
        fail("overflow during reset");
      if (stage_free != 11'd1024)
        fail($sformatf("stage_free %0d during reset", stage_free));
      if (bist_done)
        fail("bist_done during reset");
      return;
    end
    if (reset_age > 0 || !judging)
      return;

    // A discard, or a restart in overflow, holds the port for a cycle
    if (cycle == clear_cycle + 1) begin
      clear_checks++;
      if (cmd_ready)
        fail("cmd_ready in the cycle after a command that clears the next vector");
    end

    if (stage_free > 11'd1024)
      fail($sformatf("stage_free %0d above 1024", stage_free));

    // Overflow flag
    if (overflow && !overflow_allowed)
      fail("overflow without a full ring");
    if (restart_seen && cycle > restart_cycle + 5) begin
      if (overflow)
        fail("overflow held after a restart");
      overflow_seen = 1'b0;
      restart_seen = 1'b0;
    end
    if (overflow_seen && !overflow && !restart_seen)
      fail("overflow fell without a restart");
    if (overflow && !restart_seen && !overflow_seen) begin
      overflow_seen = 1'b1;
      mark_pending_aborted();
    end

    // Free space of a quiet ring
    if (records.size() == 0 && !overflow_seen && !overflow_allowed && !free_unknown
        && cycle > last_any_beat_cycle + BEAT_TO_FREE_LIMIT && cycle > restart_cycle + 5) begin
      free_checks++;
      if (int'(stage_free) != 1024 - (delivered - segment_total))
        fail($sformatf("stage_free %0d with %0d beats waiting in the ring", stage_free,
                       delivered - segment_total));
    end

    // Held result word
    if (held_valid) begin
      if (!result_valid)
        fail("result_valid fell before the word transferred");
      else if (result_data != held_data || result_dest != held_dest || result_tag != held_tag
               || result_last != held_last)
        fail("result word changed before it transferred");
    end

    // Word withheld while the port is free
    foreach (records[i])
      if (active < 0 && records[i].last_word_cycle < 0 && !records[i].after_overflow)
        active = i;
    if (result_valid || active < 0 || overflow_seen || overflow_allowed || records[active].overflowed
        || delivered < records[active].segment_end)
      word_wait_cycles = 0;
    else
      word_wait_cycles++;
    if (word_wait_cycles > longest_word_wait)
      longest_word_wait = word_wait_cycles;
    if (word_wait_cycles == WORD_WAIT_LIMIT + 1)
      fail($sformatf("no result word for %0d cycles with job %0d's beats all in the ring",
                     WORD_WAIT_LIMIT, records[active].job.tag));

    if (done)
      check_done();

    // Missing done
    foreach (records[i])
      if (records[i].last_word_cycle >= 0 && records[i].last_word_cycle < cycle - 1)
        fail($sformatf("no done for job %0d in the cycle after its last word", records[i].job.tag));
    foreach (records[i])
      if (records[i].after_overflow && cycle > records[i].start_cycle + OVERFLOW_START_LIMIT)
        fail($sformatf("job %0d started in overflow did not end at once", records[i].job.tag));

    // Command port held while a job is pending. A job that overflowed and
    // waits for its abort after a restart is left out, because the port
    // does not show when the abort step takes the pending job.
    if (!overflow_seen && !overflow_allowed) begin
      foreach (records[i])
        if (scanning < 0 && records[i].segment_end > delivered && !records[i].overflowed)
          scanning = i;
      if (scanning >= 0 && scanning < records.size() - 1 && !presented_restart) begin
        pending_checks++;
        if (cmd_ready)
          fail($sformatf("cmd_ready while job %0d is pending", records[records.size() - 1].job.tag));
      end
    end

    // Busy
    valid_run = result_valid ? valid_run + 1 : 0;
    if (valid_run >= 2 && !busy)
      fail("busy low while a result word is held");
    if (records.size() > 0 && cycle >= last_start_cycle + 2 && !busy)
      fail("busy low while a job is active");
    if (records.size() == 0 && !result_valid && cmd_queue.size() == 0)
      idle_cycles++;
    else
      idle_cycles = 0;
    if (idle_cycles >= 4 && busy)
      fail("busy high while idle");

    // BIST
    if (bist_running && cycle >= bist_start_cycle + 3) begin
      if (bist_done && bist_done_cycle < 0)
        bist_done_cycle = cycle;
    end
    if (bist_running && cycle >= bist_start_cycle + 3 && cycle < bist_start_cycle + 6 && bist_done)
      fail("bist_done still set after a new start");
    if (bist_done && bist_done_cycle >= 0 && bist_fail != bist_expected_fail)
      fail($sformatf("bist_fail %b, expected %b", bist_fail, bist_expected_fail));
    if (!bist_done && bist_done_cycle >= 0 && bist_running)
      fail("bist_done fell before a new start or reset");
  endfunction

  // Inputs of one cycle, checks and transfers
  always @(negedge clk) begin
    bit           next_rst_n;
    bit           next_cmd_valid;
    cse_command_t next_command;
    bit           next_rank_valid;
    logic [127:0] next_beat;
    bit           next_ready;
    bit           next_bist;
    bit           beat_from_queue;
    int           in_flight;
    cse_job       started;
    cse_job       planned;
    job_record    record;

    cycle++;
    if (int'(stage_free) != seen_stage_free)
      free_change_cycle = cycle;
    if (overflow && !seen_overflow)
      overflow_rise_cycle = cycle;
    if (result_valid && !seen_result_valid)
      valid_rise_cycle = cycle;
    seen_stage_free = stage_free;
    seen_overflow = overflow;
    if (restart_after_due) begin
      restart_free_after = stage_free;
      restart_after_due = 1'b0;
    end
    seen_cmd_ready = cmd_ready;
    seen_result_valid = result_valid;
    seen_bist_done = bist_done;

    // Reset
    next_rst_n = reset_remaining == 0;
    if (reset_remaining > 0)
      reset_remaining--;

    // Command
    next_cmd_valid = 1'b0;
    next_command = '0;
    if (!next_rst_n) begin
      next_cmd_valid = reset_age >= 1;
      next_command = '{CMD_RANGE_A, 64'h0000_0000_FFFF_FFFF};
    end else if (cmd_queue.size() > 0) begin
      next_cmd_valid = 1'b1;
      next_command = cmd_queue[0];
    end

    // Beat
    next_rank_valid = 1'b0;
    next_beat = random_beat();
    beat_from_queue = 1'b0;
    in_flight = beats_recent.size();
    if (!next_rst_n || junk_beats) begin
      next_rank_valid = chance(80);
    end else if (since_release < RESET_PIPELINE) begin
      // Beats in the slice's reset pipeline are dropped
      next_rank_valid = 1'b1;
    end else if (next_cmd_valid && next_command.addr == CMD_RESTART && cmd_ready) begin
      // So is a beat in the cycle in which a restart transfers
      next_rank_valid = 1'b1;
    end else if (beats_enabled && beat_queue.size() > 0 && chance(beat_percent)) begin
      if (beats_fit ? int'(stage_free) >= 1 : (!beats_gated || int'(stage_free) > in_flight + 2)) begin
        next_rank_valid = 1'b1;
        next_beat = beat_queue[0];
        beat_from_queue = 1'b1;
      end
    end

    // Result ready
    if (stall_remaining > 0) begin
      stall_remaining--;
      next_ready = 1'b0;
    end else begin
      next_ready = chance(ready_percent);
      if (ready_stalls && chance(1))
        stall_remaining = 20 + random_below(300);
      if (tail_stalls && result_valid && word_before_tail()) begin
        next_ready = 1'b0;
        stall_remaining = TAIL_STALL_CYCLES;
      end
    end
    if (!next_rst_n)
      next_ready = 1'b0;

    next_bist = bist_request && next_rst_n;
    bist_request = 1'b0;

    // Checks against this cycle's outputs
    presented_restart = next_cmd_valid && next_command.addr == CMD_RESTART;
    check_outputs();

    // Transfers at the coming edge
    if (!next_rst_n) begin
      if (reset_age == 0)
        model_reset();
      reset_age++;
      since_release = 0;
    end else begin
      reset_age = 0;
      since_release++;
      if (!judging && cycle > 1)
        judging = 1'b1;

      if (result_valid && next_ready) begin
        check_word();
        last_progress_cycle = cycle;
        held_valid = 1'b0;
      end else begin
        held_valid = result_valid;
        held_data = result_data;
        held_dest = result_dest;
        held_tag = result_tag;
        held_last = result_last;
      end

      if (next_cmd_valid && cmd_ready) begin
        void'(cmd_queue.pop_front());
        if (next_command.addr == CMD_DISCARD || (next_command.addr == CMD_RESTART && overflow))
          clear_cycle = cycle;
        if (next_command.addr == CMD_RESTART) begin
          // Outside an overflow a test that restarts a running job on a ring
          // that holds beats sets the count itself from stage_free before
          // and after the transfer. In an overflow the active job reads no
          // more of its segment, so the ring count starts again at the restart.
          restart_seen = overflow_seen;
          restart_cycle = cycle;
          restart_free_before = seen_stage_free;
          restart_after_due = 1'b1;
          free_unknown = 1'b0;
          if (records.size() == 0) begin
            delivered = 0;
            segment_total = 0;
          end else if (overflow_seen) begin
            segment_total = delivered;
          end
        end
        // A start after the restart is no longer in overflow, although the
        // flag may take a few cycles to fall
        started = context_model.command(next_command.addr, next_command.data, overflow);
        if (started != null && overflow_seen && !restart_seen)
          foreach (records[i])
            if (!records[i].after_overflow && records[i].last_word_cycle < 0)
              fail($sformatf("start taken before the aborted job %0d had ended",
                             records[i].job.tag));
        if (started != null) begin
          if (job_order.size() == 0) begin
            fail("start with no planned job");
            planned = started;
          end else begin
            planned = job_order.pop_front();
          end
          if (planned.tag != started.tag || planned.width != started.width
              || planned.count != started.count || planned.kind != started.kind)
            fail("bench start command does not match its planned job");
          started.codes = planned.codes;
          record = new();
          record.job = started;
          result_words(started, record.words);
          record.next_word = 0;
          record.last_word_cycle = -1;
          record.start_cycle = cycle;
          record.after_overflow = overflow_seen && !restart_seen;
          segment_total += beat_count(started);
          record.segment_end = segment_total;
          records.push_back(record);
          last_start_cycle = cycle;
        end
      end

      if (beat_from_queue) begin
        void'(beat_queue.pop_front());
        if (!bist_running)
          delivered++;
        last_beat_cycle = cycle;
      end
      if (next_rank_valid) begin
        beats_recent.push_back(cycle);
        last_any_beat_cycle = cycle;
        if (bist_running)
          free_unknown = 1'b1;
      end
    end
    while (beats_recent.size() > 0 && beats_recent[0] < cycle - 8)
      void'(beats_recent.pop_front());

    if (next_bist) begin
      bist_running = 1'b1;
      bist_start_cycle = cycle;
      bist_done_cycle = -1;
    end

    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d rst_n %0d beat %0d/%0d free %0d cmd %0d/%0d %h %h result %0d/%0d tag %0d last %0d done %0d busy %0d overflow %0d",
               cycle, next_rst_n, next_rank_valid, beat_from_queue, stage_free, next_cmd_valid, cmd_ready,
               next_command.addr, next_command.data, result_valid, next_ready, result_tag, result_last,
               done, busy, overflow);

    // Drive
    rst_n <= next_rst_n;
    cmd_valid <= next_cmd_valid;
    cmd_addr <= next_command.addr;
    cmd_data <= next_command.data;
    rank_valid <= next_rank_valid;
    rank_data <= next_beat;
    result_ready <= next_ready;
    bist_start <= next_bist;
  end

  // Sequence helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apply_reset(int length);
    reset_remaining = length;
    wait_cycles(2);
    while (reset_remaining > 0)
      @(posedge clk);
  endtask

  task automatic wait_idle(int timeout);
    int limit = cycle + timeout;
    while (records.size() > 0 || cmd_queue.size() > 0 || job_order.size() > 0
           || (beats_enabled && beat_queue.size() > 0) || seen_result_valid) begin
      if (cycle > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d jobs, %0d commands, %0d beats left",
                       timeout, records.size(), cmd_queue.size(), beat_queue.size()));
        return;
      end
      @(posedge clk);
    end
    wait_cycles(6);
  endtask

  task automatic wait_free(int expected, int timeout);
    int limit = cycle + timeout;
    while (seen_stage_free != expected) begin
      if (cycle > limit) begin
        fail($sformatf("stage_free %0d, expected %0d", seen_stage_free, expected));
        return;
      end
      @(posedge clk);
    end
  endtask

  function automatic cse_job new_job(int unsigned width, kind_e kind, int unsigned count);
    cse_job j = new();
    j.tag = 6'(random_below(64));
    j.dest = 2'(random_below(4));
    j.width = width;
    j.kind = kind;
    j.count = count;
    return j;
  endfunction

  function automatic bit [31:0] random_bound(int unsigned width);
    return next_random(random_state) & width_mask(width);
  endfunction

  // Range bounds by case: empty, single value, full, extremes, random.
  // Case 8 makes both ranges one value each, so that with codes drawn from
  // the bounds every code bit shows in the result.
  function automatic void set_bounds(cse_job j, int unsigned bound_case);
    bit [31:0] mask = width_mask(j.width);
    bit [31:0] first = random_bound(j.width);
    bit [31:0] second = random_bound(j.width);
    case (bound_case % 9)
      0: begin
        j.lo_a = first | 32'd1;
        j.hi_a = j.lo_a - 32'd1;
        j.lo_b = first < second ? first : second;
        j.hi_b = first < second ? second : first;
      end
      1: begin
        j.lo_a = first;
        j.hi_a = first;
        j.lo_b = second + 32'd1;
        j.hi_b = second;
      end
      2: begin
        j.lo_a = 32'd0;
        j.hi_a = 32'hFFFF_FFFF;
        j.lo_b = 32'hFFFF_FFFF;
        j.hi_b = 32'd0;
      end
      3: begin
        j.lo_a = 32'd0;
        j.hi_a = 32'd0;
        j.lo_b = 32'hFFFF_FFFF;
        j.hi_b = 32'hFFFF_FFFF;
      end
      4: begin
        j.lo_a = mask;
        j.hi_a = mask;
        j.lo_b = 32'd0;
        j.hi_b = 32'd0;
      end
      5: begin
        j.lo_a = first >> 1;
        j.hi_a = 32'hFFFF_FFFF;
        j.lo_b = 32'd0;
        j.hi_b = second >> 2;
      end
      6: begin
        j.lo_a = 32'hFFFF_FFFF;
        j.hi_a = 32'hFFFF_FFFE;
        j.lo_b = 32'hFFFF_FFFF;
        j.hi_b = 32'hFFFF_FFFF;
      end
      7: begin
        j.lo_a = first < second ? first : second;
        j.hi_a = first < second ? second : first;
        j.lo_b = random_bound(j.width);
        j.hi_b = j.lo_b + 32'(random_below(64));
      end
      default: begin
        j.lo_a = first;
        j.hi_a = first;
        j.lo_b = second;
        j.hi_b = second;
      end
    endcase
  endfunction

  // Queue a job's commands and, unless held back, its beats
  task automatic queue_job(cse_job j, bit send_ranges, bit send_beats);
    cse_command_t commands[$];
    logic [127:0] beats[$];
    job_commands(j, commands);
    if (!send_ranges)
      commands = commands[2:$];
    if (chance(10))
      cmd_queue.push_back('{6'h10 + 6'(random_below(16)), {next_random(random_state), next_random(random_state)}});
    foreach (commands[i])
      cmd_queue.push_back(commands[i]);
    job_order.push_back(j);
    if (send_beats) begin
      pack_beats(j, beats);
      foreach (beats[i])
        beat_queue.push_back(beats[i]);
    end
  endtask

  task automatic queue_beats(cse_job j);
    logic [127:0] beats[$];
    pack_beats(j, beats);
    foreach (beats[i])
      beat_queue.push_back(beats[i]);
  endtask

  function automatic int unsigned odd_count(int unsigned limit);
    int unsigned count = 1 + random_below(limit);
    if (count % 128 == 0)
      count++;
    return count;
  endfunction

  task automatic print_figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endtask

  task automatic expect_equal(string what, int seen, int expected);
    if (seen != expected)
      fail($sformatf("%s: %0d, expected %0d", what, seen, expected));
  endtask

  // Every width and predicate kind, range edge cases, in-list clearing
  task automatic test_widths();
    cse_job j;
    beat_percent = 75;
    beats_gated = 1'b1;
    ready_percent = 85;
    for (int unsigned w = 1; w <= 32; w++) begin
      for (int pass = 0; pass < (w <= 10 ? 2 : 1); pass++) begin
        j = new_job(w, pass == 1 ? KIND_INLIST : KIND_RANGE, odd_count(w <= 8 ? 700 : 300));
        set_bounds(j, w + random_below(9));
        if (j.kind == KIND_RANGE && chance(50))
          observable_codes(j);
        else if (j.kind == KIND_RANGE && chance(50))
          random_edge_codes(j, next_random(random_state));
        else
          random_codes(j, next_random(random_state));
        if (j.kind == KIND_INLIST && chance(50))
          for (int n = 0; n < 16; n++)
            if (chance(60))
              j.inlist[64 * n +: 64] = '0;
        queue_job(j, w % 5 != 0, 1'b1);
      end
    end
    wait_idle(20000);

    // In-list vector cleared by each start, bounds kept
    j = new_job(10, KIND_INLIST, 900);
    random_codes(j, next_random(random_state));
    j.inlist = '1;
    queue_job(j, 1'b1, 1'b1);
    j = new_job(10, KIND_INLIST, 901);
    random_codes(j, next_random(random_state));
    j.inlist = '0;
    j.inlist[64 * 5 +: 64] = 64'hFFFF_0000_FFFF_0001;
    queue_job(j, 1'b1, 1'b1);
    j = new_job(10, KIND_INLIST, 333);
    random_codes(j, next_random(random_state));
    j.inlist = '0;
    queue_job(j, 1'b0, 1'b1);
    j = new_job(12, KIND_RANGE, 500);
    j.lo_a = 32'd100;
    j.hi_a = 32'd2000;
    j.lo_b = 32'd3000;
    j.hi_b = 32'd3000;
    random_edge_codes(j, next_random(random_state));
    queue_job(j, 1'b1, 1'b1);
    for (int n = 0; n < 3; n++) begin
      j = new_job(12, KIND_RANGE, odd_count(400));
      j.lo_a = 32'd100;
      j.hi_a = 32'd2000;
      j.lo_b = 32'd3000;
      j.hi_b = 32'd3000;
      random_edge_codes(j, next_random(random_state));
      queue_job(j, 1'b0, 1'b1);
    end
    wait_idle(20000);
    expect_equal("stage_free after every job ended", seen_stage_free, 1024);
    test_tails();
  endtask

  // Both ranges one value each, x with most bits set and y its complement,
  // and most codes equal to one of them: a wrong code bit then clears the
  // code's result bit whatever its position.
  function automatic void observable_codes(cse_job j);
    bit [31:0] mask = width_mask(j.width);
    j.lo_a = (next_random(random_state) | next_random(random_state)) & mask;
    j.hi_a = j.lo_a;
    j.lo_b = ~j.lo_a & mask;
    j.hi_b = j.lo_b;
    j.codes.delete();
    for (int unsigned i = 0; i < j.count; i++) begin
      int unsigned pick = random_below(8);
      j.codes.push_back(pick < 4 ? j.lo_a : (pick < 7 ? j.lo_b : next_random(random_state) & mask));
    end
  endfunction

  // Job ends a few codes past a word, visible codes at every width, tiny jobs
  task automatic test_tails();
    cse_job j;
    ready_percent = 50;
    beat_percent = 90;
    beats_gated = 1'b1;
    for (int unsigned w = 1; w <= 32; w++) begin
      j = new_job(w, w <= 10 && w % 2 == 1 ? KIND_INLIST : KIND_RANGE,
                  128 * (1 + random_below(2)) + 1 + random_below(15));
      if (j.kind == KIND_RANGE)
        observable_codes(j);
      else
        random_codes(j, next_random(random_state));
      queue_job(j, 1'b1, 1'b1);
    end
    for (int n = 0; n < 16; n++) begin
      int unsigned w = 1 + random_below(32);
      j = new_job(w, w <= 10 && chance(50) ? KIND_INLIST : KIND_RANGE, 1 + random_below(20));
      set_bounds(j, 8);
      random_edge_codes(j, next_random(random_state));
      if (j.kind == KIND_INLIST)
        j.inlist = {32{next_random(random_state)}};
      queue_job(j, chance(50), 1'b1);
    end
    wait_idle(20000);
  endtask

  // All-ones codes at every width: each byte shift the scheduler makes then
  // carries a 1 on every window bit the lanes take, and a lost bit clears
  // the code's result bit. Random codes follow from the second range.
  task automatic test_shifts();
    cse_job j;
    beat_percent = 90;
    beats_gated = 1'b1;
    ready_percent = 90;
    for (int unsigned w = 1; w <= 32; w++) begin
      j = new_job(w, KIND_RANGE, 384 + random_below(128));
      j.lo_a = width_mask(w);
      j.hi_a = j.lo_a;
      j.lo_b = next_random(random_state) & j.lo_a;
      j.hi_b = j.lo_b;
      j.codes.delete();
      for (int unsigned i = 0; i < j.count; i++)
        j.codes.push_back(i < 256 || chance(50) ? j.lo_a : j.lo_b);
      queue_job(j, 1'b1, 1'b1);
    end
    wait_idle(20000);
    expect_equal("stage_free after every job ended", seen_stage_free, 1024);
  endtask

  // Each width through every job length of its step period, twice, with
  // codes of all ones and all zeros in turn and the phase swapped on the
  // second pass. The steps repeat every 128 / gcd(w, 128) codes. Where LANES
  // codes fit in a beat, a job's length decides its last steps and any split
  // step. Wider steps take the codes that end in one beat, so one job of a
  // period holds them all. Every window bit that a lane takes through a byte
  // shift then carries both values, and a wrong bit makes its code match
  // neither range.
  task automatic test_sweep();
    cse_job j;
    int unsigned period;
    int unsigned first_length;
    int unsigned jobs = 0;
    beat_percent = 100;
    beats_gated = 1'b1;
    ready_percent = 95;
    for (int phase = 0; phase < 2; phase++) begin
      for (int unsigned w = 1; w <= 32; w++) begin
        period = 128;
        for (int unsigned v = w; v % 2 == 0; v = v / 2)
          period = period / 2;
        first_length = LANES * w <= 128 ? 1 : period;
        for (int unsigned length = first_length; length <= period; length++) begin
          j = new_job(w, KIND_RANGE, length);
          j.lo_a = width_mask(w);
          j.hi_a = j.lo_a;

          // At w = 1 a flipped code is the other value, so range B stays empty
          j.lo_b = w == 1 ? 32'd1 : 32'd0;
          j.hi_b = 32'd0;
          j.codes.delete();
          for (int unsigned i = 0; i < length; i++)
            j.codes.push_back((i + phase) % 2 == 0 ? j.lo_a : 32'd0);
          queue_job(j, length == first_length, 1'b1);
          jobs++;
        end
      end
      wait_idle(40000);
    end
    $display("sweep: %0d jobs", jobs);
    expect_equal("stage_free after every job ended", seen_stage_free, 1024);
  endtask

  // Result rate measured between the first and the last full word
  function automatic real word_rate(job_record record);
    int full_words = record.word_cycles.size() - 1;
    int first = record.word_cycles[0];
    int last = record.word_cycles[full_words - 1];
    return 128.0 * real'(full_words - 1) / real'(last - first);
  endfunction

  task automatic measure_rate(int unsigned width, int unsigned words, bit prefill, string figure);
    cse_job j;
    job_record record;
    real expected;
    real measured;
    j = new_job(width, width <= 10 ? KIND_INLIST : KIND_RANGE, 128 * words + 57);
    set_bounds(j, 8);
    random_codes(j, next_random(random_state));
    if (prefill) begin
      queue_beats(j);
      while (beat_queue.size() > 0)
        @(posedge clk);
      wait_cycles(10);
      queue_job(j, 1'b1, 1'b0);
    end else begin
      queue_job(j, 1'b1, 1'b1);
    end
    while (records.size() == 0)
      @(posedge clk);
    record = records[0];
    wait_idle(20000);
    if (record.word_cycles.size() < 4) begin
      fail("too few words to measure the rate");
      return;
    end
    measured = word_rate(record);
    expected = 128.0 / real'(width);
    if (expected > real'(LANES))
      expected = real'(LANES);
    print_figure(figure, measured);
    if (measured < expected * 0.995 || measured > expected * 1.005)
      fail($sformatf("w %0d: %0.3f codes a cycle, expected %0.3f", width, measured, expected));
  endtask

  // Beat to free-space change with no job, beat to first result word
  task automatic measure_latency(kind_e kind, string suffix);
    cse_job j;
    int beat_cycle;
    int latency;
    beats_enabled = 1'b0;
    j = new_job(8, kind, 16);
    set_bounds(j, 7);
    random_codes(j, next_random(random_state));
    queue_beats(j);
    free_change_cycle = -1;
    beats_enabled = 1'b1;
    while (beat_queue.size() > 0)
      @(posedge clk);
    beat_cycle = last_beat_cycle;
    wait_cycles(20);
    latency = free_change_cycle - beat_cycle;
    print_figure({"slice_beat_to_free_cycles", suffix}, latency);
    if (free_change_cycle < 0 || latency > BEAT_TO_FREE_LIMIT)
      fail($sformatf("stage_free changed %0d cycles after the beat, limit %0d", latency, BEAT_TO_FREE_LIMIT));
    queue_job(j, 1'b1, 1'b0);
    wait_idle(200);

    beats_enabled = 1'b0;
    random_codes(j, next_random(random_state));
    queue_job(j, 1'b1, 1'b1);
    while (records.size() == 0 || cmd_queue.size() > 0)
      @(posedge clk);
    wait_cycles(8);
    valid_rise_cycle = -1;
    beats_enabled = 1'b1;
    while (beat_queue.size() > 0)
      @(posedge clk);
    beat_cycle = last_beat_cycle;
    wait_cycles(40);
    latency = valid_rise_cycle - beat_cycle;
    print_figure({"slice_beat_to_result_cycles", suffix}, latency);
    if (lane_result_latency < 0)
      lane_result_latency = latency;
    if (valid_rise_cycle < 0 || latency > BEAT_TO_RESULT_LIMIT)
      fail($sformatf("result word %0d cycles after the beat, limit %0d", latency, BEAT_TO_RESULT_LIMIT));
    wait_idle(200);
  endtask

  // Beat to first result word of a one-beat job on the table path, which
  // keeps the pipeline depth of the lanes at w = 8
  task automatic measure_table_latency(int unsigned width, kind_e kind);
    cse_job j;
    int beat_cycle;
    int latency;
    beats_enabled = 1'b0;
    j = new_job(width, kind, 128 / width);
    j.lo_a = 32'd0;
    j.hi_a = 32'd0;
    j.lo_b = width_mask(width);
    j.hi_b = width_mask(width);
    random_codes(j, next_random(random_state));
    queue_job(j, 1'b1, 1'b1);
    while (records.size() == 0 || cmd_queue.size() > 0)
      @(posedge clk);
    wait_cycles(8);
    valid_rise_cycle = -1;
    beats_enabled = 1'b1;
    while (beat_queue.size() > 0)
      @(posedge clk);
    beat_cycle = last_beat_cycle;
    wait_cycles(40);
    latency = valid_rise_cycle - beat_cycle;
    print_figure($sformatf("slice_w%0d_beat_to_result_cycles", width), latency);
    if (valid_rise_cycle < 0 || latency > lane_result_latency)
      fail($sformatf("w %0d: result word %0d cycles after the beat, %0d at w = 8",
                     width, latency, lane_result_latency));
    wait_idle(200);
  endtask

  // One long job on the table path from staged beats. The rate is taken over
  // whole groups of 20 words in the job's middle, so that a credit stall
  // that repeats every 4 or 5 words gives its exact figure at any phase.
  task automatic measure_table_rate(int unsigned width, real expected, string figure);
    cse_job j;
    job_record record;
    int first;
    int span;
    int cycles;
    real measured;
    j = new_job(width, width == 1 ? KIND_RANGE : KIND_INLIST,
                TABLE_RATE_BEATS * (128 / width) + 64 / width + 3);
    j.lo_a = 32'd0;
    j.hi_a = 32'd0;
    j.lo_b = 32'd1 + random_below(3);
    j.hi_b = width_mask(width);
    random_codes(j, next_random(random_state));
    queue_beats(j);
    while (beat_queue.size() > 0)
      @(posedge clk);
    wait_cycles(10);
    queue_job(j, 1'b1, 1'b0);
    while (records.size() == 0)
      @(posedge clk);
    record = records[0];

    // Window for the power estimate at w = 1, in the job's middle
    if (width == 1) begin
      while (record.word_cycles.size() < 8)
        @(posedge clk);
      $display("FIGURE table_w1_power_start_ns %0.1f", $realtime);
      while (record.word_cycles.size() < 808)
        @(posedge clk);
      $display("FIGURE table_w1_power_end_ns %0.1f", $realtime);
    end

    wait_idle(20000);
    first = 8;
    span = (record.word_cycles.size() - first - 2) / 20 * 20;
    if (span < 200) begin
      fail($sformatf("w %0d: %0d words, too few to measure the rate", width, record.word_cycles.size()));
      return;
    end
    cycles = record.word_cycles[first + span] - record.word_cycles[first];
    measured = 128.0 * real'(span) / real'(cycles);
    $display("rate w=%0d: %0.3f codes/cycle, %0d words in %0d cycles (%0.3f beats a cycle), specification %0.3f",
             width, measured, span, cycles, measured * real'(width) / 128.0, expected);
    print_figure(figure, measured);
    if (measured < expected - TABLE_RATE_ROUNDING)
      fail($sformatf("w %0d: %0.3f codes a cycle, below the specification's %0.3f",
                     width, measured, expected));
  endtask

  task automatic test_rate();
    ready_percent = 100;
    beat_percent = 100;
    beats_gated = 1'b0;
    measure_latency(KIND_RANGE, "");
    measure_latency(KIND_INLIST, "_inlist");
    measure_table_latency(1, KIND_RANGE);
    measure_table_latency(2, KIND_INLIST);
    measure_rate(9, 90, 1'b0, "slice_w9_codes_per_cycle");
    measure_rate(10, 40, 1'b0, "slice_w10_codes_per_cycle");
    measure_rate(4, 60, 1'b1, "slice_w4_codes_per_cycle");
    measure_table_rate(1, TABLE_W1_CODES_PER_CYCLE, "slice_w1_codes_per_cycle");
    measure_table_rate(2, TABLE_W2_CODES_PER_CYCLE, "slice_w2_codes_per_cycle");
    measure_rate(32, 12, 1'b0, "slice_w32_codes_per_cycle");
  endtask

  // Lowest stage_free over a short window
  task automatic window_free(output int lowest);
    lowest = 2048;
    repeat (8) begin
      @(posedge clk);
      if (seen_stage_free < lowest)
        lowest = seen_stage_free;
    end
  endtask

  // Back-to-back range and in-list jobs at w = 8, a beat every cycle
  task automatic test_back_to_back();
    cse_job j;
    int total_codes = 0;
    int free_early;
    int free_late;
    int jobs = 12;
    ready_percent = 100;
    beat_percent = 100;
    beats_gated = 1'b0;
    beats_enabled = 1'b0;
    pending_checks = 0;
    for (int n = 0; n < jobs; n++) begin
      int unsigned beats = n == 0 ? 120 : (n == jobs - 1 ? 100 : 30 + random_below(40));
      j = new_job(8, n % 3 == 1 ? KIND_RANGE : (n % 2 == 0 ? KIND_INLIST : KIND_RANGE), 16 * beats);
      j.tag = 6'(n);
      set_bounds(j, n);
      random_codes(j, next_random(random_state));
      if (n % 4 == 2)
        j.inlist[64 * 3 +: 64 * 5] = '0;
      total_codes += j.count;
      queue_job(j, n % 5 != 3, 1'b1);
    end
    while (records.size() == 0)
      @(posedge clk);
    beats_enabled = 1'b1;
    wait_cycles(60);
    window_free(free_early);
    while (beat_queue.size() > 40)
      @(posedge clk);
    window_free(free_late);
    wait_idle(20000);
    print_figure("slice_w8_lost_scan_cycles", free_early - free_late);
    if (free_early != free_late)
      fail($sformatf("ring level went from %0d to %0d beats across job boundaries",
                     1024 - free_early, 1024 - free_late));
    if (first_result_cycle >= 0)
      print_figure("slice_w8_codes_per_cycle",
                   real'(total_codes) / real'(last_result_cycle - first_result_cycle));
    if (pending_checks == 0)
      fail("no cycle with a pending job was seen");
    test_table_changes(100);
    test_table_changes(80);
  endtask

  // Jobs back to back across changes between the lanes and the table path,
  // of width and of predicate kind, while the beats stream as the ring
  // allows. Table jobs often match code 0, so their padding would match.
  task automatic test_table_changes(int ready);
    int unsigned widths[17] = '{17, 1, 2, 3, 1, 32, 2, 1, 2, 1, 8, 2, 9, 1, 4, 2, 1};
    bit          inlists[17] = '{0, 0, 1, 0, 1, 0, 0, 1, 1, 0, 1, 0, 0, 0, 1, 1, 0};
    cse_job j;
    ready_percent = ready;
    beat_percent = 100;
    beats_gated = 1'b1;
    beats_enabled = 1'b1;
    foreach (widths[n]) begin
      j = new_job(widths[n], inlists[n] ? KIND_INLIST : KIND_RANGE, odd_count(widths[n] <= 2 ? 1600 : 700));
      set_bounds(j, random_below(9));
      if (widths[n] <= 2 && chance(60)) begin
        j.lo_a = 32'd0;
        j.hi_a = 32'd0;
      end
      random_codes(j, next_random(random_state));
      if (j.kind == KIND_INLIST && chance(60))
        j.inlist[0] = 1'b1;
      queue_job(j, n % 4 != 3, 1'b1);
    end
    wait_idle(20000);
  endtask

  // One bound bit at a time on all lanes: a low bound of bit b alone must
  // exclude every 8-bit code below it, a high bound of bit b alone must let
  // them all through, and the other range stays empty so it hides nothing.
  task automatic queue_bound_job(bit [31:0] lo_a, bit [31:0] hi_a, bit [31:0] lo_b, bit [31:0] hi_b,
                                 int unsigned width = 8);
    cse_job j = new_job(width, KIND_RANGE, width == 8 ? 64 + random_below(3) : 128 / width);
    j.lo_a = lo_a;
    j.hi_a = hi_a;
    j.lo_b = lo_b;
    j.hi_b = hi_b;
    random_edge_codes(j, next_random(random_state));
    queue_job(j, 1'b1, 1'b1);
  endtask

  task automatic test_bounds();
    ready_percent = 100;
    beat_percent = 100;
    beats_gated = 1'b1;
    for (int b = 0; b < 32; b++) begin
      queue_bound_job(32'd1 << b, 32'hFFFF_FFFF, 32'd1 << b, 32'hFFFF_FFFF);
      queue_bound_job(32'd0, 32'd1 << b, 32'hFFFF_FFFF, 32'd0);
      queue_bound_job(32'hFFFF_FFFF, 32'd0, 32'd0, 32'd1 << b);
    end
    queue_bound_job(32'd0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'd0);
    queue_bound_job(32'hFFFF_FFFF, 32'd0, 32'd0, 32'hFFFF_FFFF);
    queue_bound_job(32'd0, 32'd0, 32'hFFFF_FFFF, 32'd0);
    queue_bound_job(32'hFFFF_FFFF, 32'd0, 32'd0, 32'd0);
    wait_idle(20000);
    test_table_bounds();
    test_table_tails();
  endtask

  // Range tables of 1- and 2-bit jobs. A single bound bit above bit 1 puts a
  // low or a high bound above every code, although the bound's low two bits
  // are zero. Every pair of low two bits follows, in range A and in range B.
  task automatic test_table_bounds();
    for (int b = 0; b < 32; b++) begin
      queue_bound_job(32'd1 << b, 32'hFFFF_FFFF, 32'd1 << b, 32'hFFFF_FFFF, 2);
      queue_bound_job(32'd0, 32'd1 << b, 32'hFFFF_FFFF, 32'd0, 2);
      queue_bound_job(32'hFFFF_FFFF, 32'd0, 32'd0, 32'd1 << b, 2);
    end
    for (int unsigned w = 1; w <= 2; w++) begin
      for (int unsigned low = 0; low < 4; low++) begin
        for (int unsigned high = 0; high < 4; high++) begin
          queue_bound_job(low, high, 32'hFFFF_FFFF, 32'd0, w);
          queue_bound_job(32'hFFFF_FFFF, 32'd0, low, high, w);
        end
      end
    end
    wait_idle(20000);
  endtask

  // Job whose last beat carries ones past its last code, as a segment's
  // padding may
  task automatic queue_padded_job(cse_job j, bit ones);
    logic [127:0] beats[$];
    int unsigned used = (j.count * j.width) % 128;
    int last;
    queue_job(j, 1'b1, 1'b0);
    pack_beats(j, beats);
    last = beats.size() - 1;
    if (ones && used != 0)
      beats[last] = beats[last] | (~128'd0 << used);
    foreach (beats[i])
      beat_queue.push_back(beats[i]);
  endtask

  // Jobs at w = 1 and 2 ending at every place of interest in a word, with a
  // predicate that matches code 0, and with all-ones padding also the
  // all-ones code. The padding then matches, so a lookup left unmasked past
  // the last code shows in the last word.
  task automatic test_table_tails();
    int unsigned counts[8] = '{1, 63, 64, 65, 127, 128, 129, 255};
    cse_job j;
    for (int unsigned w = 1; w <= 2; w++) begin
      for (int kind = 0; kind < 2; kind++) begin
        foreach (counts[c]) begin
          for (int ones = 0; ones < 2; ones++) begin
            j = new_job(w, kind == 1 ? KIND_INLIST : KIND_RANGE, counts[c]);
            random_codes(j, next_random(random_state));
            j.lo_a = 32'd0;
            j.hi_a = 32'd0;
            j.lo_b = ones == 1 ? width_mask(w) : 32'hFFFF_FFFF;
            j.hi_b = ones == 1 ? 32'hFFFF_FFFF : 32'd0;
            if (j.kind == KIND_INLIST) begin
              j.inlist[1023:4] = '0;
              j.inlist[0] = 1'b1;
              j.inlist[width_mask(w)] = ones == 1;
            end
            queue_padded_job(j, ones == 1);
          end
        end
      end
    end
    wait_idle(20000);
  endtask

  // Random widths with result back-pressure and long stalls
  task automatic test_stall();
    cse_job j;
    ready_percent = 55;
    ready_stalls = 1'b1;
    beat_percent = 90;
    beats_gated = 1'b1;
    for (int n = 0; n < 36; n++) begin
      int unsigned w = 1 + random_below(32);
      j = new_job(w, w <= 10 && chance(50) ? KIND_INLIST : KIND_RANGE, odd_count(w < 6 ? 1500 : 500));
      set_bounds(j, random_below(8));
      random_codes(j, next_random(random_state));
      queue_job(j, 1'b1, 1'b1);
    end
    wait_idle(40000);
    ready_stalls = 1'b0;
    stall_remaining = 0;

    // Jobs ending a few codes past a word, with result_ready held while the
    // word ahead of the last two waits, so the job's last words queue
    ready_percent = 100;
    beat_percent = 100;
    tail_stalls = 1'b1;
    for (int unsigned w = 1; w <= 32; w++) begin
      j = new_job(w, w <= 10 && chance(50) ? KIND_INLIST : KIND_RANGE,
                  128 * (2 + random_below(3)) + 1 + random_below(15));
      if (j.kind == KIND_RANGE)
        observable_codes(j);
      else
        random_codes(j, next_random(random_state));
      queue_job(j, 1'b1, 1'b1);
    end
    wait_idle(20000);
    tail_stalls = 1'b0;
    test_valid_before_ready();
  endtask

  // result_valid must not wait for result_ready. One job of a single word
  // runs twice from staged beats on an idle slice, with result_ready held at
  // 1 and then at 0 from before the start, and the word must be presented in
  // the same cycle after the start both times.
  task automatic test_valid_before_ready();
    cse_job j;
    cse_command_t commands[$];
    int rise[2];
    int start_cycle;
    j = new_job(8, KIND_RANGE, 128);
    set_bounds(j, 7);
    random_codes(j, next_random(random_state));
    job_commands(j, commands);
    beat_percent = 100;
    beats_gated = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      ready_percent = pass == 0 ? 100 : 0;
      queue_beats(j);
      while (beat_queue.size() > 0)
        @(posedge clk);
      wait_cycles(10);
      valid_rise_cycle = -1;
      foreach (commands[i])
        cmd_queue.push_back(commands[i]);
      job_order.push_back(j);
      while (records.size() == 0)
        @(posedge clk);
      start_cycle = last_start_cycle;
      wait_cycles(READY_HOLD_CYCLES);
      rise[pass] = valid_rise_cycle < 0 ? -1 : valid_rise_cycle - start_cycle;
      ready_percent = 100;
      wait_idle(200);
    end
    if (rise[0] < 0)
      fail("no result word with result_ready at 1");
    else if (rise[1] < 0)
      fail($sformatf("no result word within %0d cycles with result_ready at 0", READY_HOLD_CYCLES));
    else if (rise[1] != rise[0])
      fail($sformatf("result_valid rose %0d cycles after the start with result_ready at 0, %0d with it at 1",
                     rise[1], rise[0]));
    else
      $display("result_valid rose %0d cycles after the start with result_ready at 1 and at 0", rise[0]);
  endtask

  // Staging overflow, later starts, restart
  task automatic test_overflow();
    cse_job j;
    cse_job active;
    int limit;
    ready_percent = 100;
    beat_percent = 100;
    beats_gated = 1'b0;
    beats_enabled = 1'b1;

    // Fill with no job: 1,024 beats fit, the next one overflows
    for (int n = 0; n < 1024; n++)
      beat_queue.push_back(random_beat());
    while (beat_queue.size() > 0)
      @(posedge clk);
    wait_cycles(10);
    expect_equal("stage_free with a full ring", seen_stage_free, 0);
    if (seen_overflow)
      fail("overflow with 1,024 beats in the ring");
    overflow_allowed = 1'b1;
    beat_queue.push_back(random_beat());
    wait_cycles(2 + BEAT_TO_FREE_LIMIT);
    if (!seen_overflow)
      fail("no overflow after beat 1,025");

    // A start in overflow ends at once with error
    j = new_job(8, KIND_RANGE, 200);
    j.tag = 6'd40;
    random_codes(j, 1);
    queue_job(j, 1'b1, 1'b0);
    wait_idle(100);

    // Restart
    cmd_queue.push_back('{CMD_RESTART, 64'd0});
    wait_idle(100);
    overflow_allowed = 1'b0;
    expect_equal("stage_free after restart", seen_stage_free, 1024);
    if (seen_overflow)
      fail("overflow after restart");

    // Restart with no overflow only empties the ring
    for (int n = 0; n < 20; n++)
      beat_queue.push_back(random_beat());
    while (beat_queue.size() > 0)
      @(posedge clk);
    wait_cycles(8);
    expect_equal("stage_free with 20 beats", seen_stage_free, 1004);
    beats_enabled = 1'b0;
    j = new_job(16, KIND_RANGE, 333);
    j.tag = 6'd41;
    set_bounds(j, 7);
    random_codes(j, 2);
    queue_beats(j);
    cmd_queue.push_back('{CMD_RESTART, 64'd0});
    while (cmd_queue.size() > 0)
      @(posedge clk);
    beats_enabled = 1'b1;
    queue_job(j, 1'b1, 1'b0);
    wait_idle(2000);

    // Restart under an active job that has read every beat, with a job pending
    test_restart_running();

    // Overflow with an active and a pending job
    ready_percent = 0;
    active = new_job(8, KIND_RANGE, 16 * 3000);
    active.tag = 6'd42;
    set_bounds(active, 7);
    random_codes(active, 3);
    queue_job(active, 1'b1, 1'b0);
    j = new_job(4, KIND_INLIST, 100);
    j.tag = 6'd43;
    random_codes(j, 4);
    queue_job(j, 1'b1, 1'b0);
    j = new_job(4, KIND_RANGE, 10);
    j.tag = 6'd46;
    random_codes(j, 7);
    queue_job(j, 1'b0, 1'b0);
    queue_beats(active);
    overflow_allowed = 1'b1;
    limit = cycle + 4000;
    while (!seen_overflow && cycle < limit)
      @(posedge clk);
    if (!seen_overflow)
      fail("no overflow with the result port held");
    wait_cycles(20);

    // Later start in overflow
    j = new_job(8, KIND_RANGE, 50);
    j.tag = 6'd44;
    random_codes(j, 5);
    queue_job(j, 1'b1, 1'b0);
    wait_cycles(40);
    beat_queue.delete();
    ready_percent = 70;
    wait_idle(8000);
    if (!seen_overflow)
      fail("overflow not held");

    // Restart and a clean job
    cmd_queue.push_back('{CMD_RESTART, 64'd0});
    wait_idle(100);
    overflow_allowed = 1'b0;
    expect_equal("stage_free after restart", seen_stage_free, 1024);
    j = new_job(7, KIND_INLIST, 1000);
    j.tag = 6'd45;
    random_codes(j, 6);
    queue_job(j, 1'b1, 1'b1);
    wait_idle(2000);

    test_overflow_pending();
    test_restart_before_abort(1, 6'd51, 6'd52);
    test_restart_before_abort(8, 6'd53, 6'd54);
    test_inlist_drop();
    test_restart_full_ring();
    test_restart_reading();
  endtask

  // The rank sends a job's beats again from the first one that a restart
  // dropped, once the restart has transferred
  task automatic resend_after_restart(logic [127:0] beats[$], int first, int dropped);
    beat_queue.delete();
    for (int n = first; n < beats.size(); n++)
      beat_queue.push_back(beats[n]);
    delivered -= dropped;
    beats_enabled = 1'b1;
  endtask

  // A job that a restart left running must give every word without error
  function automatic void expect_whole_job(string what, job_record record, int test_start);
    if (overflow_rise_cycle > test_start)
      fail($sformatf("%s: overflow rose %0d cycles after the restart transferred", what,
                     overflow_rise_cycle - restart_cycle));
    if (record.word_cycles.size() != word_count(record.job) || record.aborted || record.ended_error)
      fail($sformatf("%s: job %0d gave %0d words (aborted %0d, error %0d), expected %0d without error",
                     what, record.job.tag, record.word_cycles.size(), record.aborted,
                     record.ended_error, word_count(record.job)));
  endfunction

  // A restart with no overflow held, at a full ring and with a beat in its
  // transfer cycle ("Staging overflow"): that beat is dropped with the ring,
  // overflow stays 0, and the active job goes on with the beats that follow.
  // The result port is held until the ring is full, so the job has read
  // exactly the beats taken less 1,024. The rank then sends the job's beats
  // again from the first one that the restart dropped, so the job must give
  // every word of its whole stream and end without error.
  task automatic test_restart_full_ring();
    cse_job j;
    job_record record;
    logic [127:0] beats[$];
    int taken;
    int first_dropped;
    int test_start;
    int limit;
    overflow_allowed = 1'b0;
    ready_percent = 0;
    beat_percent = 100;
    beats_gated = 1'b0;
    beats_fit = 1'b1;
    beats_enabled = 1'b1;
    test_start = cycle;
    j = new_job(19, KIND_RANGE, 12833);
    j.tag = 6'd55;
    set_bounds(j, 7);
    random_codes(j, 12);
    pack_beats(j, beats);
    queue_job(j, 1'b1, 1'b0);
    foreach (beats[i])
      beat_queue.push_back(beats[i]);
    while (records.size() == 0)
      @(posedge clk);
    record = records[0];

    // one beat in each cycle with stage_free at 1 or more, until it reads 0
    limit = cycle + 4000;
    while (seen_stage_free != 0 && cycle < limit)
      @(posedge clk);
    beats_enabled = 1'b0;
    expect_equal("stage_free with the result port held", seen_stage_free, 0);
    taken = beats.size() - beat_queue.size();
    repeat (10) begin
      @(posedge clk);
      expect_equal("stage_free at a full ring with no beat sent", seen_stage_free, 0);
    end
    if (seen_overflow)
      fail("overflow at a full ring before any beat was dropped");

    // Restart; the driver sends a beat in its transfer cycle
    first_dropped = taken - 1024;
    beats_fit = 1'b0;
    cmd_queue.push_back('{CMD_RESTART, 64'd0});
    while (cmd_queue.size() > 0)
      @(posedge clk);
    resend_after_restart(beats, first_dropped, 1024);
    ready_percent = 100;
    wait_idle(8000);
    expect_whole_job("restart at a full ring", record, test_start);
    $display("restart at a full ring: %0d beats taken, %0d read before the restart, job %0d gave %0d words",
             taken, first_dropped, j.tag, record.word_cycles.size());
  endtask

  // A restart with no overflow held while the active job reads the ring one
  // beat a cycle. The beats read up to the transfer cycle stay with the job,
  // and none is read from the emptied ring after it. stage_free before the
  // transfer tells whether the beat in the transfer cycle was taken, and
  // stage_free in the next cycle how many beats were left unread, so the
  // rank goes on from the first beat that the job had not read. A beat read
  // after the transfer would show as a beat given twice in the words.
  task automatic test_restart_reading();
    cse_job j;
    job_record record;
    logic [127:0] beats[$];
    int sent;
    int first_unread;
    int test_start;
    overflow_allowed = 1'b0;
    ready_percent = 100;
    beat_percent = 100;
    beats_gated = 1'b0;
    beats_fit = 1'b0;
    beats_enabled = 1'b1;
    test_start = cycle;
    j = new_job(8, KIND_RANGE, 16 * 1200);
    j.tag = 6'd56;
    j.lo_a = 32'd0;
    j.hi_a = 32'd127;
    j.lo_b = 32'hFFFF_FFFF;
    j.hi_b = 32'd0;
    random_codes(j, 13);
    pack_beats(j, beats);

    // 400 of the job's beats wait in the ring before its start
    for (int n = 0; n < beats.size(); n++)
      beat_queue.push_back(beats[n]);
    while (beats.size() - beat_queue.size() < 400)
      @(posedge clk);
    beats_enabled = 1'b0;
    wait_cycles(2);
    queue_job(j, 1'b1, 1'b0);
    beats_enabled = 1'b1;
    while (records.size() == 0)
      @(posedge clk);
    record = records[0];
    wait_cycles(120);

    cmd_queue.push_back('{CMD_RESTART, 64'd0});
    while (cmd_queue.size() > 0)
      @(posedge clk);
    beats_enabled = 1'b0;
    sent = beats.size() - beat_queue.size();
    wait_cycles(2);
    if (restart_free_before < 0 || restart_free_after < 0)
      fail("bench error: stage_free around the restart was not sampled");
    first_unread = sent + (restart_free_before != 0 ? 1 : 0) - (1024 - restart_free_after);
    if (first_unread < 16 || first_unread >= sent)
      fail($sformatf("bench error: %0d beats read of %0d sent, the job was not reading at the restart",
                     first_unread, sent));
    resend_after_restart(beats, first_unread, sent - first_unread);
    wait_idle(8000);
    expect_whole_job("restart while reading", record, test_start);
    $display("restart while reading: %0d beats sent, %0d read up to the transfer, job %0d gave %0d words",
             sent, first_unread, j.tag, record.word_cycles.size());
  endtask

  task automatic send_inlist(bit [1023:0] vector);
    for (int n = 0; n < 16; n++)
      if (vector[64 * n +: 64] != '0)
        cmd_queue.push_back('{6'(CMD_INLIST + n), vector[64 * n +: 64]});
  endtask

  function automatic bit [63:0] random_word();
    return {next_random(random_state), next_random(random_state)};
  endfunction

  // Job at w = 10 whose codes run 0 to 1,023 in order, so that its words
  // show the whole vector. The model must give it the vector the test
  // expects, or the test would judge nothing.
  task automatic start_vector_job(bit [5:0] tag, bit [1023:0] expected, bit send_beats, output cse_job j);
    j = new_job(10, KIND_INLIST, 1024);
    j.tag = tag;
    j.codes.delete();
    for (int unsigned i = 0; i < j.count; i++)
      j.codes.push_back(i);
    cmd_queue.push_back('{CMD_START, start_command(j)});
    job_order.push_back(j);
    if (send_beats)
      queue_beats(j);
    while (cmd_queue.size() > 0)
      @(posedge clk);
    if (records.size() == 0 || records[records.size() - 1].job.tag != tag
        || records[records.size() - 1].job.inlist != expected)
      fail($sformatf("bench error: the model gives job %0d another vector", tag));
  endtask

  // In-list words that no start takes: a discard drops them, and so does a
  // restart in overflow, but a restart outside an overflow keeps them. The
  // words sent right after a clear belong to the next job.
  task automatic test_inlist_drop();
    cse_job first;
    cse_job next;
    bit [1023:0] vector;
    bit [1023:0] later;
    int checks_before;
    ready_percent = 100;
    beat_percent = 100;
    beats_gated = 1'b0;
    beats_enabled = 1'b1;
    checks_before = clear_checks;

    // discard alone
    send_inlist('1);
    cmd_queue.push_back('{CMD_DISCARD, 64'd0});
    start_vector_job(6'd60, '0, 1'b1, next);
    wait_idle(2000);

    // discard, then words at once
    later = '0;
    later[64 * 0 +: 64] = random_word();
    later[64 * 9 +: 64] = random_word();
    send_inlist('1);
    cmd_queue.push_back('{CMD_DISCARD, 64'd0});
    send_inlist(later);
    start_vector_job(6'd61, later, 1'b1, next);
    wait_idle(2000);

    // Discard while the job ahead has been taken but waits for its first
    // beat, so its vector still sits in the other bank
    for (int n = 0; n < 16; n++)
      vector[64 * n +: 64] = random_word();
    send_inlist(vector);
    start_vector_job(6'd62, vector, 1'b0, first);
    send_inlist('1);
    cmd_queue.push_back('{CMD_DISCARD, 64'd0});
    start_vector_job(6'd63, '0, 1'b0, next);
    queue_beats(first);
    queue_beats(next);
    wait_idle(2000);

    // Restart in overflow: words sent before the overflow and during it are
    // dropped, and the words sent right after the restart are kept. The
    // beats wait until the restart has emptied the ring.
    vector = '0;
    vector[511:0] = '1;
    send_inlist(vector);
    while (cmd_queue.size() > 0)
      @(posedge clk);
    overflow_allowed = 1'b1;
    for (int n = 0; n < 1025; n++)
      beat_queue.push_back(random_beat());
    while (beat_queue.size() > 0)
      @(posedge clk);
    wait_cycles(2 + BEAT_TO_FREE_LIMIT);
    if (!seen_overflow)
      fail("no overflow after 1,025 beats with no job");
    vector = '0;
    vector[1023:512] = '1;
    send_inlist(vector);
    beats_enabled = 1'b0;
    cmd_queue.push_back('{CMD_RESTART, 64'd0});
    later = '0;
    later[64 * 3 +: 64] = random_word();
    later[64 * 15 +: 64] = random_word();
    send_inlist(later);
    start_vector_job(6'd0, later, 1'b1, next);
    beats_enabled = 1'b1;
    wait_idle(2000);
    overflow_allowed = 1'b0;

    // restart outside an overflow, with beats in the ring: the words stay
    for (int n = 0; n < 20; n++)
      beat_queue.push_back(random_beat());
    while (beat_queue.size() > 0)
      @(posedge clk);
    vector = '0;
    vector[64 * 1 +: 64] = random_word();
    vector[64 * 6 +: 64] = random_word();
    vector[64 * 14 +: 64] = random_word();
    send_inlist(vector);
    beats_enabled = 1'b0;
    cmd_queue.push_back('{CMD_RESTART, 64'd0});
    start_vector_job(6'd1, vector, 1'b1, next);
    beats_enabled = 1'b1;
    wait_idle(2000);
    expect_equal("cycles checked after an in-list clear", clear_checks - checks_before, 4);
  endtask

  // Codes that match range A [low, high] at one parity of position only, and
  // at about three positions in four of that parity
  function automatic void parity_codes(cse_job j, int unsigned parity, int unsigned low, int unsigned high);
    int unsigned outside = (1 << j.width) - (high - low + 1);
    int unsigned pick;
    j.codes.delete();
    for (int unsigned i = 0; i < j.count; i++) begin
      if (i % 2 == parity && chance(75)) begin
        j.codes.push_back(low + random_below(high - low + 1));
      end else begin
        pick = random_below(outside);
        j.codes.push_back(pick < low ? pick : pick + (high - low + 1));
      end
    end
  endfunction

  // Overflow while the abort step waits for result credits, then a restart,
  // the next segment and its job, all with result_ready still at 0. The
  // aborted job matches only at even positions and the next one only at odd
  // positions, so a word of the aborted job that took the next segment's
  // codes differs from its model in an odd bit.
  task automatic test_restart_before_abort(int unsigned width, bit [5:0] aborted_tag, bit [5:0] next_tag);
    cse_job aborted;
    cse_job next;
    job_record record;
    job_record next_record;
    int unsigned low = width == 1 ? 1 : 16;
    int unsigned high = width == 1 ? 1 : 127;
    int limit;
    ready_percent = 0;
    beat_percent = 100;
    beats_gated = 1'b0;
    beats_enabled = 1'b1;
    aborted = new_job(width, KIND_RANGE, 1400 * (128 / width));
    aborted.tag = aborted_tag;
    aborted.lo_a = low;
    aborted.hi_a = high;
    aborted.lo_b = 32'hFFFF_FFFF;
    aborted.hi_b = 32'd0;
    parity_codes(aborted, 0, low, high);
    queue_job(aborted, 1'b1, 1'b1);
    overflow_allowed = 1'b1;
    while (records.size() == 0)
      @(posedge clk);
    record = records[0];
    limit = cycle + 4000;
    while (!seen_overflow && cycle < limit)
      @(posedge clk);
    if (!seen_overflow)
      fail($sformatf("w %0d: no overflow with the result port held", width));
    beat_queue.delete();
    wait_cycles(20);

    // Restart while the aborted job's last word waits
    cmd_queue.push_back('{CMD_RESTART, 64'd0});
    while (cmd_queue.size() > 0)
      @(posedge clk);
    wait_cycles(8);
    overflow_allowed = 1'b0;
    if (seen_overflow)
      fail($sformatf("w %0d: overflow after restart", width));
    expect_equal("stage_free after restart", seen_stage_free, 1024);

    // Next segment and its job
    next = new_job(width, KIND_RANGE, (width == 1 ? 24 : 40) * (128 / width) + 45);
    next.tag = next_tag;
    next.lo_a = low;
    next.hi_a = high;
    next.lo_b = 32'hFFFF_FFFF;
    next.hi_b = 32'd0;
    parity_codes(next, 1, low, high);
    queue_job(next, 1'b1, 1'b1);
    while (beat_queue.size() > 0 || cmd_queue.size() > 0)
      @(posedge clk);
    next_record = records[records.size() - 1];
    repeat (20) begin
      @(posedge clk);
      if (seen_cmd_ready)
        fail($sformatf("w %0d: cmd_ready while job %0d is pending behind the aborted job", width, next_tag));
    end
    if (record.word_cycles.size() != 0 || record.last_word_cycle >= 0)
      fail($sformatf("w %0d: job %0d sent words while result_ready was 0", width, aborted_tag));
    expect_equal("stage_free with the next segment staged", seen_stage_free, 1024 - beat_count(next));

    ready_percent = 100;
    wait_idle(4000);
    if (record.last_word_cycle < 0 || !record.aborted || !record.ended_error)
      fail($sformatf("w %0d: job %0d did not end by its overflow abort with error", width, aborted_tag));
    if (next_record.job.tag != next_tag || next_record.word_cycles.size() != word_count(next))
      fail($sformatf("w %0d: job %0d gave %0d words, expected %0d", width, next_tag,
                     next_record.word_cycles.size(), word_count(next)));
    $display("restart before the abort step, w = %0d: job %0d ended after %0d words, job %0d gave %0d words",
             width, aborted_tag, record.word_cycles.size(), next_tag, next_record.word_cycles.size());
  endtask

  // Overflow that meets a start while its job is pending and none is
  // active. The beat that overflows follows the start by one cycle, so the
  // flag rises just as the start has been executed. The pending job must
  // end by its own done before the next command transfers.
  task automatic test_overflow_pending();
    cse_job pending;
    cse_job refused;
    cse_command_t commands[$];
    int start_cycle;
    beats_enabled = 1'b1;
    beats_gated = 1'b0;
    beat_percent = 100;
    ready_percent = 100;
    pending = new_job(8, KIND_RANGE, 16 * 16);
    pending.tag = 6'd49;
    set_bounds(pending, 7);
    random_codes(pending, 10);
    refused = new_job(6, KIND_RANGE, 40);
    refused.tag = 6'd50;
    random_codes(refused, 11);

    // a full ring that starts with the pending job's beats
    queue_beats(pending);
    for (int n = 16; n < 1024; n++)
      beat_queue.push_back(random_beat());
    while (beat_queue.size() > 0)
      @(posedge clk);
    wait_cycles(8);
    expect_equal("stage_free with a full ring", seen_stage_free, 0);

    job_commands(pending, commands);
    for (int n = 0; n < commands.size() - 1; n++)
      cmd_queue.push_back(commands[n]);
    while (cmd_queue.size() > 0)
      @(posedge clk);
    overflow_allowed = 1'b1;
    cmd_queue.push_back(commands[commands.size() - 1]);
    job_order.push_back(pending);
    while (cmd_queue.size() > 0)
      @(posedge clk);
    start_cycle = last_start_cycle;
    beat_queue.push_back(random_beat());
    cmd_queue.push_back('{CMD_START, start_command(refused)});
    job_order.push_back(refused);
    wait_cycles(4);
    if (overflow_rise_cycle != start_cycle + 2)
      fail($sformatf("overflow rose %0d cycles after the start transferred, not 2",
                     overflow_rise_cycle - start_cycle));
    wait_idle(200);

    cmd_queue.push_back('{CMD_RESTART, 64'd0});
    wait_idle(100);
    overflow_allowed = 1'b0;
    expect_equal("stage_free after restart", seen_stage_free, 1024);
  endtask

  task automatic test_restart_running();
    cse_job running;
    cse_job waiting;
    logic [127:0] beats[$];
    running = new_job(12, KIND_RANGE, 128 * 6 + 5);
    running.tag = 6'd47;
    set_bounds(running, 8);
    random_edge_codes(running, 8);
    waiting = new_job(5, KIND_INLIST, 300);
    waiting.tag = 6'd48;
    random_codes(waiting, 9);
    pack_beats(running, beats);
    for (int n = 0; n < beats.size() / 2; n++)
      beat_queue.push_back(beats[n]);
    queue_job(running, 1'b1, 1'b0);
    queue_job(waiting, 1'b1, 1'b0);
    while (beat_queue.size() > 0 || cmd_queue.size() > 0)
      @(posedge clk);
    wait_free(1024, 100);
    wait_cycles(4);
    cmd_queue.push_back('{CMD_RESTART, 64'd0});
    while (cmd_queue.size() > 0)
      @(posedge clk);
    for (int n = beats.size() / 2; n < beats.size(); n++)
      beat_queue.push_back(beats[n]);
    queue_beats(waiting);
    wait_idle(2000);
  endtask

  // Resets in mid-traffic, a command and a beat in the first cycle after each
  task automatic test_reset();
    cse_job j;
    for (int round = 0; round < 3; round++) begin
      ready_percent = 70;
      beat_percent = 90;
      beats_gated = 1'b1;
      for (int n = 0; n < 6; n++) begin
        int unsigned w = 1 + random_below(32);
        j = new_job(w, w <= 10 && chance(50) ? KIND_INLIST : KIND_RANGE, odd_count(600));
        set_bounds(j, random_below(8));
        random_codes(j, next_random(random_state));
        queue_job(j, 1'b1, 1'b1);
      end
      wait_cycles(100 + random_below(200));
      if (round == 2) begin
        ready_percent = 0;
        overflow_allowed = 1'b1;
        junk_beats = 1'b1;
        wait_cycles(1400);
        junk_beats = 1'b0;
        if (!seen_overflow)
          fail("no overflow before the reset");
      end
      apply_reset(RESET_CYCLES);
      overflow_allowed = 1'b0;
      ready_percent = 70;
      beat_percent = 100;
      beats_gated = 1'b0;

      // Range A in the first cycle; range B keeps its reset value
      j = new_job(10, KIND_RANGE, 700);
      j.lo_a = 32'd5;
      j.hi_a = 32'd300;
      j.lo_b = 32'd0;
      j.hi_b = 32'd0;
      random_edge_codes(j, next_random(random_state));
      cmd_queue.push_back('{CMD_RANGE_A, range_command(j.lo_a, j.hi_a)});
      cmd_queue.push_back('{CMD_START, start_command(j)});
      job_order.push_back(j);
      queue_beats(j);
      j = new_job(10, KIND_INLIST, 300);
      random_codes(j, next_random(random_state));
      j.inlist = '0;
      j.inlist[64 * 15 +: 64] = 64'hAAAA_5555_0F0F_F0F0;
      cmd_queue.push_back('{6'h0F, j.inlist[64 * 15 +: 64]});
      cmd_queue.push_back('{CMD_START, start_command(j)});
      job_order.push_back(j);
      queue_beats(j);
      wait_idle(4000);
    end
  endtask

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // March C- on the four banks, beats ignored while it runs
  task automatic run_bist(int timeout);
    int limit;
    bist_request = 1'b1;
    wait_cycles(2);
    junk_beats = 1'b1;
    limit = cycle + timeout;
    while (bist_done_cycle < 0 && cycle < limit) begin
      @(posedge clk);
      if (seen_stage_free != 1024)
        fail($sformatf("stage_free %0d while BIST runs", seen_stage_free));
    end
    junk_beats = 1'b0;
    if (bist_done_cycle < 0)
      fail("bist_done never rose");
  endtask

  task automatic test_bist();
    string fault;
    cse_job j;
    bist_expected_fail = 4'b0000;
    if ($value$plusargs("mem_fault=%s", fault))
      for (int b = 0; b < 4; b++)
        bist_expected_fail[b] = contains($sformatf("u_staging.u_bank%0d", b), fault);
    run_bist(30000);
    print_figure("slice_bist_cycles", bist_done_cycle - bist_start_cycle);
    $display("bist_fail expected %b", bist_expected_fail);

    // fixed BIST time
    if (bist_done_cycle - bist_start_cycle != BIST_CYCLES)
      fail($sformatf("BIST took %0d cycles, expected %0d",
                     bist_done_cycle - bist_start_cycle, BIST_CYCLES));
    wait_cycles(50);
    if (!seen_bist_done)
      fail("bist_done not held");

    // A second start clears done, a reset stops it
    bist_request = 1'b1;
    wait_cycles(2);
    junk_beats = 1'b1;
    wait_cycles(400);
    if (seen_bist_done)
      fail("bist_done during a running BIST");
    junk_beats = 1'b0;
    apply_reset(RESET_CYCLES);
    wait_cycles(4);
    if (seen_bist_done)
      fail("bist_done after reset");

    // Functional use after reset, with sound banks only
    if (bist_expected_fail != 4'b0000)
      return;
    ready_percent = 90;
    beat_percent = 90;
    beats_gated = 1'b1;
    j = new_job(5, KIND_INLIST, 777);
    random_codes(j, next_random(random_state));
    queue_job(j, 1'b1, 1'b1);
    j = new_job(23, KIND_RANGE, 301);
    set_bounds(j, 7);
    random_codes(j, next_random(random_state));
    queue_job(j, 1'b1, 1'b1);
    wait_idle(4000);
  endtask

  // Peak load: 4-bit codes against full in-list vectors while a beat
  // arrives every cycle. The slice takes at most half a beat a cycle at this
  // width, so the ring fills and the beats stop before it is full.
  task automatic test_workload();
    cse_job j;
    int start_cycle;
    int start_words;
    int lowest_free;
    real rate;
    real expected;
    ready_percent = 95;
    beat_percent = 100;
    beats_gated = 1'b0;
    beats_enabled = 1'b0;
    for (int n = 0; n < WORKLOAD_JOBS; n++) begin
      j = new_job(4, KIND_INLIST, 32 * WORKLOAD_BEATS);
      random_codes(j, next_random(random_state));
      queue_job(j, 1'b1, 1'b1);
    end
    while (records.size() == 0)
      @(posedge clk);
    beats_enabled = 1'b1;

    // power window: first result word to last beat
    while (first_result_cycle < 0)
      @(posedge clk);
    $display("FIGURE power_start_ns %0.1f", $realtime);
    start_cycle = cycle;
    start_words = words_taken;
    lowest_free = 1024;
    while (beat_queue.size() > 0) begin
      @(posedge clk);
      if (seen_stage_free < lowest_free)
        lowest_free = seen_stage_free;
    end
    $display("FIGURE power_end_ns %0.1f", $realtime);
    rate = 128.0 * real'(words_taken - start_words) / real'(cycle - start_cycle);
    print_figure("slice_workload_codes_per_cycle", rate);
    print_figure("slice_workload_ring_beats", 1024 - lowest_free);

    // A 4-bit beat holds 32 codes, so the lanes set the rate. The window
    // spans three job changes of a few cycles each, hence the 1% allowance.
    expected = 128.0 / 4.0;
    if (expected > real'(LANES))
      expected = real'(LANES);
    if (rate < 0.99 * expected)
      fail($sformatf("%0.3f codes a cycle under peak load, expected %0.3f", rate, expected));
    if (lowest_free > 1024 - WORKLOAD_JOBS * WORKLOAD_BEATS / 3)
      fail($sformatf("ring held at most %0d beats under peak load", 1024 - lowest_free));
    wait_idle(20000);
    expect_equal("stage_free after every job ended", seen_stage_free, 1024);
  endtask

  // Start again from a reset with a new seed, as a run of its own would
  task automatic restart_run(int unsigned seed);
    wait_idle(2000);
    random_state = seed * 32'h2545_F491 + 32'd12345;
    reset_remaining = RESET_CYCLES;
    while (reset_remaining > 0)
      @(posedge clk);
    wait_cycles(2);
  endtask

  // Watchdog
  int max_cycles;
  int trace_from;
  int trace_to;

  initial begin
    if (!$value$plusargs("cycles=%d", max_cycles))
      max_cycles = 60000;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
    forever begin
      @(posedge clk);
      if (cycle > max_cycles) begin
        $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
        $finish;
      end
    end
  end

  // Test sequence
  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "widths";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed * 32'h2545_F491 + 32'd12345;
    context_model = new();
    cycle = 0;
    error_count = 0;
    first_result_cycle = -1;
    last_result_cycle = -1;
    words_taken = 0;
    overflow_rise_cycle = -1;
    last_any_beat_cycle = 0;
    restart_cycle = 0;
    restart_free_before = -1;
    restart_free_after = -1;
    restart_after_due = 1'b0;
    free_checks = 0;
    free_change_cycle = -1;
    valid_rise_cycle = -1;
    seen_stage_free = -1;
    seen_overflow = 1'b0;
    seen_cmd_ready = 1'b0;
    seen_result_valid = 1'b0;
    seen_bist_done = 1'b0;
    presented_restart = 1'b0;
    lane_result_latency = -1;
    word_wait_cycles = 0;
    clear_cycle = -10;
    clear_checks = 0;
    longest_word_wait = 0;
    last_progress_cycle = 0;
    bist_done_cycle = -1;
    bist_expected_fail = 4'b0000;
    bist_running = 1'b0;
    beats_enabled = 1'b1;
    beat_percent = 100;
    beats_gated = 1'b1;
    beats_fit = 1'b0;
    junk_beats = 1'b0;
    ready_percent = 100;
    ready_stalls = 1'b0;
    tail_stalls = 1'b0;
    stall_remaining = 0;
    overflow_allowed = 1'b0;
    bist_request = 1'b0;
    judging = 1'b0;
    pending_checks = 0;
    last_start_cycle = 0;
    idle_cycles = 0;

    rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_addr = '0;
    cmd_data = '0;
    rank_valid = 1'b0;
    rank_data = '0;
    result_ready = 1'b0;
    bist_start = 1'b0;
    reset_remaining = RESET_CYCLES;
    reset_age = 0;
    since_release = 0;
    model_reset();
    while (reset_remaining > 0 || cycle < 2)
      @(posedge clk);
    wait_cycles(2);

    case (test_name)
      "workload": test_workload();
      "widths": begin
        // two seeds, the second from a reset
        test_widths();
        restart_run(seed + 1);
        test_widths();
      end
      "shifts": test_shifts();
      "sweep": begin
        // takes the place of the shifts run in the run list
        test_shifts();
        test_sweep();
      end
      "rate": test_rate();
      "backtoback": test_back_to_back();
      "stall": test_stall();
      "bounds": test_bounds();
      "overflow": test_overflow();
      "reset": test_reset();
      "bist": test_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle(2000);
    if (free_checks == 0)
      fail("stage_free was never checked on a quiet ring");
    $display("FIGURE cycles %0d", cycle);
    $display("longest wait for a result word with the port free: %0d cycles", longest_word_wait);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
