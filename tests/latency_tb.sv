// Staging read to write-buffer bank latency of cse_top, measured at every code width

module latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cse_model_pkg::*;
  import cse_engine_model_pkg::*;

  localparam real CLK_PERIOD_NS = 0.714;
  localparam real REG_CLK_PERIOD_NS = 4.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int REG_TIMEOUT_CYCLES = 3000;
  localparam int STALL_LIMIT_CYCLES = 20000;

  // One slice scans, so no two words meet in the crossbar or a bank.
  // Tag t sends its words to rank t mod 4, which spreads the jobs over
  // the four write-buffer banks.
  localparam int RANK = 0;
  localparam int TAGS = 8;
  localparam int BATCH_BEATS = 1000;
  localparam int LONG_WORDS = 10;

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

  function automatic void fail(string message);
    $display("LATENCY FAIL at %0.3f ns: %s", $realtime, message);
    $fatal(1, "latency bench stopped");
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0 * 1ns) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(0.37 * REG_CLK_PERIOD_NS * 1ns);
    forever #(REG_CLK_PERIOD_NS / 2.0 * 1ns) reg_clk = ~reg_clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_PERIOD_NS / 2.0 * 1ns) tck = ~tck;
  end

  // ---------------------------------------------------------------------
  // Words in flight. Each word is known by the global number of the ring
  // read that brings the beat holding its last code.

  typedef struct {
    int           width;
    int           count;
    int           index;
    int           tag;
    int           dest;
    int           beat;
    logic [127:0] data;
  } word_t;

  word_t        expected [$];
  int           read_cycles [$];
  int           beats_submitted;
  int           words_submitted;
  int           words_tracked;
  int           words_bypassed;
  int           words_delivered;
  bit           tag_open [TAGS];
  logic [127:0] beat_queue [$];

  int           cycle;
  int           granted;
  bit           watching;
  int           last_progress;

  // worst case of the current width
  int           worst_cycles;
  int           worst_count;
  int           worst_index;
  bit           worst_bypass;
  int           worst_written;

  // staging wrapper of the read in the last cycle
  bit           read_check;
  int           read_check_bank;
  logic [7:0]   read_check_address;

  // write-buffer wrapper of the bank write in the last cycle
  bit           write_check;
  int           write_check_bank;
  logic [7:0]   write_check_address;
  logic [127:0] write_check_data;

  function automatic bit staging_holds_read(int bank, logic [7:0] address);
    case (bank)
      0: return dut.u_slice0.u_staging.u_bank0.ce_q === 1'b1 && dut.u_slice0.u_staging.u_bank0.we_q === 1'b0 &&
                dut.u_slice0.u_staging.u_bank0.addr_q === address;
      1: return dut.u_slice0.u_staging.u_bank1.ce_q === 1'b1 && dut.u_slice0.u_staging.u_bank1.we_q === 1'b0 &&
                dut.u_slice0.u_staging.u_bank1.addr_q === address;
      2: return dut.u_slice0.u_staging.u_bank2.ce_q === 1'b1 && dut.u_slice0.u_staging.u_bank2.we_q === 1'b0 &&
                dut.u_slice0.u_staging.u_bank2.addr_q === address;
      default: return dut.u_slice0.u_staging.u_bank3.ce_q === 1'b1 && dut.u_slice0.u_staging.u_bank3.we_q === 1'b0 &&
                      dut.u_slice0.u_staging.u_bank3.addr_q === address;
    endcase
  endfunction

  function automatic bit buffer_holds_write(int bank, logic [7:0] address, logic [127:0] data);
    case (bank)
      0: return dut.u_write_buffer.u_bank0.ce_q === 1'b1 && dut.u_write_buffer.u_bank0.we_q === 1'b1 &&
                dut.u_write_buffer.u_bank0.addr_q === address && dut.u_write_buffer.u_bank0.wdata_q === data;
      1: return dut.u_write_buffer.u_bank1.ce_q === 1'b1 && dut.u_write_buffer.u_bank1.we_q === 1'b1 &&
                dut.u_write_buffer.u_bank1.addr_q === address && dut.u_write_buffer.u_bank1.wdata_q === data;
      2: return dut.u_write_buffer.u_bank2.ce_q === 1'b1 && dut.u_write_buffer.u_bank2.we_q === 1'b1 &&
                dut.u_write_buffer.u_bank2.addr_q === address && dut.u_write_buffer.u_bank2.wdata_q === data;
      default: return dut.u_write_buffer.u_bank3.ce_q === 1'b1 && dut.u_write_buffer.u_bank3.we_q === 1'b1 &&
                      dut.u_write_buffer.u_bank3.addr_q === address && dut.u_write_buffer.u_bank3.wdata_q === data;
    endcase
  endfunction

  // A read issued in cycle R holds the staging wrapper in cycle A = R + 1.
  // A word granted in cycle G is held in the write-buffer wrapper in cycle
  // B = G + 1, and a bypassed word counts as if it were. The latency is
  // B - A + 1 cycles.
  always @(posedge clk) begin
    if (watching) begin
      if (read_check && !staging_holds_read(read_check_bank, read_check_address))
        fail($sformatf("ring read of bank %0d address %0d not in its wrapper register", read_check_bank,
                       read_check_address));
      if (write_check && !buffer_holds_write(write_check_bank, write_check_address, write_check_data))
        fail($sformatf("word not in the wrapper register of write-buffer bank %0d", write_check_bank));
      read_check = 1'b0;
      write_check = 1'b0;

      // ring reads
      if (dut.u_slice1.read_issue !== 1'b0 || dut.u_slice2.read_issue !== 1'b0 ||
          dut.u_slice3.read_issue !== 1'b0)
        fail("ring read in a slice without a job");
      if (dut.u_slice0.read_issue === 1'b1) begin
        if (read_cycles.size() >= beats_submitted)
          fail("ring read beyond the beats of the submitted jobs");
        read_cycles.push_back(cycle + 1);
        read_check = 1'b1;
        read_check_bank = int'(dut.u_slice0.read_addr[1:0]);
        read_check_address = dut.u_slice0.read_addr[9:2];
        last_progress = cycle;
      end else if (dut.u_slice0.read_issue !== 1'b0) begin
        fail("read_issue unknown");
      end

      // grants into the write buffer, written or bypassed
      granted = 0;
      for (int d = 0; d < 4; d++) begin
        if (dut.u_write_buffer.grant_valid[d] === 1'b1) begin
          word_t word;
          bit bypass;
          logic [127:0] data;
          int latency;
          granted++;
          if (granted > 1)
            fail("two words granted in one cycle from a single slice");
          if (dut.u_write_buffer.grant_source[d] !== 2'(RANK))
            fail($sformatf("grant to bank %0d from slice %0d", d, dut.u_write_buffer.grant_source[d]));
          if (expected.size() == 0)
            fail($sformatf("word granted to bank %0d with no word expected", d));
          word = expected.pop_front();
          bypass = dut.u_write_buffer.bypass_taken === 1'b1 && dut.u_write_buffer.bypass_bank === 2'(d);
          data = bypass ? dut.u_write_buffer.bypass_data : dut.u_write_buffer.grant_data[d];
          if (word.dest != d)
            fail($sformatf("w=%0d count %0d word %0d: granted to bank %0d, destination %0d", word.width,
                           word.count, word.index, d, word.dest));
          if (data !== word.data)
            fail($sformatf("w=%0d count %0d word %0d: data %h, expected %h", word.width, word.count,
                           word.index, data, word.data));
          if (word.beat >= read_cycles.size())
            fail($sformatf("w=%0d count %0d word %0d: granted before the read of beat %0d", word.width,
                           word.count, word.index, word.beat));
          latency = (cycle + 1) - read_cycles[word.beat] + 1;
          if (latency > worst_cycles) begin
            worst_cycles = latency;
            worst_count = word.count;
            worst_index = word.index;
            worst_bypass = bypass;
          end
          if (bypass) begin
            words_bypassed++;
          end else begin
            if (latency > worst_written)
              worst_written = latency;
            write_check = 1'b1;
            write_check_bank = d;
            write_check_address = dut.u_write_buffer.bank_addr[d];
            write_check_data = data;
          end
          words_tracked++;
          last_progress = cycle;
        end else if (dut.u_write_buffer.grant_valid[d] !== 1'b0) begin
          fail($sformatf("grant_valid[%0d] unknown", d));
        end
      end

      // result stream
      if (result_valid === 1'b1 && result_ready === 1'b1) begin
        words_delivered++;
        if (result_last === 1'b1) begin
          int tag;
          tag = int'(result_tag);
          if (tag >= TAGS || !tag_open[tag])
            fail($sformatf("last word of tag %0d, which holds no job", tag));
          tag_open[tag] = 1'b0;
        end
      end

      if (cycle - last_progress > STALL_LIMIT_CYCLES)
        fail($sformatf("no read or word for %0d cycles, %0d words expected", STALL_LIMIT_CYCLES,
                       expected.size()));
    end
    cycle++;
  end

  // rank 0 beats, the other ranks idle
  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      rank_valid[k] <= 1'b0;
      rank_data[k] <= '0;
    end
    if (beat_queue.size() > 0) begin
      rank_valid[RANK] <= 1'b1;
      rank_data[RANK] <= beat_queue.pop_front();
    end
  end

  // ---------------------------------------------------------------------
  // Register port, driven and sampled on the falling edge

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT_CYCLES)
        fail($sformatf("no reg_ack for address %h", address));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT_CYCLES)
        fail($sformatf("reg_ack stayed high after the access to %h", address));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  // ---------------------------------------------------------------------
  // Jobs

  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  // Range A holds the codes whose top bit is 0 and range B is empty, so
  // about half the result bits are 1 and every word can be told apart.
  function automatic cse_job new_job(int tag, int width, int count, int seed);
    cse_job job;
    job = new();
    job.tag = 6'(tag);
    job.dest = 2'(tag % 4);
    job.width = width;
    job.kind = KIND_RANGE;
    job.count = count;
    job.lo_a = 32'd0;
    job.hi_a = width_mask(width) >> 1;
    job.lo_b = 32'hFFFF_FFFF;
    job.hi_b = 32'd0;
    random_codes(job, seed);
    return job;
  endfunction

  task automatic write_descriptors(input int width);
    cse_job job;
    logic [31:0] words [8];
    for (int tag = 0; tag < TAGS; tag++) begin
      job = new_job(tag, width, 1, 0);
      descriptor_words(job, words);
      for (int n = 0; n < 6; n++)
        reg_write_word(desc_address(tag, n), words[n]);
    end
  endtask

  // Ring reads follow the jobs in queue order, so the beat that holds a
  // word's last code has the global read number of the job's first beat
  // plus the beat's place in the job.
  function automatic void expect_words(cse_job job);
    logic [127:0] words [$];
    word_t word;
    longint last_code;
    result_words(job, words);
    foreach (words[i]) begin
      last_code = longint'(i) * 128 + 127;
      if (last_code > longint'(job.count) - 1)
        last_code = longint'(job.count) - 1;
      word.width = int'(job.width);
      word.count = int'(job.count);
      word.index = i;
      word.tag = int'(job.tag);
      word.dest = int'(job.dest);
      word.beat = beats_submitted + int'(((last_code + 1) * longint'(job.width) - 1) / 128);
      word.data = words[i];
      expected.push_back(word);
    end
    words_submitted += words.size();
    beats_submitted += beat_count(job);
  endfunction

  task automatic wait_quiet();
    while (expected.size() > 0 || words_delivered != words_submitted || tag_open.or() != 1'b0)
      @(posedge clk);
  endtask

  // The batch's beats are written into the empty ring before its jobs are
  // queued, so no rank write meets a scan read in a staging bank.
  task automatic run_batch(input int width, input int counts [$], input int first_seed, inout int next_tag);
    cse_job jobs [$];
    logic [127:0] beats [$];
    logic [31:0] words [8];
    int total;
    wait_quiet();
    if (read_cycles.size() != beats_submitted)
      fail($sformatf("%0d ring reads for %0d beats of finished jobs", read_cycles.size(), beats_submitted));
    if (dut.u_slice0.stage_free !== 11'(STAGE_BEATS))
      fail($sformatf("ring of slice %0d holds %0d beats between batches", RANK,
                     STAGE_BEATS - int'(dut.u_slice0.stage_free)));

    total = 0;
    foreach (counts[i]) begin
      jobs.push_back(new_job(0, width, counts[i], first_seed + i));
      pack_beats(jobs[i], beats);
      foreach (beats[b])
        beat_queue.push_back(beats[b]);
      total += beats.size();
    end
    wait (beat_queue.size() == 0);
    wait_cycles(4);
    if (dut.u_slice0.stage_free !== 11'(STAGE_BEATS - total))
      fail($sformatf("ring holds %0d beats after a preload of %0d", STAGE_BEATS - int'(dut.u_slice0.stage_free),
                     total));

    foreach (jobs[i]) begin
      while (tag_open[next_tag])
        @(posedge clk);
      jobs[i].tag = 6'(next_tag);
      jobs[i].dest = 2'(next_tag % 4);
      descriptor_words(jobs[i], words);
      reg_write_word(desc_address(next_tag, 1), words[1]);
      tag_open[next_tag] = 1'b1;
      expect_words(jobs[i]);
      reg_write_word(queue_address(RANK), 32'(next_tag));
      next_tag = (next_tag + 1) % TAGS;
    end
  endtask

  // Job lengths: every remainder modulo 128 alone and after one full word,
  // which puts the job's last code at every place in its beat, and two
  // jobs of ten full words, the second with a partial word after them.
  task automatic run_width(input int width);
    int counts [$];
    int batch [$];
    int batch_beats;
    int beats;
    int next_tag;
    int seed;
    logic [31:0] error;
    worst_cycles = 0;
    words_tracked = 0;
    words_bypassed = 0;
    for (int r = 1; r <= 128; r++)
      counts.push_back(r);
    for (int r = 1; r <= 128; r++)
      counts.push_back(128 + r);
    counts.push_back(128 * LONG_WORDS);
    counts.push_back(128 * LONG_WORDS + width);

    wait_quiet();
    write_descriptors(width);
    next_tag = 0;
    seed = width * 1000;
    batch_beats = 0;
    foreach (counts[i]) begin
      beats = (counts[i] * width + 127) / 128;
      if (batch_beats + beats > BATCH_BEATS) begin
        run_batch(width, batch, seed, next_tag);
        seed += batch.size();
        batch.delete();
        batch_beats = 0;
      end
      batch.push_back(counts[i]);
      batch_beats += beats;
    end
    run_batch(width, batch, seed, next_tag);
    wait_quiet();

    reg_read_word(ADDR_ERROR, error);
    if (error[0])
      fail($sformatf("w=%0d: ERROR register reads %h", width, error));
    if (words_tracked == 0)
      fail($sformatf("w=%0d: no word tracked", width));
    $display("w=%0d: %0d words (%0d bypassed), worst %0d cycles at word %0d of a %0d-code job%s", width,
             words_tracked, words_bypassed, worst_cycles, worst_index, worst_count,
             worst_bypass ? " (bypass)" : "");
    $display("FIGURE latency_w%0d %0d", width, worst_cycles);
  endtask

  // With result_ready at 1 every word takes the bypass. This run holds
  // result_ready at 0 until its words are granted, so the drain's output
  // fills and the words after the first few are written to their bank,
  // where the wrapper register check applies. No drain read competes for
  // a bank meanwhile, since the drain picks nothing while its output is
  // full. Its figures are not part of the per-width results.
  task automatic run_bank_writes();
    int counts [$];
    int next_tag;
    worst_cycles = 0;
    worst_written = 0;
    words_tracked = 0;
    words_bypassed = 0;
    for (int i = 0; i < TAGS; i++)
      counts.push_back(256);
    wait_quiet();
    write_descriptors(8);
    next_tag = 0;
    @(negedge clk);
    result_ready = 1'b0;
    run_batch(8, counts, 99000, next_tag);
    while (expected.size() > 0)
      @(posedge clk);
    @(negedge clk);
    result_ready = 1'b1;
    wait_quiet();
    if (words_tracked == words_bypassed)
      fail("no word was written to a write-buffer bank");
    $display("bank writes at w=8: %0d of %0d words written, worst %0d cycles", words_tracked - words_bypassed,
             words_tracked, worst_written);
  endtask

  // ---------------------------------------------------------------------
  // Start-up and run

  initial begin
    int first_width;
    int last_width;
    if (!$value$plusargs("first_width=%d", first_width))
      first_width = 1;
    if (!$value$plusargs("last_width=%d", last_width))
      last_width = 32;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    result_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int k = 0; k < 4; k++) begin
      rank_valid[k] = 1'b0;
      rank_data[k] = '0;
    end
    cycle = 0;
    watching = 1'b0;
    beats_submitted = 0;
    words_submitted = 0;
    words_delivered = 0;
    for (int t = 0; t < TAGS; t++)
      tag_open[t] = 1'b0;

    #(CORE_RESET_CYCLES * CLK_PERIOD_NS * 1ns);
    trst_n = 1'b1;
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_cycles(10);
    watching = 1'b1;
    last_progress = cycle;

    reg_write_word(ADDR_RANK_ENABLE, 32'(1 << RANK));
    for (int width = first_width; width <= last_width; width++)
      run_width(width);
    run_bank_writes();

    if (read_cycles.size() != beats_submitted)
      fail($sformatf("%0d ring reads for %0d beats", read_cycles.size(), beats_submitted));
    $display("%0d words of %0d beats in %0d cycles", words_submitted, beats_submitted, cycle);
    $display("LATENCY DONE");
    $finish;
  end

endmodule
