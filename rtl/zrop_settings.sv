// ============================================================================
// zrop_settings.sv  Register file and settings sequencing on clk
// ============================================================================

module zrop_settings (
  input  logic        clk,
  input  logic        rst,

  // Register-port reset input, asynchronous, and the handshake with the
  // register port on reg_clk
  input  logic        reg_rst_n,
  input  logic        request_level,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [3:0]  request_wdata,
  output logic        done_level,
  output logic [31:0] done_rdata,

  // Settings to the core
  output logic [2:0]  depth_function,
  output logic        depth_write,
  output logic        hold_quads,
  output logic        flush_request,

  // Core status and events
  input  logic        core_idle,
  input  logic        flush_done,
  input  logic        sweep_done,
  input  logic        mask_sent,
  input  logic        refit_started,
  input  logic        read_sent
);

  localparam logic [5:0]  ADDRESS_CONTROL     = 6'h00;
  localparam logic [5:0]  ADDRESS_COMMAND     = 6'h01;
  localparam logic [5:0]  ADDRESS_STATUS      = 6'h02;
  localparam logic [5:0]  ADDRESS_QUAD_COUNT  = 6'h03;
  localparam logic [5:0]  ADDRESS_REFIT_COUNT = 6'h04;
  localparam logic [5:0]  ADDRESS_MISS_COUNT  = 6'h05;
  localparam logic [5:0]  ADDRESS_ID          = 6'h06;
  localparam logic [31:0] BLOCK_ID            = 32'h5A52_4F50;

  // A quad accepted in the cycle in which hold_quads rises reaches core_idle
  // only after the core's own registers, so the drain ignores core_idle for
  // this many cycles first.
  localparam int SETTLE_CYCLES = 4;

  // --------------------------------------------------------------------------
  // Crossing from reg_clk
  // --------------------------------------------------------------------------

  logic request_seen;
  logic port_reset_n_seen;
  logic port_reset;
  logic core_reset_tail;

  zrop_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // The register-port reset's copy on clk is taken from the reset input by a
  // synchronizer as deep as the core reset's, so that when both resets
  // overlap, it is active by the first cycle after the core reset's tail
  // below, in whatever order they came and however the stages resolve. It
  // lasts until 2 to 3 cycles after reg_rst_n rises. The reg_clk side is in
  // reset from the second or third reg_clk edge after the fall, at least one
  // reg_clk cycle before the rise, so the request level seen here is 0 before
  // this copy ends, and the handshake state is defined from then on.
  zrop_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk      (clk),
    .data_in  (reg_rst_n),
    .data_out (port_reset_n_seen)
  );

  assign port_reset = ~port_reset_n_seen;

  // The core reset's last active cycle, held one cycle more. The two reset
  // synchronizers may resolve an edge one cycle apart.
  always_ff @(posedge clk) begin
    core_reset_tail <= rst;
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [31:0] quad_count;
  logic [31:0] refit_count;
  logic [31:0] miss_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_count  <= 32'd0;
      refit_count <= 32'd0;
      miss_count  <= 32'd0;
    end
    else begin
      quad_count  <= quad_count + 32'(mask_sent);
      refit_count <= refit_count + 32'(refit_started);
      miss_count  <= miss_count + 32'(read_sent);
    end
  end

  // --------------------------------------------------------------------------
  // Access state
  // --------------------------------------------------------------------------

  // The handshake state is cleared by the register-port reset alone, so that
  // an access held across a core reset is carried out after it exactly once.
  // The execution below is cleared by the core reset and restarts from the
  // captured access.
  logic        access_active;
  logic        access_write;
  logic [5:0]  access_address;
  logic [3:0]  access_wdata;
  logic        done_holds;
  logic        accept;
  logic        complete;
  logic        complete_holds;
  logic [31:0] complete_rdata;

  typedef enum logic [1:0] {
    EXECUTE_IDLE,
    EXECUTE_SETTLE,
    EXECUTE_DRAIN,
    EXECUTE_FLUSH
  } execute_state_t;

  execute_state_t execute_state;

  assign accept = request_seen && !access_active && !done_level && !port_reset &&
                  (execute_state == EXECUTE_IDLE);

  always_ff @(posedge clk) begin
    if (port_reset) begin
      access_active <= 1'b0;
      done_level    <= 1'b0;
      done_holds    <= 1'b0;
    end
    else if (accept) begin
      access_active <= 1'b1;
    end
    else if (access_active && complete) begin
      access_active <= 1'b0;
      done_level    <= 1'b1;
      done_holds    <= complete_holds;
    end
    else if (done_level && !request_seen) begin
      done_level <= 1'b0;
      done_holds <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_wdata   <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_active && complete) begin
      done_rdata <= complete_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Execution
  // --------------------------------------------------------------------------

  logic       start;
  logic       write_control;
  logic       write_flush;
  logic [1:0] settle_count;
  logic       flush_access;

  // Nothing starts or completes in a core reset cycle, so an access that
  // meets the reset is carried out after it. Nothing starts in the cycle
  // after the reset either, or while the register-port reset is active: at
  // power-up the handshake state is arbitrary until that reset has cleared
  // it, and with both resets overlapping it is active by then.
  assign start         = access_active && (execute_state == EXECUTE_IDLE) && !rst &&
                         !core_reset_tail && !port_reset;
  assign write_control = access_write && (access_address == ADDRESS_CONTROL);
  assign write_flush   = access_write && (access_address == ADDRESS_COMMAND) && access_wdata[0];

  // Read value
  logic [31:0] read_value;

  always_comb begin
    case (access_address)
      ADDRESS_CONTROL:     read_value = {28'd0, depth_write, depth_function};
      ADDRESS_STATUS:      read_value = {30'd0, core_idle, sweep_done};
      ADDRESS_QUAD_COUNT:  read_value = quad_count;
      ADDRESS_REFIT_COUNT: read_value = refit_count;
      ADDRESS_MISS_COUNT:  read_value = miss_count;
      ADDRESS_ID:          read_value = BLOCK_ID;
      default:             read_value = 32'd0;
    endcase
  end

  always_comb begin
    complete       = 1'b0;
    complete_holds = 1'b0;
    case (execute_state)
      EXECUTE_IDLE: begin
        complete = start && !write_control && !write_flush;
      end
      EXECUTE_DRAIN: begin
        complete       = core_idle && !flush_access && !rst;
        complete_holds = 1'b1;
      end
      EXECUTE_FLUSH: begin
        complete       = flush_done && !rst;
        complete_holds = 1'b1;
      end
      default: begin
        complete = 1'b0;
      end
    endcase
  end

  assign complete_rdata = access_write ? 32'd0 : read_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      execute_state <= EXECUTE_IDLE;
      settle_count  <= 2'd0;
    end
    else begin
      case (execute_state)
        EXECUTE_IDLE: begin
          settle_count <= 2'd0;
          if (start && (write_control || write_flush)) begin
            execute_state <= EXECUTE_SETTLE;
          end
        end
        EXECUTE_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'(SETTLE_CYCLES - 1)) begin
            execute_state <= EXECUTE_DRAIN;
          end
        end
        EXECUTE_DRAIN: begin
          if (core_idle) begin
            execute_state <= execute_state_t'(flush_access ? EXECUTE_FLUSH : EXECUTE_IDLE);
          end
        end
        default: begin
          if (flush_done) begin
            execute_state <= EXECUTE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      flush_access <= write_flush;
    end
  end

  // CONTROL update at the end of the drain
  always_ff @(posedge clk) begin
    if (rst) begin
      depth_function <= 3'd1;
      depth_write    <= 1'b1;
    end
    else if (execute_state == EXECUTE_DRAIN && core_idle && !flush_access) begin
      depth_function <= access_wdata[2:0];
      depth_write    <= access_wdata[3];
    end
  end

  // Quads stay held until the acknowledged access is withdrawn, so a new
  // CONTROL value applies exactly to quads accepted after reg_ack
  assign hold_quads    = (execute_state != EXECUTE_IDLE) || done_holds;
  assign flush_request = execute_state == EXECUTE_FLUSH;

endmodule
