// Memory BIST of the routed top, started and read through the TAP alone
`timescale 1ns/1ps

module tap_bist_tb;

  localparam real ClkPeriod = 0.714;
  localparam real RegClkPeriod = 4.0;
  localparam real TckPeriod = 20.0;
  localparam logic [31:0] Idcode = 32'h10CE_5001;
  localparam logic [3:0] InstructionIdcode = 4'b0001;
  localparam logic [3:0] InstructionMbistCtrl = 4'b1000;
  localparam logic [3:0] InstructionMbistStatus = 4'b1001;
  localparam int StatusLength = 24;
  localparam int Macros = 21;
  localparam int PollLimit = 60;
  localparam int PollGap = 16;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire  tdo;
  wire  tdo_en;

  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         result_valid;
  wire [127:0] result_data;
  wire [1:0]   result_rank;
  wire [5:0]   result_tag;
  wire         result_last;
  wire [23:0]  scan_out;

  always #(ClkPeriod / 2) clk = ~clk;
  always #(RegClkPeriod / 2) reg_clk = ~reg_clk;
  always #(TckPeriod / 2) tck = ~tck;

  // Routed netlist in functional mode, no traffic
  cse_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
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
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (24'd0),
    .scan_out     (scan_out)
  );

  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("tap bist: FAIL: %s", message);
    end
  endtask

  // One TCK cycle: TMS and TDI change on the falling edge, TDO is read on the rising edge
  task automatic step(bit tms_value, bit tdi_value, output bit tdo_value, output bit enabled);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    enabled = tdo_en;
  endtask

  task automatic idle(int cycles);
    bit unused_tdo;
    bit unused_enable;
    repeat (cycles)
      step(1'b0, 1'b0, unused_tdo, unused_enable);
  endtask

  // From Run-Test/Idle through Shift to Update and back; LSB first
  task automatic scan(bit instruction, int length, logic [31:0] data_in, output logic [31:0] data_out);
    bit out_bit;
    bit enabled;
    data_out = '0;
    step(1'b1, 1'b0, out_bit, enabled);
    if (instruction)
      step(1'b1, 1'b0, out_bit, enabled);
    step(1'b0, 1'b0, out_bit, enabled);
    step(1'b0, 1'b0, out_bit, enabled);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], out_bit, enabled);
      data_out[i] = out_bit;
      check(enabled, $sformatf("tdo_en is 0 in shift bit %0d", i));
    end
    step(1'b1, 1'b0, out_bit, enabled);
    step(1'b0, 1'b0, out_bit, enabled);
    check(!enabled, "tdo_en is 1 after the shift");
  endtask

  initial begin
    logic [31:0] captured;
    logic [31:0] status;
    logic [Macros-1:0] expected_fail;
    string fault;
    int polls;
    bit seen_running;
    bit unused_tdo;
    bit unused_enable;

    if (!$value$plusargs("expect_fail=%h", expected_fail))
      expected_fail = '0;
    if ($value$plusargs("mem_fault=%s", fault))
      $display("tap bist: stuck bit injected in macros whose path holds %s", fault);
    $display("tap bist: expected fail bits %06h", expected_fail);

    // Resets, each longer than its minimum, released between clock edges
    #(8 * TckPeriod);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5)
      step(1'b1, 1'b0, unused_tdo, unused_enable);
    idle(4);

    // IDCODE is selected from Test-Logic-Reset
    scan(1'b0, 32, 32'hFFFF_FFFF, captured);
    $display("tap bist: IDCODE %08h", captured);
    check(captured === Idcode, $sformatf("IDCODE %08h, expected %08h", captured, Idcode));

    // The instruction register captures 0001
    scan(1'b1, 4, 32'(InstructionIdcode), captured);
    check(captured[3:0] === 4'b0001, $sformatf("Capture-IR gave %04b", captured[3:0]));
    scan(1'b0, 32, 32'd0, captured);
    check(captured === Idcode, $sformatf("IDCODE after loading IDCODE %08h", captured));

    // Start
    scan(1'b1, 4, 32'(InstructionMbistCtrl), captured);
    scan(1'b0, 1, 32'd1, captured);
    idle(4);

    // Poll the status until done
    scan(1'b1, 4, 32'(InstructionMbistStatus), captured);
    polls = 0;
    seen_running = 1'b0;
    status = '0;
    while (polls < PollLimit) begin
      scan(1'b0, StatusLength, 32'd0, status);
      polls++;
      seen_running |= status[0] === 1'b1;
      if (status[1] === 1'b1 || $isunknown(status[2:0]))
        break;
      idle(PollGap);
    end
    $display("tap bist: status %06h after %0d polls at %0t: running %b, done %b, refused %b, fail %06h",
             status[23:0], polls, $realtime, status[0], status[1], status[2], status[23:3]);

    check(!$isunknown(status[23:0]), "the status holds unknown bits");
    check(status[1] === 1'b1, $sformatf("BIST not done after %0d polls", polls));
    check(status[0] === 1'b0, "BIST still running when done");
    check(status[2] === 1'b0, "BIST start refused");
    check(seen_running, "BIST never seen running");
    for (int bit_index = 0; bit_index < Macros; bit_index++)
      check(status[3 + bit_index] === expected_fail[bit_index],
            $sformatf("fail bit %0d is %b, expected %b", bit_index, status[3 + bit_index], expected_fail[bit_index]));

    if (errors != 0)
      $fatal(1, "TAP BIST FAIL: %0d errors", errors);
    $display("TAP BIST PASS: done after %0d polls, fail bits %06h as expected", polls, status[23:3]);
    $finish;
  end

  // Watchdog
  initial begin
    #(4000 * TckPeriod);
    $fatal(1, "TAP BIST FAIL: no result after %0d TCK cycles", 4000);
  end

endmodule
