// 256x128 macro for the proofs, reading before it writes as the macro does.
// One word, at an address picked in the first cycle, is kept exactly, and a
// read of any other address returns a word picked in that cycle. The picks
// are left undriven here and become inputs that both sides of the miter share.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [7:0]   shared_watch_address;
  logic [127:0] shared_watch_start;
  logic [127:0] shared_read_word;

  logic         picked = 1'b0;
  logic [7:0]   watch_addr_q;
  logic [127:0] watch_word_q;
  logic [7:0]   watch_addr;
  logic [127:0] watch_word;

  assign watch_addr = picked ? watch_addr_q : shared_watch_address;
  assign watch_word = picked ? watch_word_q : shared_watch_start;

  always_ff @(posedge clk) begin
    picked <= 1'b1;
    watch_addr_q <= watch_addr;
    if (ce_in && we_in && addr_in == watch_addr)
      watch_word_q <= wd_in;
    else
      watch_word_q <= watch_word;
    if (ce_in)
      rd_out <= (addr_in == watch_addr) ? watch_word : shared_read_word;
  end

endmodule
