// Control and status registers, the done vector, the first-error register and
// the per-slice clock-gate state. Accesses to QUEUE_K, INLIST_K and DESC are
// passed to the descriptor unit; all others complete in the next cycle. A job
// whose slice reports it done without having sent a last word (a pending job
// ended by overflow) gets its done bit here, the others when the drain sends
// their last word.
module cse_csr (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              access_valid,
  input  logic              access_write,
  input  logic [15:2]       access_addr,
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic [31:0]       access_rdata,
  output logic              desc_access_valid,
  input  logic              desc_access_done,
  input  logic [31:0]       desc_access_rdata,

  input  logic [3:0]        slice_busy,
  input  logic [3:0]        slice_done,
  input  logic [3:0][5:0]   slice_done_tag,
  input  logic [3:0]        slice_error,
  input  logic [3:0]        slice_overflow,
  input  logic [3:0][10:0]  slice_stage_free,
  input  logic [3:0]        slice_result_valid,
  input  logic [3:0]        taken_last,
  input  logic [3:0][5:0]   taken_tag,

  input  logic              desc_done_valid,
  input  logic [5:0]        desc_done_tag,
  input  logic              write_error_valid,
  input  logic [2:0]        write_error_code,
  input  logic [1:0]        write_error_rank,
  input  logic [5:0]        write_error_index,
  input  logic              dispatch_error_valid,
  input  logic [2:0]        dispatch_error_code,
  input  logic [1:0]        dispatch_error_rank,
  input  logic [5:0]        dispatch_error_index,
  input  logic [3:0]        cmd_waiting,
  input  logic              desc_idle,
  input  logic              drain_done_valid,
  input  logic [5:0]        drain_done_tag,
  input  logic              buffers_empty,

  input  logic              bist_refused,
  input  logic              bist_running,
  input  logic              bist_done,
  input  logic              force_clock_on,

  output logic [3:0]        rank_enable,
  output logic [3:0]        restart_request,
  output logic [63:0]       done_set_all,
  output logic [3:0]        gate_enable,
  output logic [3:0]        rank_open,
  output logic              core_idle
);

  localparam logic [31:0] IdValue = 32'h1CE5_0001;

  logic [13:0]   word_addr;
  logic          is_desc_range;
  logic [63:0]   done_vector;
  logic [63:0]   done_set;
  logic [63:0]   done_clear;
  logic [63:0]   last_seen;
  logic [63:0]   last_seen_set;
  logic [63:0]   last_seen_clear;
  logic [3:0]    done_without_word;
  logic          own_done;
  logic [31:0]   own_rdata;
  logic [31:0]   status;
  logic          desc_done_q;

  logic          error_valid;
  logic [2:0]    error_code;
  logic [1:0]    error_rank;
  logic [5:0]    error_index;
  logic          error_lost;
  logic          error_clear;
  logic [5:0]    source_valid;
  logic [5:0][2:0] source_code;
  logic [5:0][1:0] source_rank;
  logic [5:0][5:0] source_index;
  logic [2:0]    first_code;
  logic [1:0]    first_rank;
  logic [5:0]    first_index;
  logic          several;

  assign word_addr = access_addr;

  // Accesses for the descriptor unit
  always_comb begin
    is_desc_range = 1'b0;
    if ({word_addr, 2'b00} >= 16'h0040 && {word_addr, 2'b00} <= 16'h004C) begin
      is_desc_range = 1'b1;
    end
    if ({word_addr, 2'b00} >= 16'h0100 && {word_addr, 2'b00} <= 16'h02FC) begin
      is_desc_range = 1'b1;
    end
    if ({word_addr, 2'b00} >= 16'h1000 && {word_addr, 2'b00} <= 16'h17FC) begin
      is_desc_range = 1'b1;
    end
  end

  assign desc_access_valid = access_valid && is_desc_range;

  // Register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_enable <= '0;
      restart_request <= '0;
    end else begin
      restart_request <= '0;
      if (access_valid && access_write && !is_desc_range) begin
        case ({word_addr, 2'b00})
          16'h0004: restart_request <= access_wdata[3:0];
          16'h0008: rank_enable <= access_wdata[3:0];
          default: begin
          end
        endcase
      end
    end
  end

  assign error_clear = access_valid && access_write && {word_addr, 2'b00} == 16'h0014 && access_wdata[0];

  always_comb begin
    done_clear = '0;
    if (access_valid && access_write && {word_addr, 2'b00} == 16'h0030) begin
      done_clear[31:0] = access_wdata;
    end
    if (access_valid && access_write && {word_addr, 2'b00} == 16'h0034) begin
      done_clear[63:32] = access_wdata;
    end
  end

  // Jobs that ended without a result word
  always_comb begin
    last_seen_set = '0;
    last_seen_clear = '0;
    for (int k = 0; k < 4; k++) begin
      if (taken_last[k]) begin
        last_seen_set[taken_tag[k]] = 1'b1;
      end
      done_without_word[k] = slice_done[k] && !last_seen[slice_done_tag[k]];
      if (slice_done[k]) begin
        last_seen_clear[slice_done_tag[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_seen <= '0;
    end else begin
      last_seen <= (last_seen & ~last_seen_clear) | last_seen_set;
    end
  end

  // Done vector; a set wins over a clear. The set vector is registered once
  // and serves both the done vector and the in-flight bits.
  always_comb begin
    done_set = '0;
    if (desc_done_valid) begin
      done_set[desc_done_tag] = 1'b1;
    end
    if (drain_done_valid) begin
      done_set[drain_done_tag] = 1'b1;
    end
    for (int k = 0; k < 4; k++) begin
      if (done_without_word[k]) begin
        done_set[slice_done_tag[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_set_all <= '0;
      done_vector <= '0;
    end else begin
      done_set_all <= done_set;
      done_vector <= (done_vector & ~done_clear) | done_set_all;
    end
  end

  // Error sources in priority order
  always_comb begin
    source_valid[0] = write_error_valid;
    source_code[0] = write_error_code;
    source_rank[0] = write_error_rank;
    source_index[0] = write_error_index;
    source_valid[1] = dispatch_error_valid;
    source_code[1] = dispatch_error_code;
    source_rank[1] = dispatch_error_rank;
    source_index[1] = dispatch_error_index;
    for (int k = 0; k < 4; k++) begin
      source_valid[k+2] = slice_done[k] && slice_error[k];
      source_code[k+2] = 3'd6;
      source_rank[k+2] = 2'(k);
      source_index[k+2] = slice_done_tag[k];
    end
    first_code = '0;
    first_rank = '0;
    first_index = '0;
    for (int s = 5; s >= 0; s--) begin
      if (source_valid[s]) begin
        first_code = source_code[s];
        first_rank = source_rank[s];
        first_index = source_index[s];
      end
    end
    several = |(source_valid & (source_valid - 6'd1));
  end

  // First error register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_lost <= 1'b0;
    end else if (error_clear || !error_valid) begin
      error_valid <= |source_valid;
      error_lost <= several;
    end else if (|source_valid) begin
      error_lost <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((error_clear || !error_valid) && |source_valid) begin
      error_code <= first_code;
      error_rank <= first_rank;
      error_index <= first_index;
    end
  end

  // Clock gate state per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= '1;
    end else begin
      for (int k = 0; k < 4; k++) begin
        gate_enable[k] <= force_clock_on || rank_enable[k] || cmd_waiting[k] ||
                          (gate_enable[k] && (slice_busy[k] || slice_result_valid[k]));
      end
    end
  end

  // Beats are taken only while a rank is open in its own right, not while
  // reset or BIST merely forces its gate on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_open <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        rank_open[k] <= !force_clock_on && (rank_enable[k] || cmd_waiting[k] ||
                        (rank_open[k] && (slice_busy[k] || slice_result_valid[k])));
      end
    end
  end

  assign core_idle = ~|slice_busy && ~|slice_result_valid && desc_idle && buffers_empty;

  assign status = {18'd0, core_idle, buffers_empty, cmd_waiting, gate_enable, slice_busy};

  // Register reads
  always_comb begin
    own_rdata = '0;
    case ({word_addr, 2'b00})
      16'h0000: own_rdata = IdValue;
      16'h0008: own_rdata = 32'(rank_enable);
      16'h000C: own_rdata = status;
      16'h0010: own_rdata = 32'(slice_overflow);
      16'h0014: own_rdata = error_valid ? {error_lost, 19'd0, error_index, error_rank, error_code, 1'b1} : '0;
      16'h0018: own_rdata = {29'd0, bist_done, bist_running, bist_refused};
      16'h0020: own_rdata = 32'(slice_stage_free[0]);
      16'h0024: own_rdata = 32'(slice_stage_free[1]);
      16'h0028: own_rdata = 32'(slice_stage_free[2]);
      16'h002C: own_rdata = 32'(slice_stage_free[3]);
      16'h0030: own_rdata = done_vector[31:0];
      16'h0034: own_rdata = done_vector[63:32];
      default: own_rdata = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_done <= 1'b0;
    end else begin
      own_done <= access_valid && !is_desc_range;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && !is_desc_range) begin
      access_rdata <= own_rdata;
    end else if (desc_access_done) begin
      access_rdata <= desc_access_rdata;
    end
  end

  // The reply register adds one cycle to the descriptor unit's reply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_done_q <= 1'b0;
    end else begin
      desc_done_q <= desc_access_done;
    end
  end

  assign access_done = own_done || desc_done_q;

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) !(own_done && desc_done_q));
`endif

endmodule
