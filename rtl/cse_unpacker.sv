// Unpacker: pulls up to LANES codes a cycle out of a 256-bit window.
// The window is the beat just read, taken straight from the macro outputs,
// over the previous beat held in the window register. Codes start at window
// bit 97 to 255, so the window is shifted in two cycles: by whole bytes as
// the macro data arrive, then by the last three offset bits, and lane j
// takes bits j*w to j*w+w-1 of the result, zero-extended. Steps after the
// first of a beat find that beat in the window register. Every step carries
// its job parameters down with it.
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
  input  logic [4:0]             step_count,
  input  logic                   step_job_last,
  input  logic                   step_abort,
  input  logic [4:0]             step_width_m1,
  input  logic                   step_kind,
  input  logic                   step_ibank,
  input  logic [5:0]             step_tag,
  input  logic [1:0]             step_dest,
  input  logic [3:0][127:0]      bank_rdata,
  output logic [1:0]             bank_in_use,
  output logic                   field_step,
  output logic                   field_bank,
  output logic                   lane_step_valid,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][31:0] lane_code,
  output logic [4:0]             lane_count,
  output logic                   lane_job_last,
  output logic                   lane_abort,
  output logic                   lane_kind,
  output logic [5:0]             lane_tag,
  output logic [1:0]             lane_dest
);

  localparam int COARSE_FIRST = 12;
  localparam int COARSE_STEPS = 20;
  localparam int SHIFTED_WIDTH = 160;
  localparam int FINE_GROUP = 16;
  localparam int FINE_GROUPS = SHIFTED_WIDTH / FINE_GROUP;
  localparam int LANE_GROUP = 4;
  localparam int LANE_GROUPS = (LANES + LANE_GROUP - 1) / LANE_GROUP;

  // window control, in the macro read cycle
  logic                      shift_valid;
  logic                      shift_read;
  logic [3:0]                shift_bank_hot;
  logic [COARSE_STEPS-1:0]   shift_coarse_hot;
  logic [2:0]                shift_fine;
  logic [4:0]                shift_count;
  logic                      shift_job_last;
  logic                      shift_abort;
  logic [4:0]                shift_width_m1;
  logic                      shift_kind;
  logic                      shift_ibank;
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
    for (int q = 0; q < COARSE_STEPS; q++)
      shift_coarse_hot[q] <= (step_offset[7:3] == 5'(q + COARSE_FIRST));
    shift_fine <= step_offset[2:0];
    shift_count <= step_count;
    shift_job_last <= step_job_last;
    shift_abort <= step_abort;
    shift_width_m1 <= step_width_m1;
    shift_kind <= step_kind;
    shift_ibank <= step_ibank;
    shift_tag <= step_tag;
    shift_dest <= step_dest;
  end

  // window
  logic [127:0] fresh_beat;
  logic [127:0] window_high;
  logic [127:0] window_low;
  logic [255:0] window;
  logic         window_clock;

  always_comb begin
    fresh_beat = '0;
    for (int b = 0; b < 4; b++)
      fresh_beat = fresh_beat | ({128{shift_bank_hot[b]}} & bank_rdata[b]);
    window_high = fresh_beat | ({128{!shift_read}} & window_low);
    window = {window_high, window_low};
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
        if (8 * (q + COARSE_FIRST) + i < 256)
          bit_value = bit_value | (shift_coarse_hot[q] & window[8 * (q + COARSE_FIRST) + i]);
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
  logic [4:0]               field_count;
  logic                     field_job_last;
  logic                     field_abort;
  logic                     field_kind;
  logic                     field_ibank;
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
      field_lane_valid[j] <= (5'(j) < shift_count);
    field_count <= shift_count;
    field_job_last <= shift_job_last;
    field_abort <= shift_abort;
    field_kind <= shift_kind;
    field_ibank <= shift_ibank;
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
          if (j * w + b < SHIFTED_WIDTH)
            bit_value = bit_value | (field_width_hot[j / LANE_GROUP][w - 1] & fine[j * w + b]);
        field_code[j][b] = bit_value;
      end
    end
  end

  // lane registers
  logic lane_clock;
  logic lane_ibank;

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
    lane_job_last <= field_job_last;
    lane_abort <= field_abort;
    lane_kind <= field_kind;
    lane_ibank <= field_ibank;
    lane_tag <= field_tag;
    lane_dest <= field_dest;
  end

  assign field_step = field_valid;
  assign field_bank = field_ibank;

  // in-list and bound banks still needed by steps up to the lanes
  always_comb begin
    for (int b = 0; b < 2; b++)
      bank_in_use[b] = (step_valid && step_ibank == b[0])
                    || (shift_valid && shift_ibank == b[0])
                    || (field_valid && field_ibank == b[0])
                    || (lane_step_valid && lane_ibank == b[0]);
  end

endmodule
