// 64x256 single-port SRAM with registered inputs.
// The BIST/functional mux sits ahead of the input registers, so no mux lies
// between a register and a macro pin. Read data leaves the macro one cycle
// after the inputs are registered.
module cse_sram_64x256 (
  input  logic         clk,
  input  logic         bist_sel,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic [5:0]   addr_q;
  logic [255:0] wdata_q;

  always_ff @(posedge clk) begin
    ce_q <= bist_sel ? bist_ce : ce;
    we_q <= bist_sel ? bist_we : we;
    addr_q <= bist_sel ? bist_addr : addr;
    wdata_q <= bist_sel ? bist_wdata : wdata;
  end

  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (ce_q),
    .we_in  (we_q),
    .addr_in(addr_q),
    .wd_in  (wdata_q),
    .rd_out (rdata)
  );

endmodule
