// Descriptor unit: the 64x256 descriptor table, a four-entry command queue per
// rank and the dispatcher that drives the shared command bus. Register writes
// to QUEUE_K and INLIST_K are checked and queued in the cycle they arrive. One
// sequencer owns the table: it serves DESC register accesses (a word write is
// a read-modify-write of the row) and, between them, takes each rank's queue
// head in turn, checks a job's descriptor and sends it as range A, range B and
// start commands. An illegal job sends a discard instead, which drops the
// in-list words already sent for it. Each command is held on the bus until
// its slice takes it.
module cse_desc_unit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              force_clock_on,

  input  logic              access_valid,
  input  logic              access_write,
  input  logic [15:2]       access_addr,
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic [31:0]       access_rdata,

  input  logic [3:0]        rank_enable,
  input  logic [3:0]        rank_overflow,
  input  logic [3:0]        restart_request,
  input  logic [63:0]       done_set_all,

  output logic [3:0]        cmd_valid,
  input  logic [3:0]        cmd_ready,
  output logic [5:0]        cmd_addr,
  output logic [63:0]       cmd_data,

  output logic              done_valid,
  output logic [5:0]        done_tag,
  output logic              write_error_valid,
  output logic [2:0]        write_error_code,
  output logic [1:0]        write_error_rank,
  output logic [5:0]        write_error_index,
  output logic              dispatch_error_valid,
  output logic [2:0]        dispatch_error_code,
  output logic [1:0]        dispatch_error_rank,
  output logic [5:0]        dispatch_error_index,
  output logic [3:0]        cmd_waiting,
  output logic              idle,

  input  logic              bist_sel,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [5:0]        bist_addr,
  input  logic [255:0]      bist_wdata,
  output logic [255:0]      table_rdata
);

  localparam logic [5:0] CmdRangeA = 6'h20;
  localparam logic [5:0] CmdRangeB = 6'h21;
  localparam logic [5:0] CmdStart = 6'h22;
  localparam logic [5:0] CmdDiscard = 6'h23;
  localparam logic [5:0] CmdRestart = 6'h3F;

  typedef enum logic [2:0] {
    SequencerIdle,
    SequencerRequest,
    SequencerWait,
    SequencerData,
    SequencerCheck,
    SequencerRangeA,
    SequencerRangeB,
    SequencerStart
  } sequencer_state_t;

  sequencer_state_t state;

  // Access decode
  logic              is_queue;
  logic              is_inlist;
  logic              is_desc;
  logic [1:0]        queue_rank;
  logic [1:0]        inlist_rank;
  logic [4:0]        inlist_word;
  logic [5:0]        desc_index;
  logic [2:0]        desc_word;

  assign is_queue = access_addr[15:4] == 12'h004;
  // In-list windows are 0x80 bytes apart, 32 words each
  assign is_inlist = access_addr[15:10] == 6'd0 && (access_addr[9:8] == 2'b01 || access_addr[9:8] == 2'b10);
  assign is_desc = access_addr[15:11] == 5'b00010;
  assign queue_rank = access_addr[3:2];
  assign inlist_rank = {access_addr[9], access_addr[7]};
  assign inlist_word = access_addr[6:2];
  assign desc_index = access_addr[10:5];
  assign desc_word = access_addr[4:2];

  // Command queues
  logic [3:0][3:0]        entry_inlist;
  logic [3:0][3:0][5:0]   entry_index;
  logic [3:0][3:0][63:0]  entry_data;
  logic [3:0][1:0]        queue_head;
  logic [3:0][1:0]        queue_tail;
  logic [3:0][2:0]        queue_count;
  logic [3:0][31:0]       inlist_low;
  logic [63:0]            in_flight;

  logic              push;
  logic [1:0]        push_rank;
  logic              push_inlist;
  logic [5:0]        push_index;
  logic [63:0]       push_data;
  logic [2:0]        refuse_code;
  logic [3:0]        pop;

  // Restart and overflow view per rank
  logic [3:0]        restart_pending;
  logic [3:0][1:0]   restart_settle;
  logic [3:0]        restart_busy;
  logic [3:0]        overflow_effective;
  logic              done_event;
  logic [5:0]        done_event_tag;
  logic [3:0][1:0]   quiet;
  logic [3:0]        cmd_ready_q;
  logic [3:0]        send_ok;

  // Sequencer
  logic              desc_pending;
  logic              owner_access;
  logic [1:0]        dispatch_rank;
  logic [5:0]        dispatch_tag;
  logic [5:0]        table_row;
  logic [2:0]        check_code;
  logic              cmd_free;
  logic [3:0]        candidate;
  logic [1:0]        rank_pointer;
  logic [1:0]        pick_rank;
  logic              pick_valid;
  logic [1:0]        restart_rank;
  logic              table_ce;
  logic              table_we;
  logic [255:0]      table_wdata;
  logic              table_request_q;
  logic              table_clock_enable;
  logic              table_clock;
  logic              command_load;
  logic [1:0]        command_rank;
  logic [5:0]        command_addr;
  logic [63:0]       command_data;

  logic [5:0]        desc_width;
  logic              desc_kind;
  logic [1:0]        desc_dest;
  logic [23:0]       desc_count;

  assign cmd_free = ~|cmd_valid;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      restart_busy[k] = restart_pending[k] || (cmd_valid[k] && cmd_addr == CmdRestart) ||
                        restart_settle[k] != 2'd0;
      send_ok[k] = cmd_ready_q[k] && quiet[k] == 2'd0;
    end
  end

  // Queue write checks, in the order of the error codes
  always_comb begin
    push_inlist = is_inlist;
    push_rank = is_inlist ? inlist_rank : queue_rank;
    push_index = is_inlist ? {2'b00, inlist_word[4:1]} : access_wdata[5:0];
    push_data = {access_wdata, inlist_low[inlist_rank]};
    refuse_code = 3'd0;
    if (queue_count[push_rank] == 3'd4) begin
      refuse_code = 3'd4;
    end else if (!is_inlist && in_flight[access_wdata[5:0]]) begin
      refuse_code = 3'd5;
    end else if (overflow_effective[push_rank]) begin
      refuse_code = 3'd6;
    end else if (!rank_enable[push_rank]) begin
      refuse_code = 3'd7;
    end
    push = access_valid && access_write && (is_queue || (is_inlist && inlist_word[0])) &&
           refuse_code == 3'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_error_valid <= 1'b0;
    end else begin
      write_error_valid <= access_valid && access_write && (is_queue || (is_inlist && inlist_word[0])) &&
                           refuse_code != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    write_error_code <= refuse_code;
    write_error_rank <= push_rank;
    write_error_index <= is_inlist ? 6'd0 : access_wdata[5:0];
  end

  // Low halves of in-list words
  always_ff @(posedge clk) begin
    if (access_valid && access_write && is_inlist && !inlist_word[0]) begin
      inlist_low[inlist_rank] <= access_wdata;
    end
  end

  // Queue storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_inlist[push_rank][queue_tail[push_rank]] <= push_inlist;
      entry_index[push_rank][queue_tail[push_rank]] <= push_index;
      entry_data[push_rank][queue_tail[push_rank]] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (push && push_rank == 2'(k)) begin
          queue_tail[k] <= queue_tail[k] + 2'd1;
        end
        if (pop[k]) begin
          queue_head[k] <= queue_head[k] + 2'd1;
        end
        queue_count[k] <= queue_count[k] + 3'(push && push_rank == 2'(k)) - 3'(pop[k]);
      end
    end
  end

  // Descriptors in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      for (int d = 0; d < 64; d++) begin
        if (push && !push_inlist && push_index == 6'(d)) begin
          in_flight[d] <= 1'b1;
        end else if (done_set_all[d]) begin
          in_flight[d] <= 1'b0;
        end
      end
    end
  end

  // Rank choice for the next queue head
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      candidate[k] = queue_count[k] != 3'd0 && (overflow_effective[k] || (send_ok[k] && cmd_free));
    end
    pick_rank = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (candidate[2'(rank_pointer + 2'(offset))]) begin
        pick_rank = 2'(rank_pointer + 2'(offset));
      end
    end
    pick_valid = |candidate;
    restart_rank = '0;
    for (int k = 3; k >= 0; k--) begin
      if (restart_pending[k]) begin
        restart_rank = 2'(k);
      end
    end
  end

  // Descriptor fields of the row read
  assign desc_width = table_rdata[5:0];
  assign desc_kind = table_rdata[8];
  assign desc_dest = table_rdata[13:12];
  assign desc_count = table_rdata[55:32];

  // Table requests
  always_comb begin
    table_ce = 1'b0;
    table_we = 1'b0;
    table_wdata = table_rdata;
    for (int n = 0; n < 8; n++) begin
      if (desc_word == 3'(n)) begin
        table_wdata[32 * n +: 32] = access_wdata;
      end
    end
    if (state == SequencerRequest) begin
      table_ce = 1'b1;
    end
    if (state == SequencerData && owner_access && access_write) begin
      table_ce = 1'b1;
      table_we = 1'b1;
    end
  end

  // Commands loaded by the sequencer
  always_comb begin
    command_load = 1'b0;
    command_rank = dispatch_rank;
    command_addr = CmdStart;
    command_data = '0;
    pop = '0;
    done_event = 1'b0;
    done_event_tag = dispatch_tag;
    case (state)
      SequencerIdle: begin
        if (!desc_pending && |restart_pending && cmd_free) begin
          command_load = 1'b1;
          command_rank = restart_rank;
          command_addr = CmdRestart;
        end else if (!desc_pending && pick_valid) begin
          command_rank = pick_rank;
          command_addr = {2'b00, entry_index[pick_rank][queue_head[pick_rank]][3:0]};
          command_data = entry_data[pick_rank][queue_head[pick_rank]];
          if (entry_inlist[pick_rank][queue_head[pick_rank]]) begin
            pop[pick_rank] = 1'b1;
            command_load = !overflow_effective[pick_rank];
          end else if (overflow_effective[pick_rank]) begin
            pop[pick_rank] = 1'b1;
            done_event = 1'b1;
            done_event_tag = entry_index[pick_rank][queue_head[pick_rank]];
          end
        end
      end
      // The bus is free here: the rank was picked with it free, and only
      // this sequencer loads it
      SequencerCheck: begin
        if (check_code != 3'd0) begin
          pop[dispatch_rank] = 1'b1;
          done_event = 1'b1;
          command_load = 1'b1;
          command_addr = CmdDiscard;
        end
      end
      SequencerRangeA: begin
        command_load = cmd_free;
        command_addr = CmdRangeA;
        command_data = table_rdata[127:64];
      end
      SequencerRangeB: begin
        command_load = cmd_free;
        command_addr = CmdRangeB;
        command_data = table_rdata[191:128];
      end
      SequencerStart: begin
        command_load = cmd_free;
        command_addr = CmdStart;
        command_data = '0;
        command_data[5:0] = dispatch_tag;
        command_data[7:6] = desc_dest;
        command_data[12:8] = 5'(desc_width - 6'd1);
        command_data[13] = desc_kind;
        command_data[55:32] = desc_count;
        pop[dispatch_rank] = cmd_free;
      end
      default: begin
      end
    endcase
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SequencerIdle;
      desc_pending <= 1'b0;
      owner_access <= 1'b0;
      rank_pointer <= '0;
      restart_pending <= '0;
      dispatch_error_valid <= 1'b0;
      done_valid <= 1'b0;
      access_done <= 1'b0;
      overflow_effective <= '0;
    end else begin
      dispatch_error_valid <= 1'b0;
      done_valid <= done_event;
      overflow_effective <= rank_overflow & ~restart_busy;
      access_done <= access_valid && !is_desc;
      restart_pending <= restart_pending | restart_request;
      if (access_valid && is_desc) begin
        desc_pending <= 1'b1;
      end
      case (state)
        SequencerIdle: begin
          if (desc_pending) begin
            desc_pending <= 1'b0;
            owner_access <= 1'b1;
            state <= SequencerRequest;
          end else if (|restart_pending && cmd_free) begin
            restart_pending[restart_rank] <= restart_request[restart_rank];
          end else if (pick_valid) begin
            rank_pointer <= pick_rank + 2'd1;
            if (!entry_inlist[pick_rank][queue_head[pick_rank]]) begin
              if (overflow_effective[pick_rank]) begin
                dispatch_error_valid <= 1'b1;
              end else begin
                owner_access <= 1'b0;
                state <= SequencerRequest;
              end
            end
          end
        end
        SequencerRequest: begin
          state <= SequencerWait;
        end
        SequencerWait: begin
          state <= SequencerData;
        end
        SequencerData: begin
          if (owner_access) begin
            access_done <= 1'b1;
            state <= SequencerIdle;
          end else begin
            state <= SequencerCheck;
          end
        end
        SequencerCheck: begin
          if (check_code != 3'd0) begin
            dispatch_error_valid <= 1'b1;
            state <= SequencerIdle;
          end else begin
            state <= SequencerRangeA;
          end
        end
        SequencerRangeA: begin
          if (cmd_free) begin
            state <= SequencerRangeB;
          end
        end
        SequencerRangeB: begin
          if (cmd_free) begin
            state <= SequencerStart;
          end
        end
        default: begin
          if (cmd_free) begin
            state <= SequencerIdle;
          end
        end
      endcase
    end
  end

  // Sequencer data
  always_ff @(posedge clk) begin
    done_tag <= done_event_tag;
    if (state == SequencerIdle) begin
      if (desc_pending) begin
        table_row <= desc_index;
      end else begin
        dispatch_rank <= pick_rank;
        dispatch_tag <= entry_index[pick_rank][queue_head[pick_rank]];
        table_row <= entry_index[pick_rank][queue_head[pick_rank]];
      end
      dispatch_error_code <= 3'd6;
      dispatch_error_rank <= pick_rank;
      dispatch_error_index <= entry_index[pick_rank][queue_head[pick_rank]];
    end
    if (state == SequencerCheck) begin
      dispatch_error_code <= check_code;
      dispatch_error_rank <= dispatch_rank;
      dispatch_error_index <= dispatch_tag;
    end
    if (state == SequencerData) begin
      if (desc_width == 6'd0 || desc_width > 6'd32) begin
        check_code <= 3'd1;
      end else if (desc_kind && desc_width > 6'd10) begin
        check_code <= 3'd2;
      end else if (desc_count == 24'd0) begin
        check_code <= 3'd3;
      end else begin
        check_code <= 3'd0;
      end
    end
  end

  // Register read data
  always_ff @(posedge clk) begin
    if (access_valid && !is_desc) begin
      access_rdata <= is_queue ? 32'(queue_count[queue_rank]) : 32'd0;
    end
    if (state == SequencerData && owner_access) begin
      access_rdata <= table_rdata[32*desc_word +: 32];
    end
  end

  // Command bus; cmd_ready comes from the far slice edge, so only the
  // handshake itself sees it in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
      cmd_ready_q <= '0;
      quiet <= '0;
      restart_settle <= '0;
    end else begin
      cmd_ready_q <= cmd_ready;
      for (int k = 0; k < 4; k++) begin
        if (cmd_valid[k] && cmd_ready[k]) begin
          quiet[k] <= 2'd3;
        end else if (quiet[k] != 2'd0) begin
          quiet[k] <= quiet[k] - 2'd1;
        end
        if (cmd_valid[k] && cmd_ready[k] && cmd_addr == CmdRestart) begin
          restart_settle[k] <= 2'd3;
        end else if (restart_settle[k] != 2'd0) begin
          restart_settle[k] <= restart_settle[k] - 2'd1;
        end
      end
      if (command_load) begin
        cmd_valid <= 4'b0001 << command_rank;
      end else begin
        cmd_valid <= cmd_valid & ~cmd_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_load) begin
      cmd_addr <= command_addr;
      cmd_data <= command_data;
    end
  end

  // Status
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cmd_waiting[k] = queue_count[k] != 3'd0 || restart_pending[k] || cmd_valid[k] ||
                       (state != SequencerIdle && !owner_access && dispatch_rank == 2'(k));
    end
  end

  assign idle = state == SequencerIdle && !desc_pending && ~|cmd_waiting;

  // Table clock gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_request_q <= 1'b0;
    end else begin
      table_request_q <= table_ce;
    end
  end

  assign table_clock_enable = force_clock_on || state != SequencerIdle || table_request_q;

  cse_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (table_clock_enable),
    .scan_en (scan_en),
    .gclk    (table_clock)
  );

  cse_sram_64x256 u_table (
    .clk        (table_clock),
    .bist_sel   (bist_sel),
    .ce         (table_ce),
    .we         (table_we),
    .addr       (table_row),
    .wdata      (table_wdata),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (table_rdata)
  );

`ifndef SYNTHESIS
  for (genvar k = 0; k < 4; k++) begin : g_queue_check
    // Command queue never overflows or underflows
    assert property (@(posedge clk) disable iff (!rst_n) queue_count[k] <= 3'd4);
    assert property (@(posedge clk) disable iff (!rst_n) push && push_rank == 2'(k) |-> queue_count[k] != 3'd4);
    assert property (@(posedge clk) disable iff (!rst_n) pop[k] |-> queue_count[k] != 3'd0);
    assert property (@(posedge clk) disable iff (!rst_n)
      queue_count[k][1:0] == 2'(queue_tail[k] - queue_head[k]));
  end
  // One command on the bus at a time, held until taken
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(cmd_valid));
  assert property (@(posedge clk) disable iff (!rst_n) command_load |-> cmd_free);
  assert property (@(posedge clk) disable iff (!rst_n)
    |(cmd_valid & ~cmd_ready) |=> $stable(cmd_valid) && $stable(cmd_addr) && $stable(cmd_data));
  // A register access reaches the unit only while the previous one is done
  assert property (@(posedge clk) disable iff (!rst_n) access_valid && is_desc |-> !desc_pending);
`endif

endmodule
