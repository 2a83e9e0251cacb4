// Slice control: command port, job contexts, in-list and bound banks, status.
// Commands are registered at the port and executed in the next cycle. A
// start turns the next context into the pending job, which the scheduler
// takes at the active job's final step. The in-list vector and the range
// bounds live in two banks: commands write the next bank, and each job
// keeps its bank until its first step enters the lanes, when the bank is
// copied into the lookup registers that the lanes read. After a start the
// other bank becomes the next one once no job waits for it; it is then
// cleared and given a copy of the bounds, and only then are commands taken
// again. A discard, and a restart that ends an overflow, clear the next bank
// in the same way, for in-list words that no started job will take.
module cse_slice_ctrl #(
  parameter int LANES = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [5:0]    cmd_addr,
  input  logic [63:0]   cmd_data,
  output logic          restart,
  output logic          restart_transfer,
  input  logic          overflow,
  output logic          job_valid,
  output logic [5:0]    job_tag,
  output logic [1:0]    job_dest,
  output logic [4:0]    job_width_m1,
  output logic          job_kind,
  output logic          job_bank,
  output logic [23:0]   job_count,
  output logic [7:0]    job_per_beat,
  output logic [4:0]    job_beat_rest,
  output logic [9:0]    job_lane_span,
  output logic [4:0]    job_want,
  output logic          job_near_end,
  output logic          job_last,
  input  logic          job_take,
  input  logic          arrive_soon,
  input  logic          arrive_context,
  input  logic          job_arrive,
  output logic [1023:0] lookup_inlist,
  output logic [31:0]   lookup_low_a,
  output logic [31:0]   lookup_high_a,
  output logic [31:0]   lookup_low_b,
  output logic [31:0]   lookup_high_b,
  output logic [3:0]    lookup_range_table,
  input  logic          last_done,
  input  logic [5:0]    last_done_tag,
  input  logic          last_done_error,
  input  logic          activity,
  output logic          busy,
  output logic          done,
  output logic [5:0]    done_tag,
  output logic          error
);

  localparam logic [5:0] ADDR_RANGE_A = 6'h20;
  localparam logic [5:0] ADDR_RANGE_B = 6'h21;
  localparam logic [5:0] ADDR_START = 6'h22;
  localparam logic [5:0] ADDR_DISCARD = 6'h23;
  localparam logic [5:0] ADDR_RESTART = 6'h3F;

  // command register
  logic        transfer;
  logic        command_valid;
  logic [5:0]  command_addr;
  logic [63:0] command_data;

  assign transfer = cmd_valid && cmd_ready;

  // The stream reader needs the restart in its transfer cycle too, to drop
  // that cycle's beat without an overflow.
  assign restart_transfer = transfer && (cmd_addr == ADDR_RESTART);

  // The command register takes the bus every cycle and is read only while
  // command_valid is 1. A clock gate on cmd_valid would leave the port's
  // budget too little for the gate's setup.
  always_ff @(posedge clk) begin
    command_addr <= cmd_addr;
    command_data <= cmd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      restart <= 1'b0;
    end else begin
      command_valid <= transfer;
      restart <= restart_transfer;
    end
  end

  // command decode
  logic is_inlist;
  logic is_range_a;
  logic is_range_b;
  logic is_start;
  logic start_accept;
  logic start_refuse;
  logic clear_request;

  always_comb begin
    is_inlist = command_valid && (command_addr[5:4] == 2'b00);
    is_range_a = command_valid && (command_addr == ADDR_RANGE_A);
    is_range_b = command_valid && (command_addr == ADDR_RANGE_B);
    is_start = command_valid && (command_addr == ADDR_START);
    start_accept = is_start && !overflow;
    start_refuse = is_start && overflow;
  end

  // A discard, or a restart while the overflow is held, drops the next
  // bank's in-list words. It takes effect as it transfers, so cmd_ready is
  // 0 in the next cycle and no word sent after it can meet the clear.
  assign clear_request = transfer && (cmd_addr == ADDR_DISCARD || (cmd_addr == ADDR_RESTART && overflow));

  // job derived from a start
  logic [4:0]  start_width_m1;
  logic [23:0] start_count;
  logic [7:0]  start_per_beat;
  logic [4:0]  start_beat_rest;
  logic [5:0]  start_width;

  always_comb begin
    start_width_m1 = command_data[12:8];
    start_count = command_data[55:32];
    start_width = {1'b0, start_width_m1} + 6'd1;
    start_per_beat = 8'd0;
    start_beat_rest = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (start_width_m1 == i[4:0]) begin
        start_per_beat = 8'(128 / (i + 1));
        start_beat_rest = 5'(128 % (i + 1));
      end
    end
  end

  // pending job
  logic       next_bank;
  logic       next_clean;
  logic [1:0] arrive_wait;
  logic       abort_valid;
  logic [5:0] abort_tag;
  logic       pending_abort;

  assign pending_abort = job_valid && overflow && !abort_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      job_valid <= 1'b0;
    else if (start_accept)
      job_valid <= 1'b1;
    else if (job_take || pending_abort)
      job_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      job_tag <= command_data[5:0];
      job_dest <= command_data[7:6];
      job_width_m1 <= start_width_m1;
      job_kind <= command_data[13];
      job_bank <= next_bank;
      job_count <= start_count;
      job_per_beat <= start_per_beat;
      job_beat_rest <= start_beat_rest;
      job_lane_span <= 10'(LANES * start_width);
      job_want <= (start_count < 24'(LANES)) ? start_count[4:0] : 5'(LANES);
      job_near_end <= (start_count <= 24'(2 * LANES));
      job_last <= (start_count <= 24'(LANES));
    end
  end

  // bank hand-over
  // A bank is busy while its job is pending or taken and its first step has
  // not yet reached the lanes. Short jobs can leave two taken jobs waiting.
  logic       arrive_bank;
  logic [1:0] bank_busy;
  logic       clear_now;
  logic [1:0] clear_bank;

  always_comb begin
    for (int b = 0; b < 2; b++)
      bank_busy[b] = (job_valid && job_bank == b[0]) || arrive_wait[b];
    clear_now = !next_clean && !bank_busy[next_bank];
    clear_bank[0] = clear_now && !next_bank;
    clear_bank[1] = clear_now && next_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_bank <= 1'b0;
      next_clean <= 1'b0;
      arrive_wait <= 2'd0;
    end else begin
      if (start_accept)
        next_bank <= !next_bank;

      next_clean <= !(is_start || clear_request) && (next_clean || clear_now);

      for (int b = 0; b < 2; b++) begin
        if (job_take && job_bank == b[0])
          arrive_wait[b] <= 1'b1;
        else if (job_arrive && arrive_bank == b[0])
          arrive_wait[b] <= 1'b0;
      end
    end
  end

  // in-list banks
  logic [1:0][15:0][63:0] inlist_bank;

  for (genvar b = 0; b < 2; b++) begin : g_inlist_bank
    for (genvar k = 0; k < 16; k++) begin : g_word
      logic        word_write;
      logic        word_clock;
      logic [63:0] word_value;

      assign word_write = is_inlist && (next_bank == b) && (command_addr[3:0] == k);

      cse_clock_gate u_word_gate (
        .clk     (clk),
        .enable  (clear_bank[b] || word_write),
        .scan_en (scan_en),
        .gclk    (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_value <= clear_bank[b] ? 64'd0 : command_data;
      end

      assign inlist_bank[b][k] = word_value;
    end
  end

  // bound banks
  logic [1:0][63:0] range_a_bank;
  logic [1:0][63:0] range_b_bank;

  localparam logic [63:0] EMPTY_RANGE = {32'h0000_0000, 32'hFFFF_FFFF};

  for (genvar b = 0; b < 2; b++) begin : g_bound_bank
    logic        range_a_write;
    logic        range_b_write;
    logic        range_a_clock;
    logic        range_b_clock;
    logic [63:0] range_a_value;
    logic [63:0] range_b_value;

    assign range_a_write = is_range_a && (next_bank == b);
    assign range_b_write = is_range_b && (next_bank == b);

    cse_clock_gate u_range_a_gate (
      .clk     (clk),
      .enable  (!rst_n || clear_bank[b] || range_a_write),
      .scan_en (scan_en),
      .gclk    (range_a_clock)
    );

    cse_clock_gate u_range_b_gate (
      .clk     (clk),
      .enable  (!rst_n || clear_bank[b] || range_b_write),
      .scan_en (scan_en),
      .gclk    (range_b_clock)
    );

    always_ff @(posedge range_a_clock) begin
      if (!rst_n)
        range_a_value <= EMPTY_RANGE;
      else if (clear_bank[b])
        range_a_value <= range_a_bank[1 - b];
      else
        range_a_value <= command_data;
    end

    always_ff @(posedge range_b_clock) begin
      if (!rst_n)
        range_b_value <= EMPTY_RANGE;
      else if (clear_bank[b])
        range_b_value <= range_b_bank[1 - b];
      else
        range_b_value <= command_data;
    end

    assign range_a_bank[b] = range_a_value;
    assign range_b_bank[b] = range_b_value;
  end

  // lookup registers for the lanes
  // The arriving job's bank number is held one cycle ahead in one copy for
  // each 64-bit word, so the bank select starts from flops with a small
  // fan-out when the first step loads the lookup registers.
  logic [19:0] arrive_select;

  always_ff @(posedge clk) begin
    if (arrive_soon) begin
      arrive_bank <= arrive_context;
      arrive_select <= {20{arrive_context}};
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_lookup_word
    logic        lookup_clock;
    logic [63:0] lookup_value;

    cse_clock_gate u_lookup_gate (
      .clk     (clk),
      .enable  (job_arrive),
      .scan_en (scan_en),
      .gclk    (lookup_clock)
    );

    always_ff @(posedge lookup_clock) begin
      lookup_value <= arrive_select[k] ? inlist_bank[1][k] : inlist_bank[0][k];
    end

    assign lookup_inlist[64 * k +: 64] = lookup_value;
  end

  logic bounds_clock;

  cse_clock_gate u_bounds_gate (
    .clk     (clk),
    .enable  (job_arrive),
    .scan_en (scan_en),
    .gclk    (bounds_clock)
  );

  // Range table for codes of 1 and 2 bits: entry v is set when v lies in
  // either range, which needs only the bounds' low two bits once their upper
  // bits are known to be zero
  logic [63:0] arrive_range_a;
  logic [63:0] arrive_range_b;
  logic [3:0]  range_table;

  always_comb begin
    arrive_range_a = arrive_select[16] ? range_a_bank[1] : range_a_bank[0];
    arrive_range_b = arrive_select[18] ? range_b_bank[1] : range_b_bank[0];
    for (int v = 0; v < 4; v++) begin
      range_table[v] = ((arrive_range_a[31:2] == 30'd0) && (arrive_range_a[1:0] <= 2'(v))
                        && ((arrive_range_a[63:34] != 30'd0) || (arrive_range_a[33:32] >= 2'(v))))
                    || ((arrive_range_b[31:2] == 30'd0) && (arrive_range_b[1:0] <= 2'(v))
                        && ((arrive_range_b[63:34] != 30'd0) || (arrive_range_b[33:32] >= 2'(v))));
    end
  end

  always_ff @(posedge bounds_clock) begin
    lookup_low_a <= arrive_select[16] ? range_a_bank[1][31:0] : range_a_bank[0][31:0];
    lookup_high_a <= arrive_select[17] ? range_a_bank[1][63:32] : range_a_bank[0][63:32];
    lookup_low_b <= arrive_select[18] ? range_b_bank[1][31:0] : range_b_bank[0][31:0];
    lookup_high_b <= arrive_select[19] ? range_b_bank[1][63:32] : range_b_bank[0][63:32];
    lookup_range_table <= range_table;
  end

  // ends without a result word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_valid <= 1'b0;
    end else if (start_refuse) begin
      abort_valid <= 1'b1;
    end else if (pending_abort) begin
      abort_valid <= 1'b1;
    end else if (!last_done) begin
      abort_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_refuse)
      abort_tag <= command_data[5:0];
    else if (pending_abort)
      abort_tag <= job_tag;
  end

  // command ready
  logic job_valid_next;
  logic next_clean_next;
  logic abort_valid_next;
  logic start_arriving;
  logic restart_waiting;

  always_comb begin
    job_valid_next = start_accept || (job_valid && !job_take && !pending_abort);
    next_clean_next = !(is_start || clear_request) && (next_clean || clear_now);
    abort_valid_next = start_refuse || pending_abort || (abort_valid && last_done);
    start_arriving = transfer && (cmd_addr == ADDR_START);
    restart_waiting = cmd_valid && !cmd_ready && (cmd_addr == ADDR_RESTART);
  end

  // During an overflow a start waits until the aborted job's last word has left
  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_ready <= 1'b0;
    else
      cmd_ready <= restart_waiting
                || (!job_valid_next && next_clean_next && !abort_valid_next && !start_arriving
                    && !(overflow && activity));
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      error <= 1'b0;
      busy <= 1'b0;
    end else begin
      done <= last_done || abort_valid;
      error <= last_done ? last_done_error : abort_valid;
      busy <= job_valid || abort_valid || command_valid || activity;
    end
  end

  always_ff @(posedge clk) begin
    done_tag <= last_done ? last_done_tag : abort_tag;
  end

`ifndef SYNTHESIS
  // Checks start once a reset has been seen, since simulation may begin
  // from a random state with rst_n already high
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  property no_command_while_pending;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      (transfer && cmd_addr != ADDR_RESTART) |-> !job_valid;
  endproperty
  assert property (no_command_while_pending);

  property arrival_awaited;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      job_arrive |-> arrive_wait[arrive_bank];
  endproperty
  assert property (arrival_awaited);

  property writes_into_clean_context;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      (is_inlist || is_range_a || is_range_b || is_start) |-> next_clean;
  endproperty
  assert property (writes_into_clean_context);
`endif

endmodule
