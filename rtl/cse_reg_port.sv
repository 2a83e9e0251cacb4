// Register port: the host's four-phase request/acknowledge on reg_clk, carried
// into the clk domain by a level handshake. The reg_clk side captures the
// request and raises request_level; the clk side copies address and data,
// runs one access and raises ack_level until request_level falls. busy_level
// tells the reg_clk side that the clk side has not yet returned to idle, so
// after a register-port reset alone no new request starts before it has.
module cse_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  output logic        idle
);

  typedef enum logic [1:0] {
    HostIdle,
    HostWait,
    HostAck
  } host_state_t;

  typedef enum logic [1:0] {
    CoreIdle,
    CoreAccess,
    CoreAck
  } core_state_t;

  host_state_t host_state;
  core_state_t core_state;

  logic        request_level;
  logic        request_write;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic        request_sync;
  logic        ack_level;
  logic        busy_level;
  logic [1:0]  core_sync;
  logic        ack_sync;
  logic        busy_sync;
  logic [31:0] core_rdata;

  // reg_clk side
  cse_sync2 #(.WIDTH(2)) u_core_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     ({busy_level, ack_level}),
    .q     (core_sync)
  );

  assign ack_sync = core_sync[0];
  assign busy_sync = core_sync[1];

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      host_state <= HostIdle;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (host_state)
        HostIdle: begin
          if (reg_req && !ack_sync && !busy_sync) begin
            request_level <= 1'b1;
            host_state <= HostWait;
          end
        end
        HostWait: begin
          if (ack_sync) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            host_state <= HostAck;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            host_state <= HostIdle;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (host_state == HostIdle && reg_req && !ack_sync && !busy_sync) begin
      request_write <= reg_write;
      request_addr <= reg_addr[15:2];
      request_wdata <= reg_wdata;
    end
    if (host_state == HostWait && ack_sync) begin
      reg_rdata <= core_rdata;
    end
  end

  // clk side
  cse_sync2 #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CoreIdle;
      access_valid <= 1'b0;
      ack_level <= 1'b0;
      busy_level <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CoreIdle: begin
          if (request_sync && !hold) begin
            access_valid <= 1'b1;
            busy_level <= 1'b1;
            core_state <= CoreAccess;
          end
        end
        CoreAccess: begin
          if (access_done) begin
            ack_level <= 1'b1;
            core_state <= CoreAck;
          end
        end
        default: begin
          if (!request_sync) begin
            ack_level <= 1'b0;
            busy_level <= 1'b0;
            core_state <= CoreIdle;
          end
        end
      endcase
    end
  end

  // The request fields are stable while request_sync is high
  always_ff @(posedge clk) begin
    if (core_state == CoreIdle && request_sync && !hold) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
    if (core_state == CoreAccess && access_done) begin
      core_rdata <= access_rdata;
    end
  end

  assign idle = core_state == CoreIdle;

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) access_done |-> core_state == CoreAccess);
  assert property (@(posedge clk) disable iff (!rst_n) ack_level |-> busy_level);
`endif

endmodule
