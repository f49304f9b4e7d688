// ============================================================================
// zrop_reg_port.sv  Register port on reg_clk
// ============================================================================

module zrop_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:2]  reg_addr,
  input  logic [3:0]  reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Handshake with the settings on clk
  output logic        request_level,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [3:0]  request_wdata,
  input  logic        done_level,
  input  logic [31:0] done_rdata
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic reset_n_sync;
  logic port_reset;

  zrop_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (reset_n_sync)
  );

  assign port_reset = ~reset_n_sync;

  // --------------------------------------------------------------------------
  // Four-phase handshake
  // --------------------------------------------------------------------------

  // request_level and the acknowledge give the four phases: idle, request
  // raised, acknowledged, request withdrawn. The address and data are held
  // while request_level is 1, and the read data is taken while done is 1.
  // Address bits 1:0 and write data bits 31:4 have no use and are not
  // carried.
  logic done_seen;
  logic acknowledge;

  zrop_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk      (reg_clk),
    .data_in  (done_level),
    .data_out (done_seen)
  );

  logic start;
  logic finish;

  assign start  = !request_level && !acknowledge && reg_req && !done_seen;
  assign finish = request_level && !acknowledge && done_seen;

  always_ff @(posedge reg_clk) begin
    if (port_reset) begin
      request_level <= 1'b0;
      acknowledge   <= 1'b0;
    end
    else if (start) begin
      request_level <= 1'b1;
    end
    else if (finish) begin
      acknowledge <= 1'b1;
    end
    else if (request_level && acknowledge && !reg_req) begin
      request_level <= 1'b0;
    end
    else if (!request_level && acknowledge && !done_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write   <= reg_write;
      request_address <= reg_addr;
      request_wdata   <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (finish) begin
      reg_rdata <= done_rdata;
    end
  end

  assign reg_ack = acknowledge & ~port_reset;

endmodule
