// Four-state check: no control output of cse_top is unknown after reset
`timescale 1ps / 1ps

module x_check_tb;

  localparam int CLK_PERIOD = 714;
  localparam int REG_PERIOD = 4000;
  localparam int TCK_PERIOD = 20000;

  // Minimum reset lengths of the specification
  localparam int CORE_RESET_CYCLES = 16;
  localparam int PORT_RESET_CYCLES = 8;
  localparam int TAP_RESET_CYCLES = 2;

  localparam int CHECK_TCK_CYCLES = 40;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         rank0_valid, rank1_valid, rank2_valid, rank3_valid;
  logic [127:0] rank0_data, rank1_data, rank2_data, rank3_data;
  logic         result_valid;
  logic         result_ready;
  logic [127:0] result_data;
  logic [1:0]   result_rank;
  logic [5:0]   result_tag;
  logic         result_last;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'bx;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tck = 1'b0;
  logic         trst_n = 1'bx;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;
  logic         test_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  cse_top dut (.*);

  int          failures = 0;
  int          checks = 0;
  bit          core_out = 1'b0;
  bit          port_out = 1'b0;
  bit          tap_out = 1'b0;
  bit          done = 1'b0;

  // Clocks, with unrelated phases
  initial begin
    #(CLK_PERIOD / 3);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(REG_PERIOD / 7);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  initial begin
    #(TCK_PERIOD / 5);
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // Inputs unknown until their reset ends, test controls in functional mode
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    {rank0_valid, rank1_valid, rank2_valid, rank3_valid} = 'x;
    {rank0_data, rank1_data, rank2_data, rank3_data} = 'x;
    result_ready = 1'bx;
    {reg_req, reg_write, reg_addr, reg_wdata} = 'x;
    {tms, tdi} = 'x;
  end

  // The design's assertions hold from the end of the core reset on, since a
  // slice's reset input is a register copy that is unknown until its first edge
  initial begin
    $assertoff(0, dut);
    wait (core_out);
    $asserton(0, dut);
  end

  // Resets, asserted together, each held for its minimum length.
  // +core_reset_cycles shortens the core reset to show the check failing.
  int core_reset_cycles = CORE_RESET_CYCLES;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    #1 rst_n = 1'b0;
    repeat (core_reset_cycles) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    core_out = 1'b1;
  end

  initial begin
    #1 reg_rst_n = 1'b0;
    repeat (PORT_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk) reg_rst_n = 1'b1;
    port_out = 1'b1;
  end

  initial begin
    #1 trst_n = 1'b0;
    repeat (TAP_RESET_CYCLES) @(posedge tck);
    @(negedge tck) trst_n = 1'b1;
    tap_out = 1'b1;
  end

  // After reset: random valids with random beats, data unknown while not
  // valid, and no register access
  function automatic logic [127:0] beat(logic valid);
    return valid ? {$urandom, $urandom, $urandom, $urandom} : 'x;
  endfunction

  always @(negedge clk) begin
    if (core_out) begin
      {rank0_valid, rank1_valid, rank2_valid, rank3_valid} = 4'($urandom);
      rank0_data = beat(rank0_valid);
      rank1_data = beat(rank1_valid);
      rank2_data = beat(rank2_valid);
      rank3_data = beat(rank3_valid);
      result_ready = 1'($urandom);
    end
  end

  always @(negedge reg_clk) begin
    if (port_out)
      reg_req = 1'b0;
  end

  always @(negedge tck) begin
    if (tap_out)
      {tms, tdi} = 2'($urandom);
  end

  task automatic expect_known(string name, logic [3:0] value, int bits = 1);
    string text;
    checks++;
    if ($isunknown(value)) begin
      failures++;
      for (int i = bits - 1; i >= 0; i--)
        text = {text, $sformatf("%b", value[i])};
      if (failures <= 20)
        $error("%s is %s at %0t ps", name, text, $time);
    end
  endtask

  // The slices' command handshake. A gate netlist keeps only the slices'
  // ports, so it is read there; the RTL gives the masked ready.
`ifdef GATE_NETLIST
  wire [3:0] slice_cmd_valid = {dut.u_slice3.cmd_valid, dut.u_slice2.cmd_valid,
                                dut.u_slice1.cmd_valid, dut.u_slice0.cmd_valid};
  wire [3:0] slice_cmd_ready = {dut.u_slice3.cmd_ready, dut.u_slice2.cmd_ready,
                                dut.u_slice1.cmd_ready, dut.u_slice0.cmd_ready};
`else
  wire [3:0] slice_cmd_valid = dut.slice_cmd_valid;
  wire [3:0] slice_cmd_ready = dut.cmd_ready_masked;
`endif

  // Control outputs, each from the end of its own reset
  always @(posedge clk) begin
    if (core_out && !done) begin
      expect_known("result_valid", result_valid);
      expect_known("slice cmd_valid", slice_cmd_valid, 4);
      expect_known("slice cmd_ready", slice_cmd_ready, 4);
      if (result_valid === 1'b1)
        expect_known("result_last", result_last);
    end
  end

  always @(posedge reg_clk) begin
    if (port_out && core_out && !done)
      expect_known("reg_ack", reg_ack);
  end

  always @(posedge tck) begin
    if (tap_out && !done) begin
      expect_known("tdo_en", tdo_en);
      if (tdo_en === 1'b1)
        expect_known("tdo", tdo);
    end
  end

  initial begin
    wait (core_out && port_out && tap_out);
    repeat (CHECK_TCK_CYCLES) @(posedge tck);
    done = 1'b1;
    $display("x check: %0d samples of control outputs, %0d unknown", checks, failures);
    if (failures != 0)
      $error("%0d samples of control outputs were unknown", failures);
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    $finish;
  end

endmodule
