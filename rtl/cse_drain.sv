// Result drain: picks one of the sixteen write-buffer queues per cycle,
// round-robin, skipping banks that the crossbar writes in that cycle, and
// issues a read slot unless a bypassed word takes the slot. Slots return three cycles later into a four-entry FIFO
// that feeds the result output register. A slot is issued only while the FIFO
// has room for every slot in flight, so nothing is lost when result_ready is 0.
module cse_drain (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  queue_has_data,
  input  logic [3:0]   bank_busy,
  input  logic         bypass_taken,
  output logic         slot_credit,
  output logic         read_valid,
  output logic [15:0]  read_onehot,
  output logic [3:0]   read_queue,

  input  logic         return_valid,
  input  logic [127:0] return_data,
  input  logic [1:0]   return_rank,
  input  logic [5:0]   return_tag,
  input  logic         return_last,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  output logic [1:0]   result_rank,
  output logic [5:0]   result_tag,
  output logic         result_last,

  output logic         done_valid,
  output logic [5:0]   done_tag,
  output logic         empty
);

  localparam int Depth = 4;

  logic [15:0]         candidate;
  logic [15:0]         upper_mask;
  logic [15:0]         upper_candidate;
  logic [15:0]         chosen_from;
  logic                slot1_issued;
  logic                slot2_issued;

  logic [Depth-1:0][127:0] fifo_data;
  logic [Depth-1:0][1:0]   fifo_rank;
  logic [Depth-1:0][5:0]   fifo_tag;
  logic [Depth-1:0]        fifo_last;
  logic [1:0]          fifo_write_pointer;
  logic [1:0]          fifo_read_pointer;
  logic [2:0]          fifo_count;
  logic                fifo_pop;
  logic [2:0]          count_after_pop;
  logic [2:0]          count_after_hold;
  logic                output_load;

  // Slots in flight and credit
  assign slot_credit = (fifo_count + 3'(slot1_issued) + 3'(slot2_issued)) < 3'(Depth);

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      candidate[q] = queue_has_data[q] && !bank_busy[q/4];
    end
  end

  // Round-robin queue choice: the lowest candidate at or above the mask
  // boundary, else the lowest candidate
  assign upper_candidate = candidate & upper_mask;
  assign chosen_from = |upper_candidate ? upper_candidate : candidate;
  assign read_onehot = chosen_from & (~chosen_from + 16'd1);
  assign read_valid = slot_credit && |candidate && !bypass_taken;

  always_comb begin
    read_queue = '0;
    for (int q = 0; q < 16; q++) begin
      if (read_onehot[q]) begin
        read_queue = read_queue | 4'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_mask <= '1;
      slot1_issued <= 1'b0;
      slot2_issued <= 1'b0;
    end else begin
      if (read_valid) begin
        upper_mask <= ~((read_onehot << 1) - 16'd1);
      end
      slot1_issued <= read_valid | bypass_taken;
      slot2_issued <= slot1_issued;
    end
  end

  // Return FIFO
  assign output_load = !result_valid || result_ready;
  assign fifo_pop = output_load && fifo_count != 3'd0;

  // result_ready arrives late, so it only selects between two sums
  assign count_after_hold = fifo_count + 3'(return_valid);
  assign count_after_pop = count_after_hold - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (return_valid) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      fifo_count <= fifo_pop ? count_after_pop : count_after_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      fifo_data[fifo_write_pointer] <= return_data;
      fifo_rank[fifo_write_pointer] <= return_rank;
      fifo_tag[fifo_write_pointer] <= return_tag;
      fifo_last[fifo_write_pointer] <= return_last;
    end
  end

  // Result output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (output_load) begin
      result_valid <= fifo_count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      result_data <= fifo_data[fifo_read_pointer];
      result_rank <= fifo_rank[fifo_read_pointer];
      result_tag <= fifo_tag[fifo_read_pointer];
      result_last <= fifo_last[fifo_read_pointer];
    end
  end

  // Job done on its last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= result_valid && result_ready && result_last;
    end
  end

  always_ff @(posedge clk) begin
    done_tag <= result_tag;
  end

  assign empty = fifo_count == 3'd0 && !result_valid && !slot1_issued && !slot2_issued;

`ifndef SYNTHESIS
  // Return FIFO never overflows or underflows
  assert property (@(posedge clk) disable iff (!rst_n) fifo_count <= 3'(Depth));
  assert property (@(posedge clk) disable iff (!rst_n)
    return_valid |-> fifo_count != 3'(Depth) || fifo_pop);
  assert property (@(posedge clk) disable iff (!rst_n)
    (fifo_count + 3'(slot1_issued) + 3'(slot2_issued)) <= 3'(Depth));
  // A returning slot was issued two cycles before
  assert property (@(posedge clk) disable iff (!rst_n) return_valid == slot2_issued);
  // The output word holds until it transfers
  assert property (@(posedge clk) disable iff (!rst_n)
    result_valid && !result_ready |=> result_valid && $stable(result_data) &&
    $stable(result_tag) && $stable(result_rank) && $stable(result_last));
`endif

endmodule
