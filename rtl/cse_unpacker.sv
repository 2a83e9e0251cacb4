// Unpacker: pulls up to LANES codes a cycle out of a 256-bit window.
// The window is the beat read for the step, taken straight from the macro
// outputs, over the last beat read before it, held in the window register.
// A step that reads no beat finds its codes in the window register alone.
// Codes start at window bit 0 to 128, so the window is shifted in two
// cycles: by whole bytes as the macro data arrive, then by the last three
// offset bits, and lane j takes bits j*w to j*w+w-1 of the result,
// zero-extended. Only the shifts and lane fields that the scheduler's steps
// can use are built. Every step carries its job parameters down with it.
// A truth-table step of 1- or 2-bit codes takes its whole beat as fields of
// 128 / LANES bits, which a lane width of that size already builds, and its
// lanes stay idle.
module cse_unpacker #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   step_valid,
  input  logic                   step_read,
  input  logic [1:0]             step_bank,
  input  logic [7:0]             step_offset,
  input  logic [7:0]             step_count,
  input  logic                   step_job_first,
  input  logic                   step_job_last,
  input  logic                   step_abort,
  input  logic [4:0]             step_width_m1,
  input  logic                   step_table,
  input  logic                   step_wide,
  input  logic                   step_kind,
  input  logic                   step_context,
  input  logic [5:0]             step_tag,
  input  logic [1:0]             step_dest,
  input  logic [3:0][127:0]      bank_rdata,
  output logic                   busy,
  output logic                   arrive_soon,
  output logic                   arrive_context,
  output logic                   job_arrive,
  output logic                   lane_step_valid,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][31:0] lane_code,
  output logic [7:0]             lane_count,
  output logic                   lane_table,
  output logic                   lane_wide,
  output logic                   lane_job_last,
  output logic                   lane_abort,
  output logic                   lane_kind,
  output logic [5:0]             lane_tag,
  output logic [1:0]             lane_dest
);

  localparam int COARSE_STEPS = 17;
  localparam int SHIFTED_WIDTH = 160;
  localparam int FINE_GROUP = 16;
  localparam int FINE_GROUPS = SHIFTED_WIDTH / FINE_GROUP;
  localparam int LANE_GROUP = 4;
  localparam int LANE_GROUPS = (LANES + LANE_GROUP - 1) / LANE_GROUP;

  // widths below this one go by the truth-table path
  localparam int LANE_WIDTH_MIN = ((128 % LANES) == 0) ? 3 : 1;

  // Step reach
  // These follow the scheduler's step plan over every width and job length.
  // Where LANES codes fit in 128 bits, a step takes LANES codes from a
  // multiple of LANES codes, or from the first code of a job's last beat
  // after a split step. Wider steps take the codes that end in one beat.
  // The result is, for each byte shift, the end of the furthest step's
  // codes in the shifted bits (0 where no step starts), or with first set
  // the lowest bit that a step starts at (8 where none does), and, for each
  // width, the most codes in a step. scripts/step_reach.py enumerates the
  // steps and checks the terms built. Table steps read the shift and fields
  // of a lane width of 128 / LANES bits, so they add no terms.
  function automatic logic [COARSE_STEPS-1:0][7:0] reach_step(input logic [COARSE_STEPS-1:0][7:0] reach,
                                                             input bit first, input int offset, input int bits);
    if (first) begin
      if (offset % 8 < int'(reach[offset / 8]))
        reach[offset / 8] = 8'(offset % 8);
    end else if (offset % 8 + bits > int'(reach[offset / 8])) begin
      reach[offset / 8] = 8'(offset % 8 + bits);
    end
    return reach;
  endfunction

  function automatic logic [COARSE_STEPS-1:0][7:0] coarse_reach(input int lanes, input bit first);
    logic [COARSE_STEPS-1:0][7:0] reach;
    int span;
    int start;
    int codes;
    int left;
    int taken;
    reach = first ? {COARSE_STEPS{8'd8}} : '0;
    for (int width = LANE_WIDTH_MIN; width <= 32; width++) begin
      span = lanes * width;
      if (span > 128) begin
        // steps of one beat's codes
        for (int beat = 0; beat < width; beat++) begin
          start = (128 * beat) % width;
          reach = reach_step(reach, first, 128 - start, (start + 128) / width * width);
        end
      end else begin
        // steps of LANES codes
        for (int step = 0; step < 128; step++)
          reach = reach_step(reach, first, (step * span + 127) % 128 + 1, span);

        // A split is due before beat k when codes are left over (left) and
        // the job ends in the beat with a last step of more than
        // LANES - left codes, which bounds the steps that follow the read.
        for (int beat = 1; beat <= span; beat++) begin
          start = (128 * beat) % width;
          codes = (start + 128) / width;
          left = (128 * beat / width) % lanes;
          if (left != 0) begin
            reach = reach_step(reach, first, 128 - start, span);
            for (int step = 1; step * lanes + lanes - left < codes; step++) begin
              taken = codes - step * lanes;
              if (taken > lanes)
                taken = lanes;
              reach = reach_step(reach, first, step * span - start, taken * width);
            end
          end
        end
      end
    end
    return reach;
  endfunction

  function automatic logic [31:0][4:0] step_codes(input int lanes);
    logic [31:0][4:0] most;
    int codes;
    most = '0;
    for (int width = LANE_WIDTH_MIN; width <= 32; width++) begin
      most[width - 1] = 5'(lanes);
      if (lanes * width > 128) begin
        most[width - 1] = 5'd0;
        for (int beat = 0; beat < width; beat++) begin
          codes = ((128 * beat) % width + 128) / width;
          if (codes > int'(most[width - 1]))
            most[width - 1] = 5'(codes);
        end
      end
    end
    return most;
  endfunction

  localparam logic [COARSE_STEPS-1:0][7:0] COARSE_REACH = coarse_reach(LANES, 1'b0);
  localparam logic [COARSE_STEPS-1:0][7:0] COARSE_FIRST = coarse_reach(LANES, 1'b1);
  localparam logic [31:0][4:0] STEP_CODES = step_codes(LANES);

  // window control, in the macro read cycle
  logic                      shift_valid;
  logic                      shift_read;
  logic [3:0]                shift_bank_hot;
  logic [COARSE_STEPS-1:0]   shift_coarse_hot;
  logic [2:0]                shift_fine;
  logic [7:0]                shift_count;
  logic                      shift_table;
  logic                      shift_wide;
  logic                      shift_job_first;
  logic                      shift_job_last;
  logic                      shift_abort;
  logic [4:0]                shift_width_m1;
  logic                      shift_kind;
  logic                      shift_context;
  logic [5:0]                shift_tag;
  logic [1:0]                shift_dest;

  always_ff @(posedge clk) begin
    if (!rst_n)
      shift_valid <= 1'b0;
    else
      shift_valid <= step_valid;
  end

  always_ff @(posedge clk) begin
    shift_read <= step_read;
    for (int b = 0; b < 4; b++)
      shift_bank_hot[b] <= step_valid && step_read && (step_bank == b[1:0]);
    shift_fine <= step_offset[2:0];
    shift_count <= step_count;
    shift_table <= step_table;
    shift_wide <= step_wide;
    shift_job_first <= step_job_first;
    shift_job_last <= step_job_last;
    shift_abort <= step_abort;
    shift_width_m1 <= step_width_m1;
    shift_kind <= step_kind;
    shift_context <= step_context;
    shift_tag <= step_tag;
    shift_dest <= step_dest;
  end

  for (genvar q = 0; q < COARSE_STEPS; q++) begin : g_coarse_hot
    if (COARSE_REACH[q] != 8'd0) begin : g_used
      always_ff @(posedge clk)
        shift_coarse_hot[q] <= (step_offset[7:3] == 5'(q));
    end else begin : g_unused
      assign shift_coarse_hot[q] = 1'b0;
    end
  end

  // window
  logic [127:0] fresh_beat;
  logic [127:0] window_low;
  logic [255:0] window;
  logic         window_clock;

  always_comb begin
    fresh_beat = '0;
    for (int b = 0; b < 4; b++)
      fresh_beat = fresh_beat | ({128{shift_bank_hot[b]}} & bank_rdata[b]);
    window = {fresh_beat, window_low};
  end

  cse_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (shift_valid && shift_read),
    .scan_en (scan_en),
    .gclk    (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_low <= fresh_beat;
  end

  // byte shift
  logic [SHIFTED_WIDTH-1:0] coarse;

  always_comb begin
    for (int i = 0; i < SHIFTED_WIDTH; i++) begin
      logic bit_value;
      bit_value = 1'b0;
      for (int q = 0; q < COARSE_STEPS; q++)
        if (i >= int'(COARSE_FIRST[q]) && i < int'(COARSE_REACH[q]) && 8 * q + i < 256)
          bit_value = bit_value | (shift_coarse_hot[q] & window[8 * q + i]);
      coarse[i] = bit_value;
    end
  end

  // field select control
  // The bit-shift and width selects are held in copies, one for each group
  // of 16 shifted bits and of four lanes, to keep their fan-out off the path.
  logic                               field_valid;
  logic [SHIFTED_WIDTH-1:0]           field_coarse;
  logic [FINE_GROUPS-1:0][2:0]        field_fine;
  logic [LANE_GROUPS-1:0][31:0]       field_width_hot;
  logic [LANES-1:0]         field_lane_valid;
  logic [7:0]               field_count;
  logic                     field_table;
  logic                     field_wide;
  logic                     field_job_first;
  logic                     field_job_last;
  logic                     field_abort;
  logic                     field_kind;
  logic [5:0]               field_tag;
  logic [1:0]               field_dest;
  logic                     field_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      field_valid <= 1'b0;
    else
      field_valid <= shift_valid;
  end

  cse_clock_gate u_field_gate (
    .clk     (clk),
    .enable  (shift_valid),
    .scan_en (scan_en),
    .gclk    (field_clock)
  );

  always_ff @(posedge field_clock) begin
    field_coarse <= coarse;
    for (int g = 0; g < FINE_GROUPS; g++)
      field_fine[g] <= shift_fine;
    for (int g = 0; g < LANE_GROUPS; g++)
      for (int w = 0; w < 32; w++)
        field_width_hot[g][w] <= (shift_width_m1 == w[4:0]);
    for (int j = 0; j < LANES; j++)
      field_lane_valid[j] <= (8'(j) < shift_count) && !shift_table;
    field_count <= shift_count;
    field_table <= shift_table;
    field_wide <= shift_wide;
    field_job_first <= shift_job_first;
    field_job_last <= shift_job_last;
    field_abort <= shift_abort;
    field_kind <= shift_kind;
    field_tag <= shift_tag;
    field_dest <= shift_dest;
  end

  // bit shift
  logic [SHIFTED_WIDTH+6:0] padded;
  logic [SHIFTED_WIDTH-1:0] fine;

  always_comb begin
    padded = {7'd0, field_coarse};
    for (int i = 0; i < SHIFTED_WIDTH; i++)
      fine[i] = padded[i + int'(field_fine[i / FINE_GROUP])];
  end

  // lane fields
  logic [LANES-1:0][31:0] field_code;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int b = 0; b < 32; b++) begin
        logic bit_value;
        bit_value = 1'b0;
        for (int w = b + 1; w <= 32; w++)
          if (j < int'(STEP_CODES[w - 1]) && j * w + b < SHIFTED_WIDTH)
            bit_value = bit_value | (field_width_hot[j / LANE_GROUP][w - 1] & fine[j * w + b]);
        field_code[j][b] = bit_value;
      end
    end
  end

  // lane registers
  logic lane_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_step_valid <= 1'b0;
    else
      lane_step_valid <= field_valid;
  end

  cse_clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (field_valid),
    .scan_en (scan_en),
    .gclk    (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    lane_code <= field_code;
    lane_valid <= field_lane_valid;
    lane_count <= field_count;
    lane_table <= field_table;
    lane_wide <= field_wide;
    lane_job_last <= field_job_last;
    lane_abort <= field_abort;
    lane_kind <= field_kind;
    lane_tag <= field_tag;
    lane_dest <= field_dest;
  end

  // A job's first step enters the field stage, and then the lanes, at the
  // next edges; its context bank is loaded into the lookup registers then.
  assign arrive_soon = shift_valid && shift_job_first;
  assign arrive_context = shift_context;
  assign job_arrive = field_valid && field_job_first;

  assign busy = step_valid || shift_valid || field_valid || lane_step_valid;

endmodule
