// Scan scheduler: plans one unpacker step a cycle.
// A step is up to LANES codes that all end in one beat. The first step of a
// beat reads it from the ring, and a beat with more codes than LANES gets
// further steps from the window register without a read. The codes of beat
// k number floor((r + 128) / w) with r = 128k mod w, so the scheduler keeps
// r, the carry of r + (128 mod w) past w and the codes left in the job, and
// precomputes the next beat's last-beat flag from constants of the job. The
// pending job is taken in the cycle of the active job's final step. Reads
// stop when fewer than two result words are free, since a beat completes
// at most two words.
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
  input  logic [7:0]  job_lane_span,
  input  logic        job_single_beat,
  output logic        job_take,
  input  logic        scan_stop,
  input  logic        scan_hold,
  output logic        read_want,
  input  logic        read_issue,
  input  logic [1:0]  read_bank,
  input  logic        word_pop,
  output logic        active,
  output logic        active_bank,
  output logic        step_valid,
  output logic        step_read,
  output logic [1:0]  step_bank,
  output logic [7:0]  step_offset,
  output logic [4:0]  step_count,
  output logic        step_job_last,
  output logic        step_abort,
  output logic [4:0]  step_width_m1,
  output logic        step_kind,
  output logic        step_ibank,
  output logic [5:0]  step_tag,
  output logic [1:0]  step_dest
);

  localparam logic [4:0] LANE_COUNT = 5'(LANES);
  localparam logic [7:0] LANE_CODES = 8'(LANES);
  localparam logic [2:0] RESULT_SLOTS = 3'd5;

  // active job
  logic [5:0]  tag;
  logic [1:0]  dest;
  logic [4:0]  width_m1;
  logic        kind;
  logic [7:0]  per_beat;
  logic [7:0]  per_beat_plus;
  logic [4:0]  beat_rest;
  logic [7:0]  lane_span;
  logic [23:0] remain;
  logic [4:0]  rest;
  logic        carry;
  logic        last_beat;
  logic [6:0]  fill;

  // split beat
  logic        split_busy;
  logic [7:0]  split_left;
  logic [7:0]  split_offset;
  logic        split_job_last;

  logic [2:0]  credits;
  logic [1:0]  credits_spent;

  // beat plan
  logic [5:0]  width;
  logic [6:0]  width_twice;
  logic [7:0]  beat_codes;
  logic [7:0]  codes;
  logic        beat_split;
  logic [4:0]  first_count;
  logic [7:0]  first_offset;
  logic [7:0]  fill_sum;
  logic [1:0]  beat_words;

  always_comb begin
    width = {1'b0, width_m1} + 6'd1;
    width_twice = {width, 1'b0};
    beat_codes = carry ? per_beat_plus : per_beat;
    codes = last_beat ? remain[7:0] : beat_codes;
    beat_split = (codes > LANE_CODES);
    first_count = beat_split ? LANE_COUNT : codes[4:0];
    first_offset = 8'd128 - {3'd0, rest};
    fill_sum = {1'b0, fill} + codes;
    beat_words = {1'b0, fill_sum[7]} + {1'b0, last_beat && (fill_sum[6:0] != 7'd0)};
  end

  // next beat of the job
  logic [5:0]  rest_plus;
  logic [4:0]  rest_next;
  logic [6:0]  rest_twice;
  logic        carry_next;
  logic [23:0] remain_next;
  logic [8:0]  limit_low;
  logic        remain_high_zero;
  logic        within_low;
  logic        within_mid;
  logic        within_high;
  logic        last_next;

  always_comb begin
    rest_plus = {1'b0, rest} + {1'b0, beat_rest};
    rest_next = carry ? 5'(rest_plus - width) : rest_plus[4:0];
    rest_twice = {2'd0, rest} + {1'b0, beat_rest, 1'b0};
    carry_next = carry ? (rest_twice >= width_twice) : (rest_twice >= {1'b0, width});
    remain_next = remain - {16'd0, beat_codes};
    limit_low = {per_beat, 1'b0};
    remain_high_zero = (remain[23:9] == 15'd0);
    within_low = remain_high_zero && (remain[8:0] <= limit_low);
    within_mid = remain_high_zero && (remain[8:0] <= (limit_low | 9'd1));
    within_high = remain_high_zero && (remain[8:0] <= {per_beat_plus, 1'b0});
    case ({carry, carry_next})
      2'b00: last_next = within_low;
      2'b11: last_next = within_high;
      default: last_next = within_mid;
    endcase
  end

  // split steps
  logic       split_final;
  logic [4:0] split_count;

  always_comb begin
    split_final = (split_left <= LANE_CODES);
    split_count = split_final ? split_left[4:0] : LANE_COUNT;
  end

  // step choice
  logic credit_ok;
  logic split_step;
  logic read_step;
  logic abort_step;
  logic job_end;

  always_comb begin
    credit_ok = (credits >= {1'b0, credits_spent} + 3'd2);
    read_want = active && !split_busy && !scan_stop && !scan_hold && credit_ok;
    split_step = active && split_busy;
    read_step = read_issue;
    abort_step = active && !split_busy && scan_stop && !scan_hold && credit_ok;
    job_end = (split_step && split_final && split_job_last)
            || (read_step && last_beat && !beat_split)
            || abort_step;
    job_take = job_valid && !scan_stop && (!active || job_end);
  end

  // job state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      split_busy <= 1'b0;
    end else begin
      if (job_take)
        active <= 1'b1;
      else if (job_end)
        active <= 1'b0;

      if (read_step)
        split_busy <= beat_split;
      else if (split_step && split_final)
        split_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      tag <= job_tag;
      dest <= job_dest;
      width_m1 <= job_width_m1;
      kind <= job_kind;
      active_bank <= job_bank;
      per_beat <= job_per_beat;
      per_beat_plus <= job_per_beat + 8'd1;
      beat_rest <= job_beat_rest;
      lane_span <= job_lane_span;
      remain <= job_count;
      rest <= 5'd0;
      carry <= 1'b0;
      last_beat <= job_single_beat;
      fill <= 7'd0;
    end else if (read_step) begin
      remain <= remain_next;
      rest <= rest_next;
      carry <= carry_next;
      last_beat <= last_next;
      fill <= fill_sum[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_step) begin
      split_left <= codes - LANE_CODES;
      split_offset <= first_offset + lane_span;
      split_job_last <= last_beat;
    end else if (split_step) begin
      split_left <= split_left - LANE_CODES;
      split_offset <= split_offset + lane_span;
    end
  end

  // result credits
  // The words of a step are taken off the credits one cycle late, and the
  // check allows for them, which keeps the beat plan off the credit path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_spent <= 2'd0;
      credits <= RESULT_SLOTS;
    end else begin
      if (read_step)
        credits_spent <= beat_words;
      else if (abort_step)
        credits_spent <= 2'd1;
      else
        credits_spent <= 2'd0;
      credits <= credits - {1'b0, credits_spent} + {2'd0, word_pop};
    end
  end

  // step register
  always_ff @(posedge clk) begin
    if (!rst_n)
      step_valid <= 1'b0;
    else
      step_valid <= split_step || read_step || abort_step;
  end

  always_ff @(posedge clk) begin
    step_read <= read_step;
    step_bank <= read_bank;
    step_offset <= split_step ? split_offset : first_offset;
    step_count <= split_step ? split_count : (abort_step ? 5'd0 : first_count);
    step_job_last <= job_end;
    step_abort <= abort_step;
    step_width_m1 <= width_m1;
    step_kind <= kind;
    step_ibank <= active_bank;
    step_tag <= tag;
    step_dest <= dest;
  end

`ifndef SYNTHESIS
  property credits_in_range;
    @(posedge clk) disable iff (!rst_n) credits <= RESULT_SLOTS;
  endproperty
  assert property (credits_in_range);

  property read_only_when_wanted;
    @(posedge clk) disable iff (!rst_n) read_issue |-> read_want;
  endproperty
  assert property (read_only_when_wanted);
`endif

endmodule
