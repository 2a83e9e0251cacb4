// Memory BIST controller in the clk domain. A start request from the TAP first
// holds new register accesses, waits for the one in progress, and then starts
// only if the core is idle; otherwise it sets refused. A run starts March C-
// on the four write-buffer banks and the descriptor table and pulses
// bist_start to the slices, and it ends when every engine and every slice has
// reported done. The fail bits are stored one cycle before done rises. A
// request that stands at a core reset never starts a run after it.
module cse_bist_ctrl (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                start_request,
  output logic                start_ack,
  input  logic                core_idle,
  input  logic                port_idle,
  output logic                hold,
  output logic                running,
  output logic                bist_sel,
  output logic                refused,
  output logic                done,
  output logic [20:0]         fail,

  output logic                slice_bist_start,
  input  logic [3:0]          slice_bist_done,
  input  logic [3:0][3:0]     slice_bist_fail,

  output logic [3:0]          bank_ce,
  output logic [3:0]          bank_we,
  output logic [3:0][7:0]     bank_addr,
  output logic [3:0][127:0]   bank_wdata,
  input  logic [3:0][127:0]   bank_rdata,

  output logic                table_ce,
  output logic                table_we,
  output logic [5:0]          table_addr,
  output logic [255:0]        table_wdata,
  input  logic [255:0]        table_rdata
);

  typedef enum logic [2:0] {
    BistIdle,
    BistWaitPort,
    BistDecide,
    BistStart,
    BistRun,
    BistFinish
  } bist_state_t;

  bist_state_t state;

  logic        request_sync;
  logic        march_start;
  logic [4:0]  march_busy;
  logic [4:0]  march_done;
  logic [4:0]  march_fail;
  logic [3:0]  slice_started;
  logic        all_done;

  // The request synchronizer has no core reset, and start_ack follows it
  // while the core is in reset, so a request that stood at a core reset, or
  // came during it, is taken as answered and never starts a run afterwards,
  // whether or not tck runs. The TAP then sees the acknowledge and drops it.
  cse_sync2 #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_request),
    .q     (request_sync)
  );

  assign all_done = &(march_done & ~march_busy) && &(slice_started & slice_bist_done);

  // Run control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BistIdle;
      start_ack <= request_sync;
      hold <= 1'b0;
      running <= 1'b0;
      refused <= 1'b0;
      done <= 1'b0;
      march_start <= 1'b0;
      slice_bist_start <= 1'b0;
      slice_started <= '0;
    end else begin
      march_start <= 1'b0;
      slice_bist_start <= 1'b0;
      if (!request_sync) begin
        start_ack <= 1'b0;
      end
      for (int k = 0; k < 4; k++) begin
        if (state == BistRun && !slice_bist_done[k]) begin
          slice_started[k] <= 1'b1;
        end
      end
      case (state)
        BistIdle: begin
          if (request_sync && !start_ack) begin
            hold <= 1'b1;
            state <= BistWaitPort;
          end
        end
        BistWaitPort: begin
          if (port_idle) begin
            state <= BistDecide;
          end
        end
        BistDecide: begin
          start_ack <= 1'b1;
          if (core_idle && !test_mode) begin
            running <= 1'b1;
            refused <= 1'b0;
            done <= 1'b0;
            march_start <= 1'b1;
            slice_started <= '0;
            state <= BistStart;
          end else begin
            refused <= 1'b1;
            hold <= 1'b0;
            state <= BistIdle;
          end
        end
        // The slice gates open a cycle after running rises, so a disabled
        // slice's clock only sees a start sent one cycle later.
        BistStart: begin
          slice_bist_start <= 1'b1;
          state <= BistRun;
        end
        BistRun: begin
          if (all_done) begin
            state <= BistFinish;
          end
        end
        default: begin
          running <= 1'b0;
          done <= 1'b1;
          hold <= 1'b0;
          state <= BistIdle;
        end
      endcase
    end
  end

  // Fail bits, stored as the run ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (state == BistRun && all_done) begin
      fail <= {march_fail[4], march_fail[3:0], slice_bist_fail[3], slice_bist_fail[2],
               slice_bist_fail[1], slice_bist_fail[0]};
    end
  end

  assign bist_sel = running && !test_mode;

  // Engines
  for (genvar b = 0; b < 4; b++) begin : g_bank
    cse_march #(
      .ADDR_WIDTH (8),
      .DATA_WIDTH (128)
    ) u_march (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (march_start),
      .busy      (march_busy[b]),
      .done      (march_done[b]),
      .fail      (march_fail[b]),
      .mem_ce    (bank_ce[b]),
      .mem_we    (bank_we[b]),
      .mem_addr  (bank_addr[b]),
      .mem_wdata (bank_wdata[b]),
      .mem_rdata (bank_rdata[b])
    );
  end

  cse_march #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (256)
  ) u_march_table (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (march_start),
    .busy      (march_busy[4]),
    .done      (march_done[4]),
    .fail      (march_fail[4]),
    .mem_ce    (table_ce),
    .mem_we    (table_we),
    .mem_addr  (table_addr),
    .mem_wdata (table_wdata),
    .mem_rdata (table_rdata)
  );

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) running |-> hold);
  assert property (@(posedge clk) disable iff (!rst_n) running |-> !refused);
`endif

endmodule
