// Rank crossbar from the four slice result ports to the four write-buffer banks.
// Each slice port ends in a two-entry skid buffer (main and skid register), so
// result_ready is a register and no slice word is lost when a grant is refused.
// Each destination bank grants one main register per cycle, round-robin over
// the sources whose word targets it and whose queue in that bank has room, in
// every cycle in which the drain does not read that bank.
module cse_crossbar (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            slice_valid,
  output logic [3:0]            slice_ready,
  input  logic [3:0][127:0]     slice_data,
  input  logic [3:0][1:0]       slice_dest,
  input  logic [3:0][5:0]       slice_tag,
  input  logic [3:0]            slice_last,

  input  logic [3:0][3:0]       queue_space,
  input  logic [3:0]            bank_read,
  output logic [3:0]            grant_valid,
  output logic [3:0][3:0]       grant,
  output logic [3:0][1:0]       grant_source,
  output logic [3:0][127:0]     grant_data,
  output logic [3:0][5:0]       grant_tag,
  output logic [3:0]            grant_last,
  output logic [3:0][127:0]     source_data,
  output logic [3:0][5:0]       source_tag,
  output logic [3:0]            source_last,

  output logic [3:0]            taken_last,
  output logic [3:0][5:0]       taken_tag,
  output logic [3:0]            dest_pending,
  output logic                  empty
);

  logic [3:0]            main_valid;
  logic [3:0][127:0]     main_data;
  logic [3:0][1:0]       main_dest;
  logic [3:0][5:0]       main_tag;
  logic [3:0]            main_last;
  logic [3:0]            skid_valid;
  logic [3:0][127:0]     skid_data;
  logic [3:0][1:0]       skid_dest;
  logic [3:0][5:0]       skid_tag;
  logic [3:0]            skid_last;

  logic [3:0]            take;
  logic [3:0]            dequeue;
  logic [3:0]            main_free;
  logic [3:0][3:0]       request;
  logic [3:0][1:0]       pointer;

  assign take = slice_valid & slice_ready;

  // Requests per destination
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int k = 0; k < 4; k++) begin
        request[d][k] = main_valid[k] && main_dest[k] == 2'(d) && queue_space[d][k] && !bank_read[d];
      end
    end
  end

  // Round-robin grant per destination
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      grant[d] = '0;
      grant_source[d] = '0;
      for (int offset = 3; offset >= 0; offset--) begin
        if (request[d][2'(pointer[d] + 2'(offset))]) begin
          grant[d] = '0;
          grant[d][2'(pointer[d] + 2'(offset))] = 1'b1;
          grant_source[d] = 2'(pointer[d] + 2'(offset));
        end
      end
      grant_valid[d] = |request[d];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (grant_valid[d]) begin
          pointer[d] <= grant_source[d] + 2'd1;
        end
      end
    end
  end

  // Granted word per destination
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      grant_data[d] = main_data[grant_source[d]];
      grant_tag[d] = main_tag[grant_source[d]];
      grant_last[d] = main_last[grant_source[d]];
    end
  end

  assign source_data = main_data;
  assign source_tag = main_tag;
  assign source_last = main_last;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      dequeue[k] = grant[0][k] | grant[1][k] | grant[2][k] | grant[3][k];
    end
  end

  assign main_free = ~main_valid | dequeue;

  // Skid buffer control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= '0;
      skid_valid <= '0;
      slice_ready <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (main_free[k]) begin
          main_valid[k] <= skid_valid[k] | take[k];
          skid_valid[k] <= 1'b0;
          slice_ready[k] <= 1'b1;
        end else if (take[k]) begin
          skid_valid[k] <= 1'b1;
          slice_ready[k] <= 1'b0;
        end
      end
    end
  end

  // Skid buffer data
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (main_free[k]) begin
        if (skid_valid[k]) begin
          main_data[k] <= skid_data[k];
          main_dest[k] <= skid_dest[k];
          main_tag[k] <= skid_tag[k];
          main_last[k] <= skid_last[k];
        end else begin
          main_data[k] <= slice_data[k];
          main_dest[k] <= slice_dest[k];
          main_tag[k] <= slice_tag[k];
          main_last[k] <= slice_last[k];
        end
      end
      // An empty skid register samples every cycle, so its load enable
      // does not wait for the late slice_valid
      if (!skid_valid[k]) begin
        skid_data[k] <= slice_data[k];
        skid_dest[k] <= slice_dest[k];
        skid_tag[k] <= slice_tag[k];
        skid_last[k] <= slice_last[k];
      end
    end
  end

  // Last words taken from each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_last <= '0;
    end else begin
      taken_last <= take & slice_last;
    end
  end

  always_ff @(posedge clk) begin
    taken_tag <= slice_tag;
  end

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      dest_pending[d] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        dest_pending[d] = dest_pending[d] | (main_valid[k] && main_dest[k] == 2'(d));
        dest_pending[d] = dest_pending[d] | (skid_valid[k] && skid_dest[k] == 2'(d));
      end
    end
  end

  assign empty = ~|{main_valid, skid_valid};

`ifndef SYNTHESIS
  // A skid register is only filled while the main register is held
  for (genvar k = 0; k < 4; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) skid_valid[k] |-> main_valid[k]);
    assert property (@(posedge clk) disable iff (!rst_n) slice_ready[k] |-> !skid_valid[k]);
    assert property (@(posedge clk) disable iff (!rst_n) take[k] |-> !skid_valid[k]);
    // A lone word with room in its queue is granted in the cycle after it is taken
    assert property (@(posedge clk) disable iff (!rst_n)
      main_valid[k] && queue_space[main_dest[k]][k] &&
      request[main_dest[k]] == (4'b1 << k) |-> dequeue[k]);
  end
`endif

endmodule
