// March C- engine for one memory wrapper.
// It walks the six elements up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
// down(r1,w0), up(r0) with one operation a cycle, every output from a
// register. A read's data returns two cycles after its request, so the
// expected value follows the request down a two-stage pipeline, and the
// compare is split over two cycles to keep the macro output path short.
module cse_march #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic                  mem_ce,
  output logic                  mem_we,
  output logic [ADDR_WIDTH-1:0] mem_addr,
  output logic [DATA_WIDTH-1:0] mem_wdata,
  input  logic [DATA_WIDTH-1:0] mem_rdata
);

  localparam int GROUP_WIDTH = 16;
  localparam int GROUPS = (DATA_WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  logic                  issuing;
  logic [2:0]            element;
  logic                  second_op;
  logic [ADDR_WIDTH-1:0] count;
  logic [2:0]            drain;
  logic                  write_one;
  logic                  check_sent;
  logic                  check_expect_one;
  logic                  check_valid;
  logic                  check_one;
  logic                  compare_valid;
  logic                  compare_one;
  logic [GROUPS-1:0]     group_mismatch;
  logic                  group_valid;

  // element properties, registered with the element; every element after the first reads
  logic element_reads;
  logic element_both;
  logic element_down;
  logic element_read_one;
  logic element_write_one;

  logic [2:0] element_next;
  logic       next_both;
  logic       next_down;
  logic       next_read_one;
  logic       next_write_one;

  always_comb begin
    element_next = element + 3'd1;
    next_both = (element_next != LAST_ELEMENT);
    next_down = (element_next == 3'd3) || (element_next == 3'd4);
    next_read_one = (element_next == 3'd2) || (element_next == 3'd4);
    next_write_one = (element_next == 3'd1) || (element_next == 3'd3);
  end

  // operation of this cycle
  // The sequencer counts up in every element, and a down element sends
  // the complement of the count as its address, which keeps the counter a
  // plain incrementer.
  logic op_read;
  logic op_last;
  logic count_end;

  always_comb begin
    op_read = element_reads && !second_op;
    op_last = !element_both || second_op;
    count_end = (&count);
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      count <= '0;
      drain <= 3'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
      element <= 3'd0;
      second_op <= 1'b0;
      count <= '0;
      drain <= DRAIN_CYCLES;
      busy <= 1'b1;
      done <= 1'b0;
    end else if (issuing) begin
      second_op <= element_both && !second_op;
      if (op_last) begin
        if (!count_end) begin
          count <= count + 1'b1;
        end else if (element == LAST_ELEMENT) begin
          issuing <= 1'b0;
        end else begin
          element <= element_next;
          count <= '0;
        end
      end
    end else if (busy) begin
      drain <= drain - 3'd1;
      if (drain == 3'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element_reads <= 1'b0;
      element_both <= 1'b0;
      element_down <= 1'b0;
      element_read_one <= 1'b0;
      element_write_one <= 1'b0;
    end else if (issuing && op_last && count_end) begin
      element_reads <= 1'b1;
      element_both <= next_both;
      element_down <= next_down;
      element_read_one <= next_read_one;
      element_write_one <= next_write_one;
    end
  end

  // memory request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      check_sent <= 1'b0;
    end else begin
      mem_ce <= issuing && !start;
      mem_we <= issuing && !start && !op_read;
      check_sent <= issuing && !start && op_read;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= element_down ? ~count : count;
    write_one <= element_write_one;
    check_expect_one <= element_read_one;
  end

  assign mem_wdata = {DATA_WIDTH{write_one}};

  // read check pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      compare_valid <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      check_valid <= check_sent;
      compare_valid <= check_valid;
      group_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_one <= check_expect_one;
    compare_one <= check_one;
  end

  // first compare step
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic mismatch;
      mismatch = 1'b0;
      for (int b = g * GROUP_WIDTH; b < (g + 1) * GROUP_WIDTH && b < DATA_WIDTH; b++)
        mismatch = mismatch | (mem_rdata[b] ^ compare_one);
      group_mismatch[g] <= mismatch;
    end
  end

  // fail flag
  always_ff @(posedge clk) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (start)
      fail <= 1'b0;
    else if (group_valid && (|group_mismatch))
      fail <= 1'b1;
  end

endmodule
