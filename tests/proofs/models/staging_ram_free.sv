// 256x128 macro for proofs in which both sides write alike. A read returns
// a word picked in that cycle, left undriven here so that it becomes an
// input that both sides share. The check compares the wrapper's write and
// address registers, which makes equal reads of the two sides exact.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] shared_read_word;

  always_ff @(posedge clk) begin
    if (ce_in)
      rd_out <= shared_read_word;
  end

endmodule
