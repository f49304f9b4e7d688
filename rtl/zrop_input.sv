// ============================================================================
// zrop_input.sv  Quad port register and depth conversion
// ============================================================================

module zrop_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Quad port
  input  logic         accept_enable,
  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [575:0] quad_data,

  // Quad entry to the FIFO, one a cycle without back-pressure
  output logic         write_valid,
  output logic [447:0] write_entry,

  // Quads taken by the core from the FIFO's F register
  input  logic         quad_out_valid,
  input  logic         quad_out_ready,
  output logic         input_empty
);

  // --------------------------------------------------------------------------
  // Occupancy and quad_ready
  // --------------------------------------------------------------------------

  // held counts every accepted quad that the core has not taken, from I0 to
  // the F register. It never exceeds the 128 FIFO entries, so the stages
  // behind the port never stall.
  localparam int CAPACITY = 128;

  logic       accept;
  logic       take;
  logic [7:0] held;
  logic       ready_q;

  assign quad_ready = ready_q & accept_enable & ~rst;
  assign accept     = quad_valid & quad_ready;
  assign take       = quad_out_valid & quad_out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 8'd0;
    end
    else if (accept && !take) begin
      held <= held + 8'd1;
    end
    else if (take && !accept) begin
      held <= held - 8'd1;
    end
  end

  // A take frees an entry whatever else happens, so it only ends the path
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
    end
    else if (take) begin
      ready_q <= 1'b1;
    end
    else if (accept) begin
      ready_q <= held < 8'(CAPACITY - 1);
    end
    else begin
      ready_q <= held < 8'(CAPACITY);
    end
  end

  assign input_empty = held == 8'd0;

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------

  logic i0_valid;
  logic i1_valid;
  logic i2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      i0_valid <= 1'b0;
      i1_valid <= 1'b0;
      i2_valid <= 1'b0;
    end
    else begin
      i0_valid <= accept;
      i1_valid <= i0_valid;
      i2_valid <= i1_valid;
    end
  end

  assign write_valid = i2_valid;

  // --------------------------------------------------------------------------
  // Stage data, on the input clock gate
  // --------------------------------------------------------------------------

  // The gate opens on quad_ready rather than on the accept, because
  // quad_valid arrives too late for the gate's enable. I0 then also
  // captures words that are not valid, which i0_valid marks.
  logic stage_clk;

  zrop_clock_gate u_stage_gate (
    .clk          (clk),
    .enable       (quad_ready | i0_valid | i1_valid),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (stage_clk)
  );

  // I0 port register
  logic [575:0] i0_data;

  always_ff @(posedge stage_clk) begin
    i0_data <= quad_data;
  end

  // I1 and I2 carry the fields that need no conversion
  logic [63:0] i1_fields;
  logic [63:0] i2_fields;

  always_ff @(posedge stage_clk) begin
    i1_fields <= i0_data[575:512];
    i2_fields <= i1_fields;
  end

  // Depth converters over I1 and I2
  logic [383:0] i2_depths;

  for (genvar sample = 0; sample < 16; sample++) begin : g_convert
    zrop_depth_convert u_convert (
      .clk       (stage_clk),
      .depth_in  (i0_data[32*sample +: 32]),
      .depth_out (i2_depths[24*sample +: 24])
    );
  end

  assign write_entry = {i2_fields, i2_depths};

endmodule
