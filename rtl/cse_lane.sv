// One predicate lane, two stages deep for both predicate kinds.
// The first stage compares the code with the four range bounds and picks
// bit code[4:0] of each 32-bit word of the in-list vector. The second
// combines the range compares or picks word code[9:5] of those 32 bits.
module cse_lane (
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
  output logic          match
);

  // compare stage
  logic        above_a;
  logic        below_a;
  logic        above_b;
  logic        below_b;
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
    above_a <= (code >= low_a);
    below_a <= (code <= high_a);
    above_b <= (code >= low_b);
    below_b <= (code <= high_b);
    for (int k = 0; k < 32; k++)
      candidates[k] <= inlist[32 * k + int'(code[4:0])];
    word_index <= code[9:5];
    kind_second <= kind;
    valid_second <= code_valid;
  end

  // select stage
  logic range_match;
  logic list_match;

  always_comb begin
    range_match = (above_a && below_a) || (above_b && below_b);
    list_match = candidates[word_index];
  end

  always_ff @(posedge clk) begin
    match <= valid_second && (kind_second ? list_match : range_match);
  end

endmodule
