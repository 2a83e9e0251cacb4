// Slice memory BIST: one March C- engine per staging bank, run together.
// The stream reader and the scan stop in the cycle after the start pulse.
// The wrappers take their BIST inputs a cycle later, while any engine runs
// and never in scan test, so a beat taken in the pulse's cycle is still
// written before the engines' first request.
module cse_slice_bist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              bist_start,
  output logic              bist_done,
  output logic [3:0]        bist_fail,
  output logic              bist_active,
  output logic              bist_sel,
  output logic [3:0]        mem_ce,
  output logic [3:0]        mem_we,
  output logic [3:0][7:0]   mem_addr,
  output logic [3:0][127:0] mem_wdata,
  input  logic [3:0][127:0] mem_rdata
);

  logic [3:0] engine_busy;
  logic [3:0] engine_done;
  logic [3:0] engine_fail;
  logic       start;

  // start register, so the port does not fan out into four engines
  always_ff @(posedge clk) begin
    if (!rst_n)
      start <= 1'b0;
    else
      start <= bist_start;
  end

  for (genvar b = 0; b < 4; b++) begin : g_engine
    cse_march #(
      .ADDR_WIDTH (8),
      .DATA_WIDTH (128)
    ) u_march (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (start),
      .busy      (engine_busy[b]),
      .done      (engine_done[b]),
      .fail      (engine_fail[b]),
      .mem_ce    (mem_ce[b]),
      .mem_we    (mem_we[b]),
      .mem_addr  (mem_addr[b]),
      .mem_wdata (mem_wdata[b]),
      .mem_rdata (mem_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_done <= 1'b0;
    else
      bist_done <= !bist_start && !start && (&engine_done);
  end

  // Fail flags leave through registers beside their pins, in step with
  // bist_done, since an engine sets its last fail bit no later than done
  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_fail <= 4'd0;
    else
      bist_fail <= engine_fail;
  end

  assign bist_active = start || (|engine_busy);
  assign bist_sel = (|engine_busy) && !test_mode;

endmodule
