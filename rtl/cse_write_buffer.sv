// Write buffer: one single-port 256x128 bank per destination rank, each split
// into four 64-word queues addressed by source slice. The drain's read, picked
// a cycle ahead, takes the bank port first, and the crossbar grants a bank only
// in cycles without that read, so a backlog drains at the drain's full rate. A
// job FIFO per queue holds the tag and end address of each job, from which
// every read word gets its tag and last flag. A granted word whose queue is
// empty goes straight to the drain's slot instead of the bank (bypass) when no
// read holds that slot; it travels a delay line as long as a bank read, so
// the words of one queue stay in order.
module cse_write_buffer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            bank_rst_n,
  input  logic                  scan_en,
  input  logic                  force_clock_on,

  input  logic [3:0]            grant_valid,
  input  logic [3:0][3:0]       grant,
  input  logic [3:0][1:0]       grant_source,
  input  logic [3:0][127:0]     grant_data,
  input  logic [3:0][5:0]       grant_tag,
  input  logic [3:0]            grant_last,
  input  logic [3:0][127:0]     source_data,
  input  logic [3:0][5:0]       source_tag,
  input  logic [3:0]            source_last,
  input  logic [3:0]            dest_pending,
  output logic [3:0][3:0]       queue_space,

  input  logic                  slot_credit,
  output logic                  bypass_taken,
  output logic [15:0]           queue_has_data,
  output logic [15:0]           queue_has_more,
  input  logic                  read_valid,
  input  logic [15:0]           read_onehot,
  input  logic [3:0]            read_queue,
  input  logic [3:0]            read_bank,

  output logic                  return_valid,
  output logic [127:0]          return_data,
  output logic [1:0]            return_rank,
  output logic [5:0]            return_tag,
  output logic                  return_last,
  output logic                  empty,

  input  logic                  bist_sel,
  input  logic [3:0]            bist_ce,
  input  logic [3:0]            bist_we,
  input  logic [3:0][7:0]       bist_addr,
  input  logic [3:0][127:0]     bist_wdata,
  output logic [3:0][127:0]     bank_rdata
);

  localparam int JobDepth = 4;

  // Queue state, index q = 4 * bank + source
  logic [15:0][6:0]               count;
  logic [15:0][5:0]               write_pointer;
  logic [15:0][5:0]               read_pointer;
  logic [15:0]                    job_open;
  logic [15:0][2:0]               job_count;
  logic [15:0][1:0]               job_head;
  logic [15:0][1:0]               job_tail;
  logic [15:0][JobDepth-1:0][5:0] job_tag;
  logic [15:0][JobDepth-1:0][5:0] job_end;
  logic [15:0][JobDepth-1:0]      job_closed;
  logic [15:0][5:0]               queue_head_tag;
  logic [15:0]                    queue_head_last;

  logic [3:0]                   bypass_candidate;
  logic [3:0]                   bypass_dest;
  logic [1:0]                   bypass_bank;
  logic [3:0]                   bypass_source;
  logic [3:0]                   bank_write;
  logic [3:0]                   bank_ce;
  logic [3:0][7:0]              bank_addr;
  logic [3:0]                   bank_request_q;
  logic [3:0]                   bank_clock_enable;
  logic [3:0]                   bank_clock;
  logic [15:0]                  queue_grant;
  logic [15:0]                  queue_write;
  logic [15:0]                  queue_bypass;
  logic [15:0]                  queue_read;
  logic [15:0]                  word_last;
  logic [15:0][5:0]             word_tag;
  logic [15:0]                  queue_reset;

  logic [1:0]                   read_source;
  logic [5:0]                   head_tag;
  logic                         head_last;
  logic [127:0]                 bypass_data;
  logic [5:0]                   bypass_tag;
  logic                         bypass_last;

  // Slot delay line, matched to the bank read latency
  logic                         slot1_valid;
  logic                         slot1_bypass;
  logic [1:0]                   slot1_rank;
  logic [5:0]                   slot1_tag;
  logic                         slot1_last;
  logic [127:0]                 slot1_data;
  logic                         slot2_valid;
  logic                         slot2_bypass;
  logic [1:0]                   slot2_rank;
  logic [5:0]                   slot2_tag;
  logic                         slot2_last;
  logic [127:0]                 slot2_data;

  assign read_source = read_queue[1:0];

  // Room and words in each queue
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      queue_space[q/4][q%4] = !count[q][6] && (job_open[q] || job_count[q] != 3'(JobDepth));
      queue_has_data[q] = count[q] != 7'd0;
      queue_has_more[q] = count[q][6:1] != 6'd0;
      queue_reset[q] = !bank_rst_n[q/4];
    end
  end

  // Bypass choice, the lowest bank whose granted word has an empty queue
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      bypass_candidate[d] = |(grant[d] & ~queue_has_data[4*d +: 4]) && slot_credit;
    end
    bypass_dest = bypass_candidate & (~bypass_candidate + 4'd1);
    bypass_bank = 2'd0;
    for (int d = 0; d < 4; d++) begin
      if (bypass_dest[d]) begin
        bypass_bank = bypass_bank | 2'(d);
      end
    end
    bypass_taken = |bypass_candidate;
  end

  // The bypassed word is taken from its source's crossbar register, one
  // level of selection instead of two
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bypass_source[k] = 1'b0;
      for (int d = 0; d < 4; d++) begin
        bypass_source[k] = bypass_source[k] | (bypass_dest[d] && grant[d][k]);
      end
    end
    bypass_data = '0;
    bypass_tag = '0;
    bypass_last = 1'b0;
    for (int k = 0; k < 4; k++) begin
      bypass_data = bypass_data | (source_data[k] & {128{bypass_source[k]}});
      bypass_tag = bypass_tag | (source_tag[k] & {6{bypass_source[k]}});
      bypass_last = bypass_last | (source_last[k] && bypass_source[k]);
    end
  end

  // Bank port requests; the crossbar grants no bank that the drain reads
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      bank_write[d] = grant_valid[d] && !bypass_dest[d];
      bank_ce[d] = bank_write[d] | read_bank[d];
      if (read_bank[d]) begin
        bank_addr[d] = {read_source, read_pointer[read_queue]};
      end else begin
        bank_addr[d] = {grant_source[d], write_pointer[4*d+int'(grant_source[d])]};
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      queue_grant[q] = grant[q/4][q%4];
      queue_write[q] = queue_grant[q] && !bypass_dest[q/4];
      queue_bypass[q] = queue_grant[q] && bypass_dest[q/4];
      queue_read[q] = read_valid && read_onehot[q];
      word_last[q] = grant_last[q/4];
      word_tag[q] = grant_tag[q/4];
    end
  end

  // Head job of each queue
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      queue_head_tag[q] = job_tag[q][job_head[q]];
      queue_head_last[q] = job_closed[q][job_head[q]] && job_end[q][job_head[q]] == read_pointer[q];
    end
  end

  assign head_tag = queue_head_tag[read_queue];
  assign head_last = queue_head_last[read_queue];

  // Queue pointers and job FIFOs. A granted word opens a job entry when no
  // job is open, unless it is a one-word job that is bypassed; a bypassed
  // last word of an open job ends that job, which is then the only entry.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      if (queue_reset[q]) begin
        count[q] <= '0;
        write_pointer[q] <= '0;
        read_pointer[q] <= '0;
        job_open[q] <= 1'b0;
        job_count[q] <= '0;
        job_head[q] <= '0;
        job_tail[q] <= '0;
      end else begin
        if (queue_grant[q]) begin
          job_open[q] <= !word_last[q];
          if (!job_open[q] && (queue_write[q] || !word_last[q])) begin
            job_tail[q] <= job_tail[q] + 2'd1;
            job_count[q] <= job_count[q] + 3'd1;
          end
          if (job_open[q] && word_last[q] && queue_bypass[q]) begin
            job_head[q] <= job_head[q] + 2'd1;
            job_count[q] <= job_count[q] - 3'd1;
          end
        end

        if (queue_write[q]) begin
          count[q] <= count[q] + 7'd1;
          write_pointer[q] <= write_pointer[q] + 6'd1;
        end

        if (queue_read[q]) begin
          count[q] <= count[q] - 7'd1;
          read_pointer[q] <= read_pointer[q] + 6'd1;
          if (queue_head_last[q]) begin
            job_head[q] <= job_head[q] + 2'd1;
            job_count[q] <= job_count[q] - 3'd1;
          end
        end
      end
    end
  end

  // Job FIFO contents. These writes do not wait for the bypass choice: an
  // entry written at the tail is kept only if the tail moves, and an entry
  // closed by a bypassed word is the one that leaves.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      if (queue_grant[q] && !job_open[q]) begin
        job_tag[q][job_tail[q]] <= word_tag[q];
        job_end[q][job_tail[q]] <= write_pointer[q];
        job_closed[q][job_tail[q]] <= word_last[q];
      end
      if (queue_grant[q] && job_open[q] && word_last[q]) begin
        job_end[q][job_tail[q] - 2'd1] <= write_pointer[q];
        job_closed[q][job_tail[q] - 2'd1] <= 1'b1;
      end
    end
  end

  // Slot delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot1_valid <= 1'b0;
      slot2_valid <= 1'b0;
    end else begin
      slot1_valid <= read_valid | bypass_taken;
      slot2_valid <= slot1_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot1_bypass <= bypass_taken;
    slot1_data <= bypass_data;
    if (bypass_taken) begin
      slot1_rank <= bypass_bank;
      slot1_tag <= bypass_tag;
      slot1_last <= bypass_last;
    end else begin
      slot1_rank <= read_queue[3:2];
      slot1_tag <= head_tag;
      slot1_last <= head_last;
    end
    slot2_bypass <= slot1_bypass;
    slot2_rank <= slot1_rank;
    slot2_tag <= slot1_tag;
    slot2_last <= slot1_last;
    slot2_data <= slot1_data;
  end

  assign return_valid = slot2_valid;
  assign return_rank = slot2_rank;
  assign return_tag = slot2_tag;
  assign return_last = slot2_last;
  assign return_data = slot2_bypass ? slot2_data : bank_rdata[slot2_rank];

  assign empty = ~|queue_has_data & ~slot1_valid & ~slot2_valid;

  // Bank clock gates, open while a word for the bank waits, the bank holds
  // words, or a request of the last cycle still has to reach the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_request_q <= '0;
    end else begin
      bank_request_q <= bank_ce;
    end
  end

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      bank_clock_enable[d] = force_clock_on | dest_pending[d] | bank_request_q[d] |
                             (|queue_has_data[4*d +: 4]);
    end
  end

  cse_clock_gate u_gate0 (.clk(clk), .enable(bank_clock_enable[0]), .scan_en(scan_en), .gclk(bank_clock[0]));
  cse_clock_gate u_gate1 (.clk(clk), .enable(bank_clock_enable[1]), .scan_en(scan_en), .gclk(bank_clock[1]));
  cse_clock_gate u_gate2 (.clk(clk), .enable(bank_clock_enable[2]), .scan_en(scan_en), .gclk(bank_clock[2]));
  cse_clock_gate u_gate3 (.clk(clk), .enable(bank_clock_enable[3]), .scan_en(scan_en), .gclk(bank_clock[3]));

  // Banks
  cse_sram_256x128 u_bank0 (
    .clk        (bank_clock[0]),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[0]),
    .we         (bank_write[0]),
    .addr       (bank_addr[0]),
    .wdata      (grant_data[0]),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr[0]),
    .bist_wdata (bist_wdata[0]),
    .rdata      (bank_rdata[0])
  );

  cse_sram_256x128 u_bank1 (
    .clk        (bank_clock[1]),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[1]),
    .we         (bank_write[1]),
    .addr       (bank_addr[1]),
    .wdata      (grant_data[1]),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr[1]),
    .bist_wdata (bist_wdata[1]),
    .rdata      (bank_rdata[1])
  );

  cse_sram_256x128 u_bank2 (
    .clk        (bank_clock[2]),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[2]),
    .we         (bank_write[2]),
    .addr       (bank_addr[2]),
    .wdata      (grant_data[2]),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we[2]),
    .bist_addr  (bist_addr[2]),
    .bist_wdata (bist_wdata[2]),
    .rdata      (bank_rdata[2])
  );

  cse_sram_256x128 u_bank3 (
    .clk        (bank_clock[3]),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[3]),
    .we         (bank_write[3]),
    .addr       (bank_addr[3]),
    .wdata      (grant_data[3]),
    .bist_ce    (bist_ce[3]),
    .bist_we    (bist_we[3]),
    .bist_addr  (bist_addr[3]),
    .bist_wdata (bist_wdata[3]),
    .rdata      (bank_rdata[3])
  );

`ifndef SYNTHESIS
  for (genvar q = 0; q < 16; q++) begin : g_queue_check
    // Queue and job FIFO never overflow or underflow
    assert property (@(posedge clk) disable iff (!rst_n) queue_write[q] |-> count[q] < 7'd64);
    assert property (@(posedge clk) disable iff (!rst_n) queue_read[q] |-> count[q] != 7'd0);
    assert property (@(posedge clk) disable iff (!rst_n) count[q] <= 7'd64);
    assert property (@(posedge clk) disable iff (!rst_n) job_count[q] <= 3'(JobDepth));
    assert property (@(posedge clk) disable iff (!rst_n)
      queue_grant[q] && !job_open[q] |-> job_count[q] != 3'(JobDepth));
    assert property (@(posedge clk) disable iff (!rst_n) queue_read[q] |-> job_count[q] != 3'd0);
    // Word count equals the distance between the pointers
    assert property (@(posedge clk) disable iff (!rst_n)
      count[q][5:0] == 6'(write_pointer[q] - read_pointer[q]));
    // Bypass only from an empty queue, with at most its own open job left
    assert property (@(posedge clk) disable iff (!rst_n)
      queue_bypass[q] |-> count[q] == 7'd0 && job_count[q] == 3'(job_open[q]));
    // A word in the bank always belongs to a job entry
    assert property (@(posedge clk) disable iff (!rst_n) count[q] != 7'd0 |-> job_count[q] != 3'd0);
    // One bank operation per queue and cycle
    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({queue_write[q], queue_bypass[q], queue_read[q]}));
  end

  for (genvar d = 0; d < 4; d++) begin : g_bank_check
    // Every grant is written or bypassed in its own cycle, so the word reaches
    // the wrapper register at the next edge and the macro the edge after
    assert property (@(posedge clk) disable iff (!rst_n)
      grant_valid[d] |-> bank_write[d] || (bypass_taken && bypass_bank == 2'(d)));
    // The drain's read wins the bank port
    assert property (@(posedge clk) disable iff (!rst_n) read_bank[d] |-> !grant_valid[d]);
    assert property (@(posedge clk) disable iff (!rst_n) !(bank_write[d] && read_bank[d]));
    assert property (@(posedge clk) disable iff (!rst_n) bank_ce[d] |-> bank_clock_enable[d]);
    assert property (@(posedge clk) disable iff (!rst_n) bank_request_q[d] |-> bank_clock_enable[d]);
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(read_valid && bypass_taken));
  assert property (@(posedge clk) disable iff (!rst_n) read_valid |-> $onehot(read_onehot));
  assert property (@(posedge clk) disable iff (!rst_n) read_valid |-> queue_has_data[read_queue]);
`endif

endmodule
