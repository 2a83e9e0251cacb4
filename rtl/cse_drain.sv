// Result drain: picks one of the sixteen write-buffer queues a cycle ahead,
// round-robin, and issues that read in the next cycle, where it takes its
// bank from the crossbar. A granted word whose queue is empty may take the
// slot of a cycle with no read (bypass). Slots return three cycles after the
// pick into a five-entry FIFO that feeds the result output register, and a
// slot is only picked while the FIFO has room for every slot in flight.
module cse_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         output_rst_n,

  input  logic [15:0]  queue_has_data,
  input  logic [15:0]  queue_has_more,
  input  logic         bypass_taken,
  output logic         slot_credit,
  output logic         read_valid,
  output logic [15:0]  read_onehot,
  output logic [3:0]   read_queue,
  output logic [3:0]   read_bank,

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

  localparam int Depth = 5;

  logic [15:0]         candidate;
  logic [15:0]         upper_mask;
  logic [15:0]         upper_candidate;
  logic [15:0]         chosen_from;
  logic [15:0]         pick_onehot;
  logic [3:0]          pick_queue;
  logic                pick;
  logic                slot1_issued;
  logic                slot2_issued;
  logic [2:0]          tokens;

  logic [Depth-1:0][127:0] fifo_data;
  logic [Depth-1:0][1:0]   fifo_rank;
  logic [Depth-1:0][5:0]   fifo_tag;
  logic [Depth-1:0]        fifo_last;
  logic [2:0]          fifo_write_pointer;
  logic [2:0]          fifo_read_pointer;
  logic [2:0]          fifo_count;
  logic                popped;
  logic [2:0]          entries;
  logic [2:0]          head;
  logic                output_load;
  logic [127:0]        head_data;
  logic [1:0]          head_rank;
  logic [5:0]          head_tag;
  logic                head_last;

  function automatic logic [2:0] next_entry(input logic [2:0] pointer);
    return pointer == 3'(Depth - 1) ? 3'd0 : pointer + 3'd1;
  endfunction

  // Slots in flight. The output register's take of the last edge is applied
  // to the FIFO count one cycle late, so result_ready reaches only the output
  // registers and the popped flag.
  assign entries = fifo_count - 3'(popped);
  assign tokens = entries + 3'(slot1_issued) + 3'(slot2_issued) + 3'(read_valid);

  // A pick in a cycle without a read leaves room for a bypass in that cycle
  assign slot_credit = !read_valid && tokens < 3'(Depth);
  assign pick = |candidate && (tokens + 3'(!read_valid)) < 3'(Depth);

  // A queue whose only word is read in this cycle is no candidate
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      candidate[q] = queue_has_data[q] && (queue_has_more[q] || !(read_valid && read_onehot[q]));
    end
  end

  // Round-robin queue choice: the lowest candidate at or above the mask
  // boundary, else the lowest candidate
  assign upper_candidate = candidate & upper_mask;
  assign chosen_from = |upper_candidate ? upper_candidate : candidate;
  assign pick_onehot = chosen_from & (~chosen_from + 16'd1);

  always_comb begin
    pick_queue = '0;
    for (int q = 0; q < 16; q++) begin
      if (pick_onehot[q]) begin
        pick_queue = pick_queue | 4'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_mask <= '1;
      read_valid <= 1'b0;
      read_bank <= '0;
      slot1_issued <= 1'b0;
      slot2_issued <= 1'b0;
    end else begin
      if (pick) begin
        upper_mask <= ~((pick_onehot << 1) - 16'd1);
      end
      read_valid <= pick;
      for (int d = 0; d < 4; d++) begin
        read_bank[d] <= pick && pick_queue[3:2] == 2'(d);
      end
      slot1_issued <= read_valid | bypass_taken;
      slot2_issued <= slot1_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_onehot <= pick_onehot;
    read_queue <= pick_queue;
  end

  // Return FIFO
  assign head = popped ? next_entry(fifo_read_pointer) : fifo_read_pointer;
  assign output_load = !result_valid || result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      popped <= 1'b0;
    end else begin
      if (return_valid) begin
        fifo_write_pointer <= next_entry(fifo_write_pointer);
      end
      fifo_read_pointer <= head;
      fifo_count <= entries + 3'(return_valid);
      popped <= output_load && entries != 3'd0;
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

  // Result output register. Its valid bit takes the synchronizer's reset
  // directly, so it falls in the first cycle of a core reset as it did
  // before the reset copies.
  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      result_valid <= 1'b0;
    end else if (output_load) begin
      result_valid <= entries != 3'd0;
    end
  end

  always_comb begin
    head_data = fifo_data[0];
    head_rank = fifo_rank[0];
    head_tag = fifo_tag[0];
    head_last = fifo_last[0];
    for (int e = 1; e < Depth; e++) begin
      if (head == 3'(e)) begin
        head_data = fifo_data[e];
        head_rank = fifo_rank[e];
        head_tag = fifo_tag[e];
        head_last = fifo_last[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      result_data <= head_data;
      result_rank <= head_rank;
      result_tag <= head_tag;
      result_last <= head_last;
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

  assign empty = entries == 3'd0 && !result_valid && !read_valid && !slot1_issued && !slot2_issued;

`ifndef SYNTHESIS
  // Return FIFO never overflows or underflows
  assert property (@(posedge clk) disable iff (!rst_n) entries <= 3'(Depth));
  assert property (@(posedge clk) disable iff (!rst_n) popped |-> fifo_count != 3'd0);
  assert property (@(posedge clk) disable iff (!rst_n) return_valid |-> entries != 3'(Depth));
  assert property (@(posedge clk) disable iff (!rst_n) tokens <= 3'(Depth));
  // A returning slot was issued two cycles before
  assert property (@(posedge clk) disable iff (!rst_n) return_valid == slot2_issued);
  // A bypass only takes a slot that no read holds
  assert property (@(posedge clk) disable iff (!rst_n) bypass_taken |-> slot_credit);
  assert property (@(posedge clk) disable iff (!rst_n) read_valid |-> $onehot(read_onehot));
  assert property (@(posedge clk) disable iff (!rst_n)
    read_valid |-> read_bank == 4'(4'b0001 << read_queue[3:2]));
  assert property (@(posedge clk) disable iff (!rst_n) !read_valid |-> read_bank == 4'd0);
  // The output word holds until it transfers
  assert property (@(posedge clk) disable iff (!rst_n)
    result_valid && !result_ready |=> result_valid && $stable(result_data) &&
    $stable(result_tag) && $stable(result_rank) && $stable(result_last));
`endif

endmodule
