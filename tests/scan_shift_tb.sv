// Scan shift through every chain of a routed netlist, checked against its chain definitions
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 24;
`else
  localparam int Chains = 16;
`endif
  localparam real Period = 10.0;
  localparam real SampleBefore = 1.0;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  always #(Period / 2) clk = ~clk;

  // Routed netlist, functional inputs held at rest
`ifdef SCAN_TOP
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         result_valid;
  wire [127:0] result_data;
  wire [1:0]   result_rank;
  wire [5:0]   result_tag;
  wire         result_last;
  wire         tdo;
  wire         tdo_en;

  // In shift the tester drives clk and reg_clk together
  cse_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .rank0_valid  (1'b0),
    .rank0_data   (128'd0),
    .rank1_valid  (1'b0),
    .rank1_data   (128'd0),
    .rank2_valid  (1'b0),
    .rank2_data   (128'd0),
    .rank3_valid  (1'b0),
    .rank3_data   (128'd0),
    .result_valid (result_valid),
    .result_ready (1'b1),
    .result_data  (result_data),
    .result_rank  (result_rank),
    .result_tag   (result_tag),
    .result_last  (result_last),
    .reg_clk      (clk),
    .reg_rst_n    (1'b1),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .tck          (1'b0),
    .trst_n       (1'b0),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  wire         cmd_ready;
  wire         result_valid;
  wire [127:0] result_data;
  wire [1:0]   result_dest;
  wire [5:0]   result_tag;
  wire         result_last;
  wire         busy;
  wire         done;
  wire [5:0]   done_tag;
  wire [10:0]  stage_free;
  wire         overflow;
  wire         error;
  wire         bist_done;
  wire [3:0]   bist_fail;

  cse_slice dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .rank_valid   (1'b0),
    .rank_data    (128'd0),
    .cmd_valid    (1'b0),
    .cmd_ready    (cmd_ready),
    .cmd_addr     (6'd0),
    .cmd_data     (64'd0),
    .result_valid (result_valid),
    .result_ready (1'b1),
    .result_data  (result_data),
    .result_dest  (result_dest),
    .result_tag   (result_tag),
    .result_last  (result_last),
    .busy         (busy),
    .done         (done),
    .done_tag     (done_tag),
    .stage_free   (stage_free),
    .overflow     (overflow),
    .error        (error),
    .bist_start   (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  int length [Chains];
  bit inverted [Chains];
  bit defined [Chains];
  int cycles = 0;

  // Chain definitions
  task automatic read_chains(string path);
    int file;
    string line;
    string in_port;
    string out_port;
    int index;
    int flops;
    int latches;
    int parity;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan shift: cannot read chain definitions %s", path);
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 5) != "chain ")
        continue;
      if ($sscanf(line, "chain %d %s %s %d %d %d", index, in_port, out_port, flops, latches, parity) != 6)
        $fatal(1, "scan shift: unreadable line: %s", line);
      if (index < 0 || index >= Chains)
        $fatal(1, "scan shift: chain %0d is outside this level's %0d chains", index, Chains);
      if (defined[index])
        $fatal(1, "scan shift: chain %0d is defined twice", index);
      if (in_port != $sformatf("scan_in[%0d]", index) || out_port != $sformatf("scan_out[%0d]", index))
        $fatal(1, "scan shift: chain %0d runs from %s to %s", index, in_port, out_port);
      if (flops < 1)
        $fatal(1, "scan shift: chain %0d has %0d flops", index, flops);
      defined[index] = 1'b1;
      length[index] = flops;
      inverted[index] = parity[0];
    end
    $fclose(file);
    for (int i = 0; i < Chains; i++)
      if (!defined[i])
        $fatal(1, "scan shift: chain %0d is not defined in %s", i, path);
  endtask

  initial begin
    string path;
    int seed;
    int longest;
    int compared [Chains];
    int mismatches [Chains];
    int failures;
    logic [Chains-1:0] pattern [];

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan shift: no +chains=FILE");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_chains(path);

    // Every bit that was in a chain when loading ended is unloaded and checked
    longest = 0;
    for (int i = 0; i < Chains; i++)
      longest = length[i] > longest ? length[i] : longest;
    cycles = 2 * longest + 16;
    pattern = new[cycles];
    void'($urandom(seed));
    for (int c = 0; c < cycles; c++)
      for (int i = 0; i < Chains; i++)
        pattern[c][i] = 1'($urandom());
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles of %0.1f ns", Chains, longest, cycles, Period);

    // Shift: the bit set before edge c shows at the scan output before edge c + length
    failures = 0;
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      scan_in = pattern[c];
      #(Period / 2 - SampleBefore);
      for (int i = 0; i < Chains; i++) begin
        if (c >= length[i]) begin
          compared[i]++;
          if (scan_out[i] !== (pattern[c - length[i]][i] ^ inverted[i])) begin
            mismatches[i]++;
            if (mismatches[i] <= 3)
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", i, c, scan_out[i],
                       pattern[c - length[i]][i] ^ inverted[i]);
          end
        end
      end
    end

    for (int i = 0; i < Chains; i++) begin
      $display("scan shift: chain %0d: %0d flops, inverted %0d, %0d bits compared, %0d mismatches",
               i, length[i], inverted[i], compared[i], mismatches[i]);
      if (mismatches[i] != 0 || compared[i] < length[i])
        failures++;
    end
    if (failures != 0)
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, Chains);
    $display("SCAN SHIFT PASS: %0d chains", Chains);
    $finish;
  end

  // Watchdog
  initial begin
    wait (cycles > 0);
    #(Period * (cycles + 100));
    $fatal(1, "SCAN SHIFT FAIL: no result after %0d cycles", cycles + 100);
  end

endmodule
