// IEEE 1149.1 test access port with a 4-bit instruction register. MBIST_CTRL
// raises start_request on the falling tck edge in Update-DR with a 1, held
// until the clk side acknowledges it. MBIST_STATUS captures the BIST state
// through synchronizers, with the fail bits shown only once the synchronized
// done is 1. The TAP keeps the asynchronous trst_n and is not scanned.
module cse_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  output logic        start_request,
  input  logic        start_ack,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic [20:0] bist_fail
);

  localparam logic [3:0] InstructionIdcode = 4'b0001;
  localparam logic [3:0] InstructionMbistCtrl = 4'b1000;
  localparam logic [3:0] InstructionMbistStatus = 4'b1001;
  localparam logic [31:0] IdcodeValue = 32'h10CE_5001;

  typedef enum logic [3:0] {
    TestLogicReset,
    RunTestIdle,
    SelectDrScan,
    CaptureDr,
    ShiftDr,
    Exit1Dr,
    PauseDr,
    Exit2Dr,
    UpdateDr,
    SelectIrScan,
    CaptureIr,
    ShiftIr,
    Exit1Ir,
    PauseIr,
    Exit2Ir,
    UpdateIr
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [23:0] status_value;
  logic [3:0]  status_sync;
  logic [20:0] fail_sync;
  logic        ack_sync;
  logic        running_sync;
  logic        done_sync;
  logic        refused_sync;

  // State transitions
  always_comb begin
    case (state)
      TestLogicReset: next_state = tms ? TestLogicReset : RunTestIdle;
      RunTestIdle:    next_state = tms ? SelectDrScan : RunTestIdle;
      SelectDrScan:   next_state = tms ? SelectIrScan : CaptureDr;
      CaptureDr:      next_state = tms ? Exit1Dr : ShiftDr;
      ShiftDr:        next_state = tms ? Exit1Dr : ShiftDr;
      Exit1Dr:        next_state = tms ? UpdateDr : PauseDr;
      PauseDr:        next_state = tms ? Exit2Dr : PauseDr;
      Exit2Dr:        next_state = tms ? UpdateDr : ShiftDr;
      UpdateDr:       next_state = tms ? SelectDrScan : RunTestIdle;
      SelectIrScan:   next_state = tms ? TestLogicReset : CaptureIr;
      CaptureIr:      next_state = tms ? Exit1Ir : ShiftIr;
      ShiftIr:        next_state = tms ? Exit1Ir : ShiftIr;
      Exit1Ir:        next_state = tms ? UpdateIr : PauseIr;
      PauseIr:        next_state = tms ? Exit2Ir : PauseIr;
      Exit2Ir:        next_state = tms ? UpdateIr : ShiftIr;
      default:        next_state = tms ? SelectDrScan : RunTestIdle;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TestLogicReset;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= InstructionIdcode;
      instruction_shift <= InstructionIdcode;
    end else begin
      case (state)
        TestLogicReset: instruction <= InstructionIdcode;
        CaptureIr: instruction_shift <= 4'b0001;
        ShiftIr: instruction_shift <= {tdi, instruction_shift[3:1]};
        UpdateIr: instruction <= instruction_shift;
        default: begin
        end
      endcase
    end
  end

  // BIST state from the clk domain
  cse_sync2 #(.WIDTH(4)) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({start_ack, bist_refused, bist_done, bist_running}),
    .q     (status_sync)
  );

  cse_sync2 #(.WIDTH(21)) u_fail_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_fail),
    .q     (fail_sync)
  );

  assign running_sync = status_sync[0];
  assign done_sync = status_sync[1];
  assign refused_sync = status_sync[2];
  assign ack_sync = status_sync[3];

  // Fail bits are stable before done rises, so done qualifies them
  assign status_value = {fail_sync & {21{done_sync}}, refused_sync, done_sync, running_sync};

  // Data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else begin
      if (state == CaptureDr) begin
        case (instruction)
          InstructionIdcode: data_shift <= IdcodeValue;
          InstructionMbistStatus: data_shift <= 32'(status_value);
          default: data_shift <= '0;
        endcase
      end else if (state == ShiftDr) begin
        case (instruction)
          InstructionIdcode: data_shift <= {tdi, data_shift[31:1]};
          InstructionMbistStatus: data_shift <= {8'd0, tdi, data_shift[23:1]};
          default: data_shift <= {31'd0, tdi};
        endcase
      end
    end
  end

  // BIST start request: MBIST_CTRL's update stage, set on the falling tck
  // edge in Update-DR as IEEE 1149.1 updates a data register, so that a tck
  // stopped at 0 after that edge still starts the run. Held until the
  // synchronized acknowledge is seen.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_request <= 1'b0;
    end else if (ack_sync) begin
      start_request <= 1'b0;
    end else if (state == UpdateDr && instruction == InstructionMbistCtrl && data_shift[0]) begin
      start_request <= 1'b1;
    end
  end

  // Output on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= state == ShiftIr ? instruction_shift[0] : data_shift[0];
      tdo_en <= state == ShiftIr || state == ShiftDr;
    end
  end

endmodule
