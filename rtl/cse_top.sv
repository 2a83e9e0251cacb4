// Limequat-CSE top level: four scan slices, the register port and CSRs, the
// descriptor unit, the crossbar, write buffer and drain, and the TAP with the
// memory BIST controller. Slice status is registered at the top's edge and
// masked while a slice's clock gate is closed.
module cse_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rank0_valid,
  input  logic [127:0] rank0_data,
  input  logic         rank1_valid,
  input  logic [127:0] rank1_data,
  input  logic         rank2_valid,
  input  logic [127:0] rank2_data,
  input  logic         rank3_valid,
  input  logic [127:0] rank3_data,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  output logic [1:0]   result_rank,
  output logic [5:0]   result_tag,
  output logic         result_last,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // Resets
  logic        core_rst_n;
  logic        port_rst_n;
  logic        edge_rst_n;
  logic        port_core_rst_n;
  logic        csr_rst_n;
  logic        desc_rst_n;
  logic        crossbar_rst_n;
  logic        buffer_rst_n;
  logic [3:0]  bank_rst_n;
  logic        drain_rst_n;
  logic        bist_rst_n;
  logic [3:0]  slice_rst_n;
  logic [2:0]  reset_pipeline;
  logic        force_clock_on;

  cse_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  cse_reset_sync u_port_reset_sync (
    .clk       (reg_clk),
    .arst_n    (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (port_rst_n)
  );

  // Each unit, bank and slice gets its own registered copy of the core
  // reset, placed beside it, so the synchronizer drives only these copies and
  // no reset net spans the die. Every copy is one cycle behind core_rst_n.
  always_ff @(posedge clk) begin
    edge_rst_n <= core_rst_n;
    port_core_rst_n <= core_rst_n;
    csr_rst_n <= core_rst_n;
    desc_rst_n <= core_rst_n;
    crossbar_rst_n <= core_rst_n;
    buffer_rst_n <= core_rst_n;
    bank_rst_n <= {4{core_rst_n}};
    drain_rst_n <= core_rst_n;
    bist_rst_n <= core_rst_n;
    slice_rst_n <= {4{core_rst_n}};
  end

  // Clock gates stay open for three cycles after the reset copies end
  always_ff @(posedge clk) begin
    if (!edge_rst_n) begin
      reset_pipeline <= '0;
    end else begin
      reset_pipeline <= {reset_pipeline[1:0], 1'b1};
    end
  end

  logic        bist_running;

  assign force_clock_on = !reset_pipeline[2] || bist_running;

  // Slice ports
  logic [3:0]            rank_valid;
  logic [3:0][127:0]     rank_data;
  logic [3:0]            slice_clock;
  logic [3:0]            gate_enable;
  logic [3:0]            rank_open;
  logic [3:0]            slice_cmd_valid;
  logic [3:0]            slice_cmd_ready;
  logic [5:0]            cmd_addr;
  logic [63:0]           cmd_data;
  logic [3:0]            slice_result_valid;
  logic [3:0]            slice_result_ready;
  logic [3:0][127:0]     slice_result_data;
  logic [3:0][1:0]       slice_result_dest;
  logic [3:0][5:0]       slice_result_tag;
  logic [3:0]            slice_result_last;
  logic [3:0]            slice_busy;
  logic [3:0]            slice_done;
  logic [3:0][5:0]       slice_done_tag;
  logic [3:0][10:0]      slice_stage_free;
  logic [3:0]            slice_overflow;
  logic [3:0]            slice_error;
  logic                  slice_bist_start;
  logic [3:0]            slice_bist_done;
  logic [3:0][3:0]       slice_bist_fail;
  logic [4:0][15:0]      scan_chain;

  assign rank_valid = {rank3_valid, rank2_valid, rank1_valid, rank0_valid} & rank_open;
  assign rank_data = {rank3_data, rank2_data, rank1_data, rank0_data};
  assign scan_chain[0] = scan_in[15:0];
  assign scan_out = {8'd0, scan_chain[4]};

  for (genvar k = 0; k < 4; k++) begin : g_slice
    cse_clock_gate u_gate (
      .clk     (clk),
      .enable  (gate_enable[k]),
      .scan_en (scan_en),
      .gclk    (slice_clock[k])
    );
  end

  cse_slice u_slice0 (
    .clk          (slice_clock[0]),
    .rst_n        (slice_rst_n[0]),
    .rank_valid   (rank_valid[0]),
    .rank_data    (rank_data[0]),
    .cmd_valid    (slice_cmd_valid[0]),
    .cmd_ready    (slice_cmd_ready[0]),
    .cmd_addr     (cmd_addr),
    .cmd_data     (cmd_data),
    .result_valid (slice_result_valid[0]),
    .result_ready (slice_result_ready[0]),
    .result_data  (slice_result_data[0]),
    .result_dest  (slice_result_dest[0]),
    .result_tag   (slice_result_tag[0]),
    .result_last  (slice_result_last[0]),
    .busy         (slice_busy[0]),
    .done         (slice_done[0]),
    .done_tag     (slice_done_tag[0]),
    .stage_free   (slice_stage_free[0]),
    .overflow     (slice_overflow[0]),
    .error        (slice_error[0]),
    .bist_start   (slice_bist_start),
    .bist_done    (slice_bist_done[0]),
    .bist_fail    (slice_bist_fail[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[0]),
    .scan_out     (scan_chain[1])
  );

  cse_slice u_slice1 (
    .clk          (slice_clock[1]),
    .rst_n        (slice_rst_n[1]),
    .rank_valid   (rank_valid[1]),
    .rank_data    (rank_data[1]),
    .cmd_valid    (slice_cmd_valid[1]),
    .cmd_ready    (slice_cmd_ready[1]),
    .cmd_addr     (cmd_addr),
    .cmd_data     (cmd_data),
    .result_valid (slice_result_valid[1]),
    .result_ready (slice_result_ready[1]),
    .result_data  (slice_result_data[1]),
    .result_dest  (slice_result_dest[1]),
    .result_tag   (slice_result_tag[1]),
    .result_last  (slice_result_last[1]),
    .busy         (slice_busy[1]),
    .done         (slice_done[1]),
    .done_tag     (slice_done_tag[1]),
    .stage_free   (slice_stage_free[1]),
    .overflow     (slice_overflow[1]),
    .error        (slice_error[1]),
    .bist_start   (slice_bist_start),
    .bist_done    (slice_bist_done[1]),
    .bist_fail    (slice_bist_fail[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[1]),
    .scan_out     (scan_chain[2])
  );

  cse_slice u_slice2 (
    .clk          (slice_clock[2]),
    .rst_n        (slice_rst_n[2]),
    .rank_valid   (rank_valid[2]),
    .rank_data    (rank_data[2]),
    .cmd_valid    (slice_cmd_valid[2]),
    .cmd_ready    (slice_cmd_ready[2]),
    .cmd_addr     (cmd_addr),
    .cmd_data     (cmd_data),
    .result_valid (slice_result_valid[2]),
    .result_ready (slice_result_ready[2]),
    .result_data  (slice_result_data[2]),
    .result_dest  (slice_result_dest[2]),
    .result_tag   (slice_result_tag[2]),
    .result_last  (slice_result_last[2]),
    .busy         (slice_busy[2]),
    .done         (slice_done[2]),
    .done_tag     (slice_done_tag[2]),
    .stage_free   (slice_stage_free[2]),
    .overflow     (slice_overflow[2]),
    .error        (slice_error[2]),
    .bist_start   (slice_bist_start),
    .bist_done    (slice_bist_done[2]),
    .bist_fail    (slice_bist_fail[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[2]),
    .scan_out     (scan_chain[3])
  );

  cse_slice u_slice3 (
    .clk          (slice_clock[3]),
    .rst_n        (slice_rst_n[3]),
    .rank_valid   (rank_valid[3]),
    .rank_data    (rank_data[3]),
    .cmd_valid    (slice_cmd_valid[3]),
    .cmd_ready    (slice_cmd_ready[3]),
    .cmd_addr     (cmd_addr),
    .cmd_data     (cmd_data),
    .result_valid (slice_result_valid[3]),
    .result_ready (slice_result_ready[3]),
    .result_data  (slice_result_data[3]),
    .result_dest  (slice_result_dest[3]),
    .result_tag   (slice_result_tag[3]),
    .result_last  (slice_result_last[3]),
    .busy         (slice_busy[3]),
    .done         (slice_done[3]),
    .done_tag     (slice_done_tag[3]),
    .stage_free   (slice_stage_free[3]),
    .overflow     (slice_overflow[3]),
    .error        (slice_error[3]),
    .bist_start   (slice_bist_start),
    .bist_done    (slice_bist_done[3]),
    .bist_fail    (slice_bist_fail[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[3]),
    .scan_out     (scan_chain[4])
  );

  // Slice status at the top's edge, masked while the gate is closed
  logic [3:0]            busy_q;
  logic [3:0]            done_q;
  logic [3:0][5:0]       done_tag_q;
  logic [3:0]            error_q;
  logic [3:0]            overflow_q;
  logic [3:0][10:0]      stage_free_q;
  logic [3:0]            result_held_q;
  logic [3:0]            bist_done_q;
  logic [3:0][3:0]       bist_fail_q;
  logic [3:0]            cmd_ready_masked;
  logic [3:0]            result_valid_masked;

  always_ff @(posedge clk) begin
    if (!edge_rst_n) begin
      busy_q <= '0;
      done_q <= '0;
      error_q <= '0;
      overflow_q <= '0;
      result_held_q <= '0;
      bist_done_q <= '0;
    end else begin
      busy_q <= slice_busy & gate_enable;
      done_q <= slice_done & gate_enable;
      error_q <= slice_error & gate_enable;
      overflow_q <= slice_overflow & gate_enable;
      result_held_q <= slice_result_valid & gate_enable;
      bist_done_q <= slice_bist_done;
    end
  end

  always_ff @(posedge clk) begin
    done_tag_q <= slice_done_tag;
    stage_free_q <= slice_stage_free;
    bist_fail_q <= slice_bist_fail;
  end

  assign cmd_ready_masked = slice_cmd_ready & gate_enable;
  assign result_valid_masked = slice_result_valid & gate_enable;

  // Register port and CSRs
  logic        bist_hold;
  logic        access_valid;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        port_idle;
  logic        desc_access_valid;
  logic        desc_access_done;
  logic [31:0] desc_access_rdata;

  cse_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (port_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (port_core_rst_n),
    .hold         (bist_hold),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .idle         (port_idle)
  );

  logic [3:0]  rank_enable;
  logic [3:0]  restart_request;
  logic [63:0] done_set_all;
  logic        desc_done_valid;
  logic [5:0]  desc_done_tag;
  logic        write_error_valid;
  logic [2:0]  write_error_code;
  logic [1:0]  write_error_rank;
  logic [5:0]  write_error_index;
  logic        dispatch_error_valid;
  logic [2:0]  dispatch_error_code;
  logic [1:0]  dispatch_error_rank;
  logic [5:0]  dispatch_error_index;
  logic [3:0]  cmd_waiting;
  logic        desc_idle;
  logic        drain_done_valid;
  logic [5:0]  drain_done_tag;
  logic        buffers_empty;
  logic        crossbar_empty;
  logic        write_buffer_empty;
  logic        drain_empty;
  logic        core_idle;
  logic        bist_refused;
  logic        bist_done;
  logic        bist_sel;
  logic [20:0] bist_fail;
  logic [3:0]  taken_last;
  logic [3:0][5:0] taken_tag;

  assign buffers_empty = crossbar_empty && write_buffer_empty && drain_empty;

  cse_csr u_csr (
    .clk                  (clk),
    .rst_n                (csr_rst_n),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
    .desc_access_valid    (desc_access_valid),
    .desc_access_done     (desc_access_done),
    .desc_access_rdata    (desc_access_rdata),
    .slice_busy           (busy_q),
    .slice_done           (done_q),
    .slice_done_tag       (done_tag_q),
    .slice_error          (error_q),
    .slice_overflow       (overflow_q),
    .slice_stage_free     (stage_free_q),
    .slice_result_valid   (result_held_q),
    .taken_last           (taken_last),
    .taken_tag            (taken_tag),
    .desc_done_valid      (desc_done_valid),
    .desc_done_tag        (desc_done_tag),
    .write_error_valid    (write_error_valid),
    .write_error_code     (write_error_code),
    .write_error_rank     (write_error_rank),
    .write_error_index    (write_error_index),
    .dispatch_error_valid (dispatch_error_valid),
    .dispatch_error_code  (dispatch_error_code),
    .dispatch_error_rank  (dispatch_error_rank),
    .dispatch_error_index (dispatch_error_index),
    .cmd_waiting          (cmd_waiting),
    .desc_idle            (desc_idle),
    .drain_done_valid     (drain_done_valid),
    .drain_done_tag       (drain_done_tag),
    .buffers_empty        (buffers_empty),
    .bist_refused         (bist_refused),
    .bist_running         (bist_running),
    .bist_done            (bist_done),
    .force_clock_on       (force_clock_on),
    .rank_enable          (rank_enable),
    .restart_request      (restart_request),
    .done_set_all         (done_set_all),
    .gate_enable          (gate_enable),
    .rank_open            (rank_open),
    .core_idle            (core_idle)
  );

  // Descriptor unit
  logic         table_bist_ce;
  logic         table_bist_we;
  logic [5:0]   table_bist_addr;
  logic [255:0] table_bist_wdata;
  logic [255:0] table_rdata;

  cse_desc_unit u_desc (
    .clk                  (clk),
    .rst_n                (desc_rst_n),
    .scan_en              (scan_en),
    .force_clock_on       (force_clock_on),
    .access_valid         (desc_access_valid),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_done          (desc_access_done),
    .access_rdata         (desc_access_rdata),
    .rank_enable          (rank_enable),
    .rank_overflow        (overflow_q),
    .restart_request      (restart_request),
    .done_set_all         (done_set_all),
    .cmd_valid            (slice_cmd_valid),
    .cmd_ready            (cmd_ready_masked),
    .cmd_addr             (cmd_addr),
    .cmd_data             (cmd_data),
    .done_valid           (desc_done_valid),
    .done_tag             (desc_done_tag),
    .write_error_valid    (write_error_valid),
    .write_error_code     (write_error_code),
    .write_error_rank     (write_error_rank),
    .write_error_index    (write_error_index),
    .dispatch_error_valid (dispatch_error_valid),
    .dispatch_error_code  (dispatch_error_code),
    .dispatch_error_rank  (dispatch_error_rank),
    .dispatch_error_index (dispatch_error_index),
    .cmd_waiting          (cmd_waiting),
    .idle                 (desc_idle),
    .bist_sel             (bist_sel),
    .bist_ce              (table_bist_ce),
    .bist_we              (table_bist_we),
    .bist_addr            (table_bist_addr),
    .bist_wdata           (table_bist_wdata),
    .table_rdata          (table_rdata)
  );

  // Result path
  logic [3:0]            grant_valid;
  logic [3:0][3:0]       grant;
  logic [3:0][1:0]       grant_source;
  logic [3:0][127:0]     grant_data;
  logic [3:0][5:0]       grant_tag;
  logic [3:0]            grant_last;
  logic [3:0]            dest_pending;
  logic [3:0][3:0]       queue_space;
  logic                  slot_credit;
  logic                  bypass_taken;
  logic [15:0]           queue_has_data;
  logic [15:0]           queue_has_more;
  logic [3:0]            read_bank;
  logic [3:0][127:0]     source_data;
  logic [3:0][5:0]       source_tag;
  logic [3:0]            source_last;
  logic                  read_valid;
  logic [15:0]           read_onehot;
  logic [3:0]            read_queue;
  logic                  return_valid;
  logic [127:0]          return_data;
  logic [1:0]            return_rank;
  logic [5:0]            return_tag;
  logic                  return_last;
  logic [3:0]            bank_bist_ce;
  logic [3:0]            bank_bist_we;
  logic [3:0][7:0]       bank_bist_addr;
  logic [3:0][127:0]     bank_bist_wdata;
  logic [3:0][127:0]     bank_rdata;

  cse_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (crossbar_rst_n),
    .slice_valid  (result_valid_masked),
    .slice_ready  (slice_result_ready),
    .slice_data   (slice_result_data),
    .slice_dest   (slice_result_dest),
    .slice_tag    (slice_result_tag),
    .slice_last   (slice_result_last),
    .queue_space  (queue_space),
    .bank_read    (read_bank),
    .grant_valid  (grant_valid),
    .grant        (grant),
    .grant_source (grant_source),
    .grant_data   (grant_data),
    .grant_tag    (grant_tag),
    .grant_last   (grant_last),
    .source_data  (source_data),
    .source_tag   (source_tag),
    .source_last  (source_last),
    .taken_last   (taken_last),
    .taken_tag    (taken_tag),
    .dest_pending (dest_pending),
    .empty        (crossbar_empty)
  );

  cse_write_buffer u_write_buffer (
    .clk            (clk),
    .rst_n          (buffer_rst_n),
    .bank_rst_n     (bank_rst_n),
    .scan_en        (scan_en),
    .force_clock_on (force_clock_on),
    .grant_valid    (grant_valid),
    .grant          (grant),
    .grant_source   (grant_source),
    .grant_data     (grant_data),
    .grant_tag      (grant_tag),
    .grant_last     (grant_last),
    .source_data    (source_data),
    .source_tag     (source_tag),
    .source_last    (source_last),
    .dest_pending   (dest_pending),
    .queue_space    (queue_space),
    .slot_credit    (slot_credit),
    .bypass_taken   (bypass_taken),
    .queue_has_data (queue_has_data),
    .queue_has_more (queue_has_more),
    .read_valid     (read_valid),
    .read_onehot    (read_onehot),
    .read_queue     (read_queue),
    .read_bank      (read_bank),
    .return_valid   (return_valid),
    .return_data    (return_data),
    .return_rank    (return_rank),
    .return_tag     (return_tag),
    .return_last    (return_last),
    .empty          (write_buffer_empty),
    .bist_sel       (bist_sel),
    .bist_ce        (bank_bist_ce),
    .bist_we        (bank_bist_we),
    .bist_addr      (bank_bist_addr),
    .bist_wdata     (bank_bist_wdata),
    .bank_rdata     (bank_rdata)
  );

  cse_drain u_drain (
    .clk            (clk),
    .rst_n          (drain_rst_n),
    .output_rst_n   (core_rst_n),
    .queue_has_data (queue_has_data),
    .queue_has_more (queue_has_more),
    .bypass_taken   (bypass_taken),
    .slot_credit    (slot_credit),
    .read_valid     (read_valid),
    .read_onehot    (read_onehot),
    .read_queue     (read_queue),
    .read_bank      (read_bank),
    .return_valid   (return_valid),
    .return_data    (return_data),
    .return_rank    (return_rank),
    .return_tag     (return_tag),
    .return_last    (return_last),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .result_rank    (result_rank),
    .result_tag     (result_tag),
    .result_last    (result_last),
    .done_valid     (drain_done_valid),
    .done_tag       (drain_done_tag),
    .empty          (drain_empty)
  );

  // TAP and memory BIST
  logic        start_request;
  logic        start_ack;

  cse_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .start_request (start_request),
    .start_ack     (start_ack),
    .bist_running  (bist_running),
    .bist_done     (bist_done),
    .bist_refused  (bist_refused),
    .bist_fail     (bist_fail)
  );

  cse_bist_ctrl u_bist_ctrl (
    .clk              (clk),
    .rst_n            (bist_rst_n),
    .test_mode        (test_mode),
    .start_request    (start_request),
    .start_ack        (start_ack),
    .core_idle        (core_idle),
    .port_idle        (port_idle),
    .hold             (bist_hold),
    .running          (bist_running),
    .bist_sel         (bist_sel),
    .refused          (bist_refused),
    .done             (bist_done),
    .fail             (bist_fail),
    .slice_bist_start (slice_bist_start),
    .slice_bist_done  (bist_done_q),
    .slice_bist_fail  (bist_fail_q),
    .bank_ce          (bank_bist_ce),
    .bank_we          (bank_bist_we),
    .bank_addr        (bank_bist_addr),
    .bank_wdata       (bank_bist_wdata),
    .bank_rdata       (bank_rdata),
    .table_ce         (table_bist_ce),
    .table_we         (table_bist_we),
    .table_addr       (table_bist_addr),
    .table_wdata      (table_bist_wdata),
    .table_rdata      (table_rdata)
  );

`ifndef SYNTHESIS
  // Crossbar input register to bank write edge: a word taken straight into the
  // main register with no other word for its bank is in the bank wrapper's
  // register one cycle later and written by the macro at the edge after that,
  // three cycles after the slice's edge register, or it is bypassed to the drain.
  logic [3:0] wrapper_write;
  logic [3:0] fresh_word;

  assign wrapper_write[0] = u_write_buffer.u_bank0.ce_q && u_write_buffer.u_bank0.we_q;
  assign wrapper_write[1] = u_write_buffer.u_bank1.ce_q && u_write_buffer.u_bank1.we_q;
  assign wrapper_write[2] = u_write_buffer.u_bank2.ce_q && u_write_buffer.u_bank2.we_q;
  assign wrapper_write[3] = u_write_buffer.u_bank3.ce_q && u_write_buffer.u_bank3.we_q;

  always_ff @(posedge clk) begin
    fresh_word <= u_crossbar.take & u_crossbar.main_free & ~u_crossbar.skid_valid;
  end

  for (genvar k = 0; k < 4; k++) begin : g_latency
    for (genvar d = 0; d < 4; d++) begin : g_dest
      assert property (@(posedge clk) disable iff (!buffer_rst_n || bist_running)
        fresh_word[k] && u_crossbar.main_valid[k] && u_crossbar.main_dest[k] == 2'(d) &&
        u_crossbar.request[d] == (4'b0001 << k)
        |=> wrapper_write[d] || $past(bypass_taken && u_write_buffer.bypass_bank == 2'(d)));
    end
  end

  // A BIST start reaches every slice with its gate open, disabled ones too
  assert property (@(posedge clk) disable iff (!edge_rst_n) slice_bist_start |-> &gate_enable);

  // No result word leaves while the core is in reset
  assert property (@(posedge clk) !core_rst_n |=> !result_valid);
`endif

endmodule
