// Scan scheduler: plans one unpacker step a cycle.
// A step takes up to LANES codes in stream order from the window of the
// last beat read and, on a read step, the beat read in that cycle. A beat is
// read by the first step that needs one of its codes, so a step may run
// across a beat boundary. The scheduler counts the codes of the read beats
// not yet taken (avail) and keeps the bit offset of the next code in the
// last beat read; beat k holds the ends of floor((r + 128) / w) codes with
// r = 128k mod w, tracked as a remainder and a carry. Before the read of a
// job's last beat, a split step first takes the codes left in the window
// where that saves the beat a step. The pending job is taken in the cycle
// of the active job's final step. A step runs only while two result words
// are free, since one step completes two at most. Jobs of 1- and 2-bit
// codes go by the truth-table path instead: each of their steps reads one
// whole beat and takes every code in it.
module cse_scan_sched #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_valid,
  input  logic [5:0]  job_tag,
  input  logic [1:0]  job_dest,
  input  logic [4:0]  job_width_m1,
  input  logic        job_kind,
  input  logic        job_bank,
  input  logic [23:0] job_count,
  input  logic [7:0]  job_per_beat,
  input  logic [4:0]  job_beat_rest,
  input  logic [9:0]  job_lane_span,
  input  logic [4:0]  job_want,
  input  logic        job_near_end,
  input  logic        job_last,
  output logic        job_take,
  input  logic        scan_stop,
  input  logic        scan_hold,
  output logic        read_want,
  input  logic        read_issue,
  input  logic [1:0]  read_bank,
  input  logic        word_pop,
  output logic        active,
  output logic        step_valid,
  output logic        step_read,
  output logic [1:0]  step_bank,
  output logic [7:0]  step_offset,
  output logic [7:0]  step_count,
  output logic        step_job_first,
  output logic        step_job_last,
  output logic        step_abort,
  output logic [4:0]  step_width_m1,
  output logic        step_table,
  output logic        step_wide,
  output logic        step_kind,
  output logic        step_context,
  output logic [5:0]  step_tag,
  output logic [1:0]  step_dest
);

  localparam logic [4:0] LANE_COUNT = 5'(LANES);
  localparam logic [5:0] NEAR_LIMIT = 6'(2 * LANES);
  localparam logic [2:0] RESULT_SLOTS = 3'd5;

  // The table path needs the lanes' eight-bit fields to cover a beat
  localparam bit TABLE_PATH = (128 % LANES) == 0;
  localparam logic [4:0] TABLE_FIELD_M1 = 5'(128 / LANES - 1);

  // active job
  logic [5:0]  tag;
  logic [1:0]  dest;
  logic [4:0]  width_m1;
  logic        kind;
  logic        context_bank;
  logic [7:0]  per_beat;
  logic [7:0]  per_beat_plus;
  logic [4:0]  beat_rest;
  logic [9:0]  lane_span;
  logic [4:0]  tail;
  logic        first;
  logic        table_job;
  logic        table_last;

  // stream position
  logic [23:0] remain;
  logic        near_end;
  logic [4:0]  want;
  logic        last;
  logic [7:0]  avail;
  logic        need_read;
  logic [7:0]  offset;
  logic [4:0]  rest;
  logic        carry;
  logic        split_due;
  logic [6:0]  fill;

  logic [2:0]  credits;
  logic [1:0]  credits_spent;

  // next beat
  logic [5:0]  width;
  logic [6:0]  width_twice;
  logic [7:0]  beat_codes;
  logic [5:0]  rest_plus;
  logic [4:0]  rest_next;
  logic [6:0]  rest_twice;
  logic        carry_next;
  logic [7:0]  beat_codes_next;

  always_comb begin
    width = {1'b0, width_m1} + 6'd1;
    width_twice = {width, 1'b0};
    beat_codes = carry ? per_beat_plus : per_beat;
    rest_plus = {1'b0, rest} + {1'b0, beat_rest};
    rest_next = carry ? 5'(rest_plus - width) : rest_plus[4:0];
    rest_twice = {2'd0, rest} + {1'b0, beat_rest, 1'b0};
    carry_next = carry ? (rest_twice >= width_twice) : (rest_twice >= {1'b0, width});
    beat_codes_next = carry_next ? per_beat_plus : per_beat;
  end

  // read step plan
  // A read step takes all codes that end in the new beat when fewer than
  // want are there, and the next code then starts where the new beat's
  // partial code does.
  logic [8:0] read_sum;
  logic       read_short;
  logic [4:0] read_count;
  logic [7:0] read_avail;
  logic [7:0] read_offset;
  logic [9:0] span_end;

  always_comb begin
    read_sum = {1'b0, avail} + {1'b0, beat_codes};
    read_short = (read_sum < {4'd0, want});
    read_count = read_short ? read_sum[4:0] : want;
    read_avail = read_short ? 8'd0 : 8'(read_sum - {4'd0, want});
    span_end = {2'd0, offset} + lane_span;
    read_offset = read_short ? (8'd128 - {3'd0, rest_next}) : 8'(span_end - 10'd128);
  end

  // codes left after a step
  logic [5:0] read_left;
  logic [5:0] hold_left;
  logic [5:0] split_left;
  logic [4:0] read_want_next;
  logic [4:0] hold_want_next;
  logic [4:0] split_want_next;
  logic       read_last_next;
  logic       hold_last_next;
  logic       split_last_next;
  logic       read_need_next;
  logic       hold_need_next;
  logic [7:0] hold_avail;

  // A short read step takes avail plus beat_codes, so the count left after
  // it is formed beside the step plan, not after it.
  logic [23:0] remain_less_want;
  logic [23:0] remain_less_sum;
  logic [23:0] remain_less_avail;

  always_comb begin
    remain_less_want = remain - {19'd0, want};
    remain_less_sum = remain - {16'd0, avail} - {16'd0, beat_codes};
    remain_less_avail = remain - {19'd0, avail[4:0]};
  end

  always_comb begin
    read_left = read_short ? remain_less_sum[5:0] : remain_less_want[5:0];
    hold_left = remain_less_want[5:0];
    split_left = remain_less_avail[5:0];
    read_last_next = near_end && (read_left <= {1'b0, LANE_COUNT});
    hold_last_next = near_end && (hold_left <= {1'b0, LANE_COUNT});
    split_last_next = near_end && (split_left <= {1'b0, LANE_COUNT});
    read_want_next = read_last_next ? read_left[4:0] : LANE_COUNT;
    hold_want_next = hold_last_next ? hold_left[4:0] : LANE_COUNT;
    split_want_next = split_last_next ? split_left[4:0] : LANE_COUNT;
    hold_avail = avail - {3'd0, want};
    read_need_next = (read_avail < {3'd0, read_want_next});
    hold_need_next = (hold_avail < {3'd0, hold_want_next});
  end

  // split step plan
  // Codes are left in the window only where LANES codes fit in 128 bits,
  // and there every step but the job's last takes LANES codes, the last
  // one tail codes. When the next beat is the job's last and the window
  // still holds at least tail codes, a step that takes just those costs no
  // step and lets the beat's codes start a fresh step. The flag is formed a
  // step ahead to keep it off the read request.
  logic [5:0] want_tail;
  logic       read_end_beat;
  logic       read_split_due;
  logic       hold_split_due;

  always_comb begin
    want_tail = {1'b0, want} + {1'b0, tail};
    read_end_beat = (remain_less_sum[23:8] == 16'd0) && (remain_less_sum[7:0] <= beat_codes_next);
    read_split_due = read_end_beat && (read_sum >= {3'd0, want_tail});
    hold_split_due = split_due && (avail >= {2'd0, want_tail});
  end

  // An overflow stops the active job until its abort step. A restart can
  // clear overflow while that step still waits for its credits, and the job
  // must not then read the beats of the next segment.
  logic stopping;
  logic stop;

  assign stop = scan_stop || stopping;

  // step choice
  logic credit_ok;
  logic hold_step;
  logic read_step;
  logic abort_step;
  logic split_step;
  logic step_go;
  logic job_end;
  logic [7:0] count;

  always_comb begin
    credit_ok = (credits >= {1'b0, credits_spent} + 3'd2);
    read_want = active && need_read && !split_due && !stop && !scan_hold && credit_ok;
    read_step = read_issue;
    hold_step = active && !need_read && !scan_hold && credit_ok;
    abort_step = active && need_read && stop && !scan_hold && credit_ok;
    split_step = active && need_read && split_due && !stop && !scan_hold && credit_ok;
    step_go = read_step || hold_step || abort_step || split_step;
    if (table_job)
      job_end = (read_step && table_last) || abort_step;
    else
      job_end = (hold_step && last) || (read_step && last && !read_short) || abort_step;
    job_take = job_valid && !scan_stop && (!active || job_end);
    if (read_step && table_job)
      count = table_last ? remain[7:0] : per_beat;
    else if (read_step)
      count = {3'd0, read_count};
    else if (need_read)
      count = {3'd0, avail[4:0]};
    else
      count = {3'd0, want};
  end

  // codes left after the step
  logic [23:0] remain_next;

  // A table step takes avail (0) and beat_codes (per_beat), so the short
  // read step's count serves it.
  always_comb begin
    if (read_step && (read_short || table_job))
      remain_next = remain_less_sum;
    else if (!read_step && need_read)
      remain_next = remain_less_avail;
    else
      remain_next = remain_less_want;
  end

  // words completed by the step, the job's last one even when it is empty
  logic [7:0] fill_sum;
  logic [1:0] step_words;

  always_comb begin
    fill_sum = {1'b0, fill} + count;
    step_words = {1'b0, fill_sum[7]} + {1'b0, job_end && ((fill_sum[6:0] != 7'd0) || !fill_sum[7])};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stopping <= 1'b0;
    else
      stopping <= active && stop && !job_end;
  end

  // job state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (job_take) begin
      active <= 1'b1;
    end else if (job_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      tag <= job_tag;
      dest <= job_dest;
      width_m1 <= job_width_m1;
      kind <= job_kind;
      context_bank <= job_bank;
      per_beat <= job_per_beat;
      per_beat_plus <= job_per_beat + 8'd1;
      beat_rest <= job_beat_rest;
      lane_span <= job_lane_span;
      tail <= 5'((job_count - 24'd1) % 24'(LANES)) + 5'd1;
      table_job <= TABLE_PATH && (job_width_m1[4:1] == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      first <= 1'b1;
      remain <= job_count;
      near_end <= job_near_end;
      want <= job_want;
      last <= job_last;
      avail <= 8'd0;
      need_read <= 1'b1;
      offset <= 8'd128;
      rest <= 5'd0;
      carry <= 1'b0;
      split_due <= 1'b0;
      fill <= 7'd0;
      table_last <= (job_count <= {16'd0, job_per_beat});
    end else if (step_go) begin
      first <= 1'b0;
      remain <= remain_next;
      near_end <= (remain_next <= {18'd0, NEAR_LIMIT});
      fill <= fill_sum[6:0];
      table_last <= read_end_beat;
      if (read_step && table_job) begin
        need_read <= 1'b1;
        offset <= 8'd128;
        split_due <= 1'b0;
      end else if (read_step) begin
        want <= read_want_next;
        last <= read_last_next;
        avail <= read_avail;
        need_read <= read_need_next;
        offset <= read_offset;
        rest <= rest_next;
        carry <= carry_next;
        split_due <= read_split_due;
      end else if (need_read) begin
        want <= split_want_next;
        last <= split_last_next;
        avail <= 8'd0;
        need_read <= 1'b1;
        offset <= 8'd128 - {3'd0, rest};
        split_due <= 1'b0;
      end else begin
        want <= hold_want_next;
        last <= hold_last_next;
        avail <= hold_avail;
        need_read <= hold_need_next;
        offset <= 8'(span_end);
        split_due <= hold_split_due;
      end
    end
  end

  // Credits after the spent words, with and without a returned word. A
  // word's credit comes back in the cycle after it leaves, so that
  // result_ready, which arrives late in the cycle, ends at a register.
  logic [2:0] credits_kept;
  logic [2:0] credits_popped;
  logic       word_returned;

  always_comb begin
    credits_kept = credits - {1'b0, credits_spent};
    credits_popped = credits_kept + 3'd1;
  end

  // result credits
  // The words of a step are taken off the credits one cycle late, and the
  // check allows for them, which keeps the step plan off the credit path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_spent <= 2'd0;
      credits <= RESULT_SLOTS;
      word_returned <= 1'b0;
    end else begin
      credits_spent <= step_go ? step_words : 2'd0;
      credits <= word_returned ? credits_popped : credits_kept;
      word_returned <= word_pop;
    end
  end

  // step register
  always_ff @(posedge clk) begin
    if (!rst_n)
      step_valid <= 1'b0;
    else
      step_valid <= step_go;
  end

  always_ff @(posedge clk) begin
    step_read <= read_step;
    step_bank <= read_bank;
    step_offset <= offset;
    step_count <= count;
    step_job_first <= first;
    step_job_last <= job_end;
    step_abort <= abort_step;
    step_table <= table_job && read_step;
    step_wide <= width_m1[0];
    // a table step takes the beat in the lanes' fields of 128 / LANES bits
    step_width_m1 <= (table_job && read_step) ? TABLE_FIELD_M1 : width_m1;
    step_kind <= kind;
    step_context <= context_bank;
    step_tag <= tag;
    step_dest <= dest;
  end

`ifndef SYNTHESIS
  // Checks start once a reset has been seen, since simulation may begin
  // from a random state with rst_n already high
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  property credits_in_range;
    @(posedge clk) disable iff (!rst_n || !reset_seen) credits <= RESULT_SLOTS;
  endproperty
  assert property (credits_in_range);

  property read_only_when_wanted;
    @(posedge clk) disable iff (!rst_n || !reset_seen) read_issue |-> read_want;
  endproperty
  assert property (read_only_when_wanted);

  // the step's codes lie in the window and in the unpacker's 160 shifted bits
  property step_in_window;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      step_go |-> ((32'(offset) + 32'(count) * 32'(width) <= (read_step ? 256 : 128))
                   && (32'(offset[2:0]) + 32'(count) * 32'(width) <= 160));
  endproperty
  assert property (step_in_window);

  // a table job's every step but an abort reads one beat
  property table_step_reads;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      (step_go && table_job) |-> (read_step || abort_step);
  endproperty
  assert property (table_step_reads);

  property count_within_want;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      step_go |-> ((table_job || count <= {3'd0, want}) && (32'(count) <= 32'(remain)) && (!job_end || abort_step || 24'(count) == remain));
  endproperty
  assert property (count_within_want);
`endif

endmodule
