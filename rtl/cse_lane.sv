// One predicate lane, two stages deep for both predicate kinds.
// The first stage compares each 16-bit half of the code with the same half
// of the four range bounds, from byte compares, and picks bit code[4:0] of
// each 32-bit word of the in-list vector. The second joins the halves and
// the ranges, or picks word code[9:5] of those 32 bits. Splitting each
// 32-bit compare over both stages keeps synthesis from building it as one
// long ripple chain. On a truth-table step the lane's code register holds
// FIELD bits of the beat instead, and the first stage looks the codes up in
// place of the in-list pick. Each pair of bits selects from two four-entry
// tables, which give the results of two 1-bit codes or, in the even bit, of
// one 2-bit code.
module cse_lane #(
  parameter int FIELD = 8
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          step_valid,
  input  logic          code_valid,
  input  logic [31:0]   code,
  input  logic          kind,
  input  logic [31:0]   low_a,
  input  logic [31:0]   high_a,
  input  logic [31:0]   low_b,
  input  logic [31:0]   high_b,
  input  logic [1023:0] inlist,
  input  logic          table_step,
  input  logic [3:0]    table_even,
  input  logic [3:0]    table_odd,
  output logic          match,
  output logic [FIELD-1:0] table_match
);

  // byte compares
  logic [3:0] above_low_a;
  logic [3:0] equal_low_a;
  logic [3:0] below_high_a;
  logic [3:0] equal_high_a;
  logic [3:0] above_low_b;
  logic [3:0] equal_low_b;
  logic [3:0] below_high_b;
  logic [3:0] equal_high_b;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      above_low_a[m] = (code[8 * m +: 8] > low_a[8 * m +: 8]);
      equal_low_a[m] = (code[8 * m +: 8] == low_a[8 * m +: 8]);
      below_high_a[m] = (code[8 * m +: 8] < high_a[8 * m +: 8]);
      equal_high_a[m] = (code[8 * m +: 8] == high_a[8 * m +: 8]);
      above_low_b[m] = (code[8 * m +: 8] > low_b[8 * m +: 8]);
      equal_low_b[m] = (code[8 * m +: 8] == low_b[8 * m +: 8]);
      below_high_b[m] = (code[8 * m +: 8] < high_b[8 * m +: 8]);
      equal_high_b[m] = (code[8 * m +: 8] == high_b[8 * m +: 8]);
    end
  end

  // table lookups
  logic [FIELD-1:0] table_value;

  always_comb begin
    for (int p = 0; p < FIELD / 2; p++) begin
      table_value[2 * p] = table_even[code[2 * p +: 2]];
      table_value[2 * p + 1] = table_odd[code[2 * p +: 2]];
    end
  end

  // compare stage
  logic        upper_above_a;
  logic        upper_equal_low_a;
  logic        lower_at_least_a;
  logic        upper_below_a;
  logic        upper_equal_high_a;
  logic        lower_at_most_a;
  logic        upper_above_b;
  logic        upper_equal_low_b;
  logic        lower_at_least_b;
  logic        upper_below_b;
  logic        upper_equal_high_b;
  logic        lower_at_most_b;
  logic [31:0] candidates;
  logic [4:0]  word_index;
  logic        kind_second;
  logic        valid_second;
  logic        compare_clock;

  cse_clock_gate u_compare_gate (
    .clk     (clk),
    .enable  (step_valid),
    .scan_en (scan_en),
    .gclk    (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    upper_above_a <= above_low_a[3] || (equal_low_a[3] && above_low_a[2]);
    upper_equal_low_a <= equal_low_a[3] && equal_low_a[2];
    lower_at_least_a <= above_low_a[1] || (equal_low_a[1] && (above_low_a[0] || equal_low_a[0]));
    upper_below_a <= below_high_a[3] || (equal_high_a[3] && below_high_a[2]);
    upper_equal_high_a <= equal_high_a[3] && equal_high_a[2];
    lower_at_most_a <= below_high_a[1] || (equal_high_a[1] && (below_high_a[0] || equal_high_a[0]));
    upper_above_b <= above_low_b[3] || (equal_low_b[3] && above_low_b[2]);
    upper_equal_low_b <= equal_low_b[3] && equal_low_b[2];
    lower_at_least_b <= above_low_b[1] || (equal_low_b[1] && (above_low_b[0] || equal_low_b[0]));
    upper_below_b <= below_high_b[3] || (equal_high_b[3] && below_high_b[2]);
    upper_equal_high_b <= equal_high_b[3] && equal_high_b[2];
    lower_at_most_b <= below_high_b[1] || (equal_high_b[1] && (below_high_b[0] || equal_high_b[0]));
    for (int k = 0; k < 32; k++) begin
      if (k < FIELD && table_step)
        candidates[k] <= table_value[k];
      else
        candidates[k] <= inlist[32 * k + int'(code[4:0])];
    end
    word_index <= code[9:5];
    kind_second <= kind;
    valid_second <= code_valid;
  end

  // select stage
  logic range_match;
  logic list_match;

  always_comb begin
    range_match = ((upper_above_a || (upper_equal_low_a && lower_at_least_a))
                   && (upper_below_a || (upper_equal_high_a && lower_at_most_a)))
               || ((upper_above_b || (upper_equal_low_b && lower_at_least_b))
                   && (upper_below_b || (upper_equal_high_b && lower_at_most_b)));
    list_match = candidates[word_index];
  end

  always_ff @(posedge clk) begin
    match <= valid_second && (kind_second ? list_match : range_match);
  end

  assign table_match = candidates[FIELD-1:0];

endmodule
