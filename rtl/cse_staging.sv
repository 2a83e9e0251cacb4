// Staging ring of 1,024 beats in four banks, interleaved by the low two
// beat-address bits. A cycle can carry a scan read, a new beat's write and
// the write slot's deferred beat. A read wins its bank over the new beat,
// which the stream reader then writes in the next cycle, and the slot's bank
// is never the read's or the new beat's. Banks 0 and 2 take their data from
// the even beat register, banks 1 and 3 from the odd one.
module cse_staging (
  input  logic               clk,
  input  logic               bist_sel,
  input  logic               write_valid,
  input  logic [9:0]         write_addr,
  input  logic [1:0][127:0]  write_data,
  input  logic               slot_valid,
  input  logic [9:0]         slot_addr,
  input  logic               read_valid,
  input  logic [9:0]         read_addr,
  input  logic [3:0]         bist_ce,
  input  logic [3:0]         bist_we,
  input  logic [3:0][7:0]    bist_addr,
  input  logic [3:0][127:0]  bist_wdata,
  output logic [3:0][127:0]  rdata
);

  // bank requests
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic write_here;
      logic slot_here;
      logic read_here;
      write_here = write_valid && (write_addr[1:0] == b[1:0]);
      slot_here = slot_valid && (slot_addr[1:0] == b[1:0]);
      read_here = read_valid && (read_addr[1:0] == b[1:0]);
      bank_ce[b] = write_here || slot_here || read_here;
      bank_we[b] = (write_here || slot_here) && !read_here;
      bank_addr[b] = read_here ? read_addr[9:2] : slot_here ? slot_addr[9:2] : write_addr[9:2];
    end
  end

  cse_sram_256x128 u_bank0 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (write_data[0]),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr[0]),
    .bist_wdata (bist_wdata[0]),
    .rdata      (rdata[0])
  );

  cse_sram_256x128 u_bank1 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (write_data[1]),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr[1]),
    .bist_wdata (bist_wdata[1]),
    .rdata      (rdata[1])
  );

  cse_sram_256x128 u_bank2 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (write_data[0]),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we[2]),
    .bist_addr  (bist_addr[2]),
    .bist_wdata (bist_wdata[2]),
    .rdata      (rdata[2])
  );

  cse_sram_256x128 u_bank3 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (bank_ce[3]),
    .we         (bank_we[3]),
    .addr       (bank_addr[3]),
    .wdata      (write_data[1]),
    .bist_ce    (bist_ce[3]),
    .bist_we    (bist_we[3]),
    .bist_addr  (bist_addr[3]),
    .bist_wdata (bist_wdata[3]),
    .rdata      (rdata[3])
  );

`ifndef SYNTHESIS
  // The slot's bank is checked in the stream reader (slot_empties), which
  // waits for a reset. This wrapper has none, and from a random start state
  // the slot and a read can meet before the first reset.

  // a write request reaches the macro pins at the next edge and is written at the one after
  property write_reaches_bank0;
    @(posedge clk) (!bist_sel && bank_we[0]) |=> (u_bank0.ce_q && u_bank0.we_q && u_bank0.addr_q == $past(bank_addr[0]));
  endproperty
  assert property (write_reaches_bank0);

  property write_reaches_bank1;
    @(posedge clk) (!bist_sel && bank_we[1]) |=> (u_bank1.ce_q && u_bank1.we_q && u_bank1.addr_q == $past(bank_addr[1]));
  endproperty
  assert property (write_reaches_bank1);

  property write_reaches_bank2;
    @(posedge clk) (!bist_sel && bank_we[2]) |=> (u_bank2.ce_q && u_bank2.we_q && u_bank2.addr_q == $past(bank_addr[2]));
  endproperty
  assert property (write_reaches_bank2);

  property write_reaches_bank3;
    @(posedge clk) (!bist_sel && bank_we[3]) |=> (u_bank3.ce_q && u_bank3.we_q && u_bank3.addr_q == $past(bank_addr[3]));
  endproperty
  assert property (write_reaches_bank3);
`endif

endmodule
