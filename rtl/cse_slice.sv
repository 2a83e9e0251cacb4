// Scan slice for one rank.
// Beats are staged in a four-bank ring, read one a cycle at most, unpacked
// into up to LANES codes a cycle, tested by the predicate lanes and packed
// into result words. From the cycle a read address enters the staging wrapper
// to the result edge register takes seven edges. The scan chains are
// stitched in layout, so scan_in is left unread here and scan_out tied low.
module cse_slice #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rank_valid,
  input  logic [127:0] rank_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [5:0]   cmd_addr,
  input  logic [63:0]  cmd_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  output logic [1:0]   result_dest,
  output logic [5:0]   result_tag,
  output logic         result_last,
  output logic         busy,
  output logic         done,
  output logic [5:0]   done_tag,
  output logic [10:0]  stage_free,
  output logic         overflow,
  output logic         error,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  if (LANES < 8 || LANES > 16) begin : g_lanes_check
    $error("cse_slice: LANES must be 8 to 16");
  end

  assign scan_out = 16'd0;

  // local reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // BIST
  logic              bist_active;
  logic              bist_sel;
  logic [3:0]        bist_ce;
  logic [3:0]        bist_we;
  logic [3:0][7:0]   bist_addr;
  logic [3:0][127:0] bist_wdata;
  logic [3:0][127:0] bank_rdata;

  cse_slice_bist u_bist (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_active (bist_active),
    .bist_sel    (bist_sel),
    .mem_ce      (bist_ce),
    .mem_we      (bist_we),
    .mem_addr    (bist_addr),
    .mem_wdata   (bist_wdata),
    .mem_rdata   (bank_rdata)
  );

  // stream reader and staging ring
  logic         restart;
  logic         restart_transfer;
  logic         read_want;
  logic         read_issue;
  logic [9:0]   read_addr;
  logic         write_valid;
  logic [9:0]   write_addr;
  logic [1:0][127:0] write_data;
  logic         slot_valid;
  logic [9:0]   slot_addr;

  cse_stream_reader u_reader (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .rank_valid  (rank_valid),
    .rank_data   (rank_data),
    .restart     (restart),
    .restart_transfer (restart_transfer),
    .bist_active (bist_active),
    .read_want   (read_want),
    .read_issue  (read_issue),
    .read_addr   (read_addr),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .slot_valid  (slot_valid),
    .slot_addr   (slot_addr),
    .stage_free  (stage_free),
    .overflow    (overflow)
  );

  cse_staging u_staging (
    .clk         (clk),
    .bist_sel    (bist_sel),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .slot_valid  (slot_valid),
    .slot_addr   (slot_addr),
    .read_valid  (read_issue),
    .read_addr   (read_addr),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .rdata       (bank_rdata)
  );

  // slice control
  logic          job_valid;
  logic [5:0]    job_tag;
  logic [1:0]    job_dest;
  logic [4:0]    job_width_m1;
  logic          job_kind;
  logic          job_bank;
  logic [23:0]   job_count;
  logic [7:0]    job_per_beat;
  logic [4:0]    job_beat_rest;
  logic [9:0]    job_lane_span;
  logic [4:0]    job_want;
  logic          job_near_end;
  logic          job_last;
  logic          job_take;
  logic          arrive_soon;
  logic          arrive_context;
  logic          job_arrive;
  logic          scan_active;
  logic          unpacker_busy;
  logic [1023:0] lookup_inlist;
  logic [31:0]   lookup_low_a;
  logic [31:0]   lookup_high_a;
  logic [31:0]   lookup_low_b;
  logic [31:0]   lookup_high_b;
  logic [3:0]    lookup_range_table;
  logic          last_done;
  logic [5:0]    last_done_tag;
  logic          last_done_error;
  logic          packer_busy;

  cse_slice_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .restart         (restart),
    .restart_transfer (restart_transfer),
    .overflow        (overflow),
    .job_valid       (job_valid),
    .job_tag         (job_tag),
    .job_dest        (job_dest),
    .job_width_m1    (job_width_m1),
    .job_kind        (job_kind),
    .job_bank        (job_bank),
    .job_count       (job_count),
    .job_per_beat    (job_per_beat),
    .job_beat_rest   (job_beat_rest),
    .job_lane_span   (job_lane_span),
    .job_want        (job_want),
    .job_near_end    (job_near_end),
    .job_last        (job_last),
    .job_take        (job_take),
    .arrive_soon     (arrive_soon),
    .arrive_context  (arrive_context),
    .job_arrive      (job_arrive),
    .lookup_inlist   (lookup_inlist),
    .lookup_low_a    (lookup_low_a),
    .lookup_high_a   (lookup_high_a),
    .lookup_low_b    (lookup_low_b),
    .lookup_high_b   (lookup_high_b),
    .lookup_range_table (lookup_range_table),
    .last_done       (last_done),
    .last_done_tag   (last_done_tag),
    .last_done_error (last_done_error),
    .activity        (scan_active || unpacker_busy || packer_busy),
    .busy            (busy),
    .done            (done),
    .done_tag        (done_tag),
    .error           (error)
  );

  // scan scheduler
  logic       word_pop;
  logic       step_valid;
  logic       step_read;
  logic [1:0] step_bank;
  logic [7:0] step_offset;
  logic [7:0] step_count;
  logic       step_job_first;
  logic       step_job_last;
  logic       step_abort;
  logic [4:0] step_width_m1;
  logic       step_table;
  logic       step_wide;
  logic       step_kind;
  logic       step_context;
  logic [5:0] step_tag;
  logic [1:0] step_dest;

  cse_scan_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk             (clk),
    .rst_n           (reset_n),
    .job_valid       (job_valid),
    .job_tag         (job_tag),
    .job_dest        (job_dest),
    .job_width_m1    (job_width_m1),
    .job_kind        (job_kind),
    .job_bank        (job_bank),
    .job_count       (job_count),
    .job_per_beat    (job_per_beat),
    .job_beat_rest   (job_beat_rest),
    .job_lane_span   (job_lane_span),
    .job_want        (job_want),
    .job_near_end    (job_near_end),
    .job_last        (job_last),
    .job_take        (job_take),
    .scan_stop       (overflow),
    .scan_hold       (bist_active),
    .read_want       (read_want),
    .read_issue      (read_issue),
    .read_bank       (read_addr[1:0]),
    .word_pop        (word_pop),
    .active          (scan_active),
    .step_valid      (step_valid),
    .step_read       (step_read),
    .step_bank       (step_bank),
    .step_offset     (step_offset),
    .step_count      (step_count),
    .step_job_first  (step_job_first),
    .step_job_last   (step_job_last),
    .step_abort      (step_abort),
    .step_width_m1   (step_width_m1),
    .step_table      (step_table),
    .step_wide       (step_wide),
    .step_kind       (step_kind),
    .step_context    (step_context),
    .step_tag        (step_tag),
    .step_dest       (step_dest)
  );

  // unpacker
  logic                   lane_step_valid;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][31:0] lane_code;
  logic [7:0]             lane_count;
  logic                   lane_table;
  logic                   lane_wide;
  logic                   lane_job_last;
  logic                   lane_abort;
  logic                   lane_kind;
  logic [5:0]             lane_tag;
  logic [1:0]             lane_dest;

  cse_unpacker #(
    .LANES (LANES)
  ) u_unpacker (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .step_valid      (step_valid),
    .step_read       (step_read),
    .step_bank       (step_bank),
    .step_offset     (step_offset),
    .step_count      (step_count),
    .step_job_first  (step_job_first),
    .step_job_last   (step_job_last),
    .step_abort      (step_abort),
    .step_width_m1   (step_width_m1),
    .step_table      (step_table),
    .step_wide       (step_wide),
    .step_kind       (step_kind),
    .step_context    (step_context),
    .step_tag        (step_tag),
    .step_dest       (step_dest),
    .bank_rdata      (bank_rdata),
    .busy            (unpacker_busy),
    .arrive_soon     (arrive_soon),
    .arrive_context  (arrive_context),
    .job_arrive      (job_arrive),
    .lane_step_valid (lane_step_valid),
    .lane_valid      (lane_valid),
    .lane_code       (lane_code),
    .lane_count      (lane_count),
    .lane_table      (lane_table),
    .lane_wide       (lane_wide),
    .lane_job_last   (lane_job_last),
    .lane_abort      (lane_abort),
    .lane_kind       (lane_kind),
    .lane_tag        (lane_tag),
    .lane_dest       (lane_dest)
  );

  // predicate lanes
  // The table path builds only where the lanes' fields tile a beat
  localparam int FIELD = ((128 % LANES) == 0) ? 128 / LANES : 8;

  logic [LANES-1:0]            match;
  logic [LANES-1:0][FIELD-1:0] table_match;
  logic [3:0]                  table_bits;
  logic [3:0]                  table_even;
  logic [3:0]                  table_odd;

  // job table, and its entries for a pair of 1-bit codes
  assign table_bits = lane_kind ? lookup_inlist[3:0] : lookup_range_table;
  assign table_even = lane_wide ? table_bits : {2{table_bits[1:0]}};
  assign table_odd = {{2{table_bits[1]}}, {2{table_bits[0]}}};

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    cse_lane #(
      .FIELD (FIELD)
    ) u_lane (
      .clk        (clk),
      .scan_en    (scan_en),
      .step_valid (lane_step_valid),
      .code_valid (lane_step_valid && lane_valid[j]),
      .code       (lane_code[j]),
      .kind       (lane_kind),
      .low_a      (lookup_low_a),
      .high_a     (lookup_high_a),
      .low_b      (lookup_low_b),
      .high_b     (lookup_high_b),
      .inlist     (lookup_inlist),
      .table_step (lane_table),
      .table_even (table_even),
      .table_odd  (table_odd),
      .match      (match[j]),
      .table_match (table_match[j])
    );
  end

  // packer
  logic pack_valid;

  cse_packer #(
    .LANES (LANES),
    .FIELD (FIELD)
  ) u_packer (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .step_valid      (lane_step_valid),
    .step_count      (lane_count),
    .step_table      (lane_table),
    .step_wide       (lane_wide),
    .step_job_last   (lane_job_last),
    .step_abort      (lane_abort),
    .step_tag        (lane_tag),
    .step_dest       (lane_dest),
    .match           (match),
    .table_match     (table_match),
    .result_ready    (result_ready),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_dest     (result_dest),
    .result_tag      (result_tag),
    .result_last     (result_last),
    .word_pop        (word_pop),
    .last_done       (last_done),
    .last_done_tag   (last_done_tag),
    .last_done_error (last_done_error),
    .pack_valid      (pack_valid),
    .busy            (packer_busy)
  );

`ifndef SYNTHESIS
  // Checks start once a reset has been seen, since simulation may begin
  // from a random state with the reset already released
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  // Beat valid at the pins: reader register at edge 1, wrapper register at
  // edge 2, macro write at edge 3, or at edge 4 through the write slot
  property beat_to_macro_write;
    @(posedge clk) disable iff (!reset_n || !reset_seen)
      $past(u_reader.accept, 2) && !$past(u_reader.beat_defer) |-> (u_staging.u_bank0.we_q || u_staging.u_bank1.we_q
                                                                   || u_staging.u_bank2.we_q || u_staging.u_bank3.we_q);
  endproperty
  assert property (beat_to_macro_write);

  property deferred_beat_to_macro_write;
    @(posedge clk) disable iff (!reset_n || !reset_seen)
      $past(u_reader.beat_defer, 2) && !$past(restart, 2) |-> (u_staging.u_bank0.we_q || u_staging.u_bank1.we_q
                                                               || u_staging.u_bank2.we_q || u_staging.u_bank3.we_q);
  endproperty
  assert property (deferred_beat_to_macro_write);

  // Staging read to result edge register. The read address enters the
  // wrapper register at edge 1 and the step that reads the beat is at the
  // pack stage in cycle 6, so a word that this step completes is in the edge
  // register at edge 7. That is every word whose last code is evaluated in
  // the cycle its beat is read, as all are for w of 8 or more at 16 lanes and
  // for the table steps of w = 1 and 2. Codes of 3 to 7 bits can leave some
  // of a beat's codes to the next steps, and such a word takes one cycle
  // more for each step after the read.
  property read_to_pack_stage;
    @(posedge clk) disable iff (!reset_n || !reset_seen)
      $past(read_issue, 6) |-> pack_valid;
  endproperty
  assert property (read_to_pack_stage);

  property read_reaches_wrapper;
    @(posedge clk) disable iff (!reset_n || !reset_seen)
      read_issue |=> (u_staging.u_bank0.ce_q || u_staging.u_bank1.ce_q
                      || u_staging.u_bank2.ce_q || u_staging.u_bank3.ce_q);
  endproperty
  assert property (read_reaches_wrapper);
`endif

endmodule
