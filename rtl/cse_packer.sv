// Packer and result queue.
// Alongside the two lane stages the packer tracks each job's fill position
// and decodes it one-hot, so the pack stage only places the step's match
// bits from that position and ORs them into the open word. Where LANES
// does not divide 128, a step can cross a word boundary, completing one
// word and opening the next, and at the end of a job it can complete two,
// the last zero-filled. Completed words go straight into the edge register
// when the queue is empty, else into a four-entry queue behind it, which
// the scheduler's credits keep from overflowing, so result_ready stops only
// the queue. A truth-table step brings the table results of a whole beat
// from the lanes' first stage instead. The select stage masks the codes past
// the step's count and places them as a whole word at w = 1 or a half word
// at w = 2, in the register that holds the fill position for lane steps.
module cse_packer #(
  parameter int LANES = 16,
  parameter int FIELD = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             step_valid,
  input  logic [7:0]       step_count,
  input  logic             step_table,
  input  logic             step_wide,
  input  logic             step_job_last,
  input  logic             step_abort,
  input  logic [5:0]       step_tag,
  input  logic [1:0]       step_dest,
  input  logic [LANES-1:0] match,
  input  logic [LANES-1:0][FIELD-1:0] table_match,
  input  logic             result_ready,
  output logic             result_valid,
  output logic [127:0]     result_data,
  output logic [1:0]       result_dest,
  output logic [5:0]       result_tag,
  output logic             result_last,
  output logic             word_pop,
  output logic             last_done,
  output logic [5:0]       last_done_tag,
  output logic             last_done_error,
  output logic             pack_valid,
  output logic             busy
);

  localparam int QUEUE_DEPTH = 4;

  // Where LANES divides 128, every word starts at a multiple of LANES codes
  // and at the first code of a beat. Each step then lies within LANES codes
  // from such a multiple or within the codes that end in one beat, so no
  // step runs on past a word's first code, and the second word and the
  // bits placed beyond the word's end are left out. scripts/step_reach.py
  // checks this against the scheduler's steps.
  localparam bit TWO_WORDS = (128 % LANES) != 0;
  localparam bit TABLE_PATH = (128 % LANES) == 0;

  // first lane stage
  logic       compare_valid;
  logic [7:0] compare_count;
  logic       compare_table;
  logic       compare_wide;
  logic       compare_job_last;
  logic       compare_abort;
  logic [5:0] compare_tag;
  logic [1:0] compare_dest;

  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= step_valid;
  end

  always_ff @(posedge clk) begin
    compare_count <= step_count;
    compare_table <= step_table;
    compare_wide <= step_wide;
    compare_job_last <= step_job_last;
    compare_abort <= step_abort;
    compare_tag <= step_tag;
    compare_dest <= step_dest;
  end

  // second lane stage with fill position
  logic [6:0]   fill;
  logic [7:0]   fill_sum;
  logic         select_valid;
  logic [127:0] select_fill_hot;
  logic         select_table;
  logic         select_wrap;
  logic         select_spill;
  logic         select_job_last;
  logic         select_abort;
  logic [5:0]   select_tag;
  logic [1:0]   select_dest;

  always_comb begin
    fill_sum = {1'b0, fill} + compare_count;
  end

  // table results of the step, masked and placed
  logic [127:0] table_word;

  if (TABLE_PATH) begin : g_table
    localparam int HALF = FIELD / 2;

    logic [16:0]  group_above;
    logic [16:0]  group_at;
    logic [7:0]   low_above;
    logic [127:0] code_mask;
    logic [127:0] narrow_bits;
    logic [63:0]  wide_bits;

    // Codes below the count, by groups of eight. A 2-bit code's result sits
    // in the even bit of its pair.
    always_comb begin
      for (int g = 0; g < 17; g++) begin
        group_above[g] = (compare_count[7:3] > 5'(g));
        group_at[g] = (compare_count[7:3] == 5'(g));
      end
      for (int b = 0; b < 8; b++)
        low_above[b] = (compare_count[2:0] > 3'(b));
      for (int m = 0; m < 128; m++) begin
        code_mask[m] = group_above[m / 8] || (group_at[m / 8] && low_above[m % 8]);
        narrow_bits[m] = table_match[m / FIELD][m % FIELD] && code_mask[m];
      end
      for (int m = 0; m < 64; m++)
        wide_bits[m] = table_match[m / HALF][2 * (m % HALF)] && code_mask[m];
      if (!compare_wide)
        table_word = narrow_bits;
      else if (fill[6])
        table_word = {wide_bits, 64'd0};
      else
        table_word = {64'd0, wide_bits};
    end
  end else begin : g_no_table
    assign table_word = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 7'd0;
      select_valid <= 1'b0;
    end else begin
      if (compare_valid)
        fill <= compare_job_last ? 7'd0 : fill_sum[6:0];
      select_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    // a table step's result bits take the place of the fill position
    for (int k = 0; k < 128; k++)
      select_fill_hot[k] <= compare_table ? table_word[k] : (fill == k[6:0]);
    select_table <= compare_table;
    select_wrap <= fill_sum[7];
    select_job_last <= compare_job_last;
    select_abort <= compare_abort;
    select_tag <= compare_tag;
    select_dest <= compare_dest;
  end

  if (TWO_WORDS) begin : g_spill
    always_ff @(posedge clk)
      select_spill <= compare_job_last && fill_sum[7] && (fill_sum[6:0] != 7'd0);
  end else begin : g_no_spill
    assign select_spill = 1'b0;
  end

  // pack stage
  logic [127:0] open_word;
  logic [127:0] placed_low;
  logic [127:0] placed_high;
  logic [127:0] word_first;
  logic         emit_first;
  logic         emit_second;
  logic         first_last;

  always_comb begin
    for (int k = 0; k < 128; k++) begin
      logic low_bit;
      logic high_bit;
      low_bit = 1'b0;
      high_bit = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (k >= j)
          low_bit = low_bit | (select_fill_hot[k - j] & match[j]);
        else if (TWO_WORDS)
          high_bit = high_bit | (select_fill_hot[k - j + 128] & match[j]);
      end
      placed_low[k] = low_bit;
      placed_high[k] = high_bit;
    end
    word_first = open_word | placed_low | ({128{select_table}} & select_fill_hot);
    emit_first = select_valid && (select_wrap || select_job_last);
    emit_second = select_valid && select_spill;
    first_last = select_job_last && !select_spill;
  end

  assign pack_valid = select_valid;

  logic open_clock;

  cse_clock_gate u_open_gate (
    .clk     (clk),
    .enable  (select_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (open_clock)
  );

  always_ff @(posedge open_clock) begin
    if (!rst_n)
      open_word <= '0;
    else if (!emit_first)
      open_word <= word_first;
    else if (select_wrap && !select_job_last)
      open_word <= placed_high;
    else
      open_word <= '0;
  end

  // result queue
  logic [QUEUE_DEPTH-1:0][127:0] queue_data;
  logic [QUEUE_DEPTH-1:0][5:0]   queue_tag;
  logic [QUEUE_DEPTH-1:0][1:0]   queue_dest;
  logic [QUEUE_DEPTH-1:0]        queue_last;
  logic [QUEUE_DEPTH-1:0]        queue_error;
  logic [1:0]                    queue_head;
  logic [2:0]                    queue_count;
  logic                          result_error;

  logic       out_free;
  logic       queue_empty;
  logic       direct;
  logic [1:0] queue_tail;
  logic [1:0] queue_tail_next;

  always_comb begin
    word_pop = result_valid && result_ready;
    out_free = !result_valid || result_ready;
    queue_empty = (queue_count == 3'd0);
    direct = out_free && queue_empty;
    queue_tail = 2'(queue_head + queue_count[1:0]);
    queue_tail_next = queue_tail + 2'd1;
  end

  // Queue writes for both states of the output, so that result_ready only
  // selects at the registers. When a word leaves at once (direct), only the
  // second word of the step is queued.
  logic [QUEUE_DEPTH-1:0]        held_write;
  logic [QUEUE_DEPTH-1:0]        held_first;
  logic [QUEUE_DEPTH-1:0]        direct_write;
  logic [QUEUE_DEPTH-1:0][127:0] held_data;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      held_first[e] = emit_first && queue_tail == e[1:0];
      held_write[e] = held_first[e] || (emit_second && queue_tail_next == e[1:0]);
      held_data[e] = held_first[e] ? word_first : placed_high;
      direct_write[e] = emit_second && queue_tail == e[1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (direct) begin
        if (direct_write[e]) begin
          queue_data[e] <= placed_high;
          queue_tag[e] <= select_tag;
          queue_dest[e] <= select_dest;
          queue_last[e] <= 1'b1;
          queue_error[e] <= select_abort;
        end
      end else if (held_write[e]) begin
        queue_data[e] <= held_data[e];
        queue_tag[e] <= select_tag;
        queue_dest[e] <= select_dest;
        queue_last[e] <= held_first[e] ? first_last : 1'b1;
        queue_error[e] <= select_abort;
      end
    end
  end

  // Queue count for both states of the output, so result_ready only
  // selects between them at the register.
  logic [2:0] count_free;
  logic [2:0] count_held;

  always_comb begin
    count_held = queue_count + {2'd0, emit_first} + {2'd0, emit_second};
    if (queue_empty)
      count_free = {2'd0, emit_second};
    else
      count_free = count_held - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_head <= queue_head + {1'b0, out_free && !queue_empty};
      queue_count <= out_free ? count_free : count_held;
    end
  end

  // edge registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else if (out_free)
      result_valid <= !queue_empty || emit_first;
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (!queue_empty) begin
        result_data <= queue_data[queue_head];
        result_tag <= queue_tag[queue_head];
        result_dest <= queue_dest[queue_head];
        result_last <= queue_last[queue_head];
        result_error <= queue_error[queue_head];
      end else begin
        result_data <= word_first;
        result_tag <= select_tag;
        result_dest <= select_dest;
        result_last <= first_last;
        result_error <= select_abort;
      end
    end
  end

  always_comb begin
    last_done = word_pop && result_last;
    last_done_tag = result_tag;
    last_done_error = result_error;
    busy = compare_valid || select_valid || result_valid || !queue_empty;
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

  property queue_never_overflows;
    @(posedge clk) disable iff (!rst_n || !reset_seen) queue_count <= 3'(QUEUE_DEPTH);
  endproperty
  assert property (queue_never_overflows);

  // with the queue empty a completed word is in the edge register at the next edge
  property word_to_edge;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      (emit_first && direct) |=> (result_valid && result_data == $past(word_first));
  endproperty
  assert property (word_to_edge);

  property result_held;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      (result_valid && !result_ready) |=> (result_valid && $stable(result_data) && $stable(result_tag) && $stable(result_last));
  endproperty
  assert property (result_held);
`endif

endmodule
