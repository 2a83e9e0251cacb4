// Rank stream reader and staging ring pointers.
// Each accepted south-edge beat is registered here and written into the
// ring in the next cycle, so a beat reaches the macro's write edge three
// edges after the cycle in which it is valid at the pins. The reader also
// keeps the free count, detects overflow and grants the scan's ring reads.
// A read may take a beat from the cycle after its write request. A read
// wins its bank, and a beat whose bank the scan reads in the same cycle is
// written one cycle later from the same beat register.
module cse_stream_reader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              rank_valid,
  input  logic [127:0]      rank_data,
  input  logic              restart,
  input  logic              restart_transfer,
  input  logic              bist_active,
  input  logic              read_want,
  output logic              read_issue,
  output logic [9:0]        read_addr,
  output logic              write_valid,
  output logic [9:0]        write_addr,
  output logic [1:0][127:0] write_data,
  output logic              slot_valid,
  output logic [9:0]        slot_addr,
  output logic [10:0]       stage_free,
  output logic              overflow
);

  localparam logic [10:0] RING_BEATS = 11'd1024;

  logic        take_beats;
  logic        ring_full;
  logic        beat_valid;
  logic [9:0]  write_pointer;
  logic [9:0]  write_pointer_next;
  logic [9:0]  read_pointer;
  logic [10:0] unread;
  logic        unread_any;
  logic [1:0]  beat_clock;

  // beat acceptance
  // A beat in a restart's transfer cycle is dropped with the ring, so it
  // sets no overflow even when the ring is full.
  logic accept;
  logic overflow_set;

  always_comb begin
    accept = rank_valid && !bist_active && (take_beats || restart);
    overflow_set = rank_valid && !bist_active && !restart && !restart_transfer && ring_full && !overflow;
  end

  // Beat registers, one for even and one for odd ring addresses. A beat
  // that has to wait for its bank stays in its register for a second cycle,
  // since the next beat goes to the other one. Even addresses are in banks
  // 0 and 2, odd ones in banks 1 and 3. Each register has a clock gate of
  // its own on rank_valid alone, and the early parity selects the register
  // at its inputs. With more logic ahead of the enable, rank_valid missed
  // the gating check (run S21), and with one gate for both registers the
  // tree clocked the gate 48 ps earlier, which cost the top's rank input
  // as much (slice run S22, top run T10).
  for (genvar parity = 0; parity < 2; parity++) begin : g_beat
    cse_clock_gate u_beat_gate (
      .clk     (clk),
      .enable  (rank_valid),
      .scan_en (scan_en),
      .gclk    (beat_clock[parity])
    );

    always_ff @(posedge beat_clock[parity]) begin
      if (write_pointer_next[0] == 1'(parity))
        write_data[parity] <= rank_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  // Read grant. The read wins its bank in the staging wrapper, and a beat
  // in the same bank is written from the slot in the next cycle. We grant no
  // read in the cycle after a restart transfers, because the restart has
  // emptied the ring by then.
  logic beat_defer;
  logic beat_written;

  always_comb begin
    read_issue = read_want && unread_any && !restart;
    beat_defer = beat_valid && read_issue && (write_pointer[1:0] == read_pointer[1:0]);
    beat_written = beat_valid && !beat_defer;
  end

  assign write_valid = beat_valid;
  assign write_addr = write_pointer;
  assign read_addr = read_pointer;

  // Write slot. The next read is in the following bank, so the slot always
  // empties in the cycle after it fills, and the next beat, one ring
  // address on, is in another bank again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_addr <= 10'd0;
    end else begin
      slot_valid <= beat_defer && !restart;
      slot_addr <= write_pointer;
    end
  end

  // ring pointers and counts
  // The free count is worked out both with and without a beat taken, so the
  // late rank_valid only picks one of them.
  logic [10:0] free_kept;
  logic [10:0] free_taken;
  logic [10:0] free_next;
  logic        full_next;
  logic [10:0] unread_next;
  logic        overflow_next;

  always_comb begin
    write_pointer_next = write_pointer + {9'd0, beat_valid};
    free_kept = stage_free + {10'd0, read_issue};
    free_taken = free_kept - 11'd1;
    if (restart) begin
      free_next = RING_BEATS - {10'd0, accept};
      full_next = 1'b0;
      unread_next = 11'd0;
      overflow_next = 1'b0;
    end else begin
      free_next = accept ? free_taken : free_kept;
      full_next = accept ? (free_taken == 11'd0) : (free_kept == 11'd0);
      unread_next = unread + {10'd0, beat_written} + {10'd0, slot_valid} - {10'd0, read_issue};
      overflow_next = overflow || overflow_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
      read_pointer <= 10'd0;
      stage_free <= RING_BEATS;
      unread <= 11'd0;
      unread_any <= 1'b0;
      overflow <= 1'b0;
      take_beats <= 1'b0;
      ring_full <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= restart ? write_pointer_next : read_pointer + {9'd0, read_issue};
      stage_free <= free_next;
      unread <= unread_next;
      unread_any <= (unread_next != 11'd0);
      overflow <= overflow_next;
      take_beats <= !overflow_next && !full_next;
      ring_full <= full_next;
    end
  end

`ifndef SYNTHESIS
  // Checks start once a reset has been seen, since simulation may begin
  // from a random state with rst_n already high
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a taken beat is requested at the staging wrapper in the next cycle
  property beat_to_wrapper;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      accept |=> (write_valid && write_data[write_addr[0]] == $past(rank_data));
  endproperty
  assert property (beat_to_wrapper);

  // the slot empties in the cycle after it fills
  property slot_empties;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      slot_valid |-> !(read_issue && read_pointer[1:0] == slot_addr[1:0])
                     && !(beat_valid && write_pointer[1:0] == slot_addr[1:0]);
  endproperty
  assert property (slot_empties);

  property no_read_past_write;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      read_issue |-> (unread != 11'd0);
  endproperty
  assert property (no_read_past_write);
`endif

endmodule
