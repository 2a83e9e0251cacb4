// Simulation model of the 256x128 staging and write-buffer macro.
// A write replaces the word. With +mem_fault=NAME, an instance whose path
// contains NAME holds bit 0 of word 3 at 0, for the BIST fail test.
// +mem_fault_word=N moves the fault to word N modulo 256.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];
  bit faulty;
  logic [7:0] fault_word;

  function automatic bit path_has(string path, string name);
    if (name.len() == 0 || name.len() > path.len())
      return 1'b0;
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string name;
    int unsigned word;
    faulty = 1'b0;
    if ($value$plusargs("mem_fault=%s", name))
      faulty = path_has($sformatf("%m"), name);
    if (!$value$plusargs("mem_fault_word=%d", word))
      word = 3;
    fault_word = 8'(word % 256);
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (faulty && addr_in == fault_word)
          mem[addr_in][0] <= 1'b0;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
