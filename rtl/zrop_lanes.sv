// ============================================================================
// zrop_lanes.sv  Plane evaluation lanes
// ============================================================================

module zrop_lanes #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // E0 input register
  input  logic          load,
  input  logic [183:0]  load_planes,
  input  logic [15:0]   load_select,
  input  logic [1:0]    load_row,

  // Stage control
  input  logic          stage1_load,

  // Result, held for C
  output logic [383:0]  depth,
  output logic [15:0]   in_range
);

  localparam int HALVES = 16 / LANES;
  localparam int GROUPS = LANES / 4;

  // Sample position within the quad, in 1/16 pixel
  function automatic int sample_x(input int sample);
    int offset;
    case (sample % 4)
      0:       offset = -2;
      1:       offset = 6;
      2:       offset = -6;
      default: offset = 2;
    endcase
    return 16 * ((sample / 4) % 2) + 8 + offset;
  endfunction

  function automatic int sample_y(input int sample);
    int offset;
    case (sample % 4)
      0:       offset = -6;
      1:       offset = -2;
      2:       offset = 2;
      default: offset = 6;
    endcase
    return 16 * (sample / 8) + 8 + offset;
  endfunction

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // Both planes' constants take C + 16 and the quad's offset here, in H1,
  // so that each lane adds only its own A x + B y. Each is kept as a sum
  // and a carry, so that H1 has no carry chain, and the 16 sits in the
  // five zero bits of the x offset.
  logic [75:0] bases [2];

  for (genvar plane = 0; plane < 2; plane++) begin : g_base
    localparam int FIELDS = 92 * plane;

    logic [37:0] constant;
    logic [37:0] x_offset;
    logic [37:0] y_offset;

    assign constant = 38'(signed'(load_planes[FIELDS +: 36]));
    assign x_offset = (load_row[0] ? 38'(signed'(load_planes[FIELDS + 36 +: 28])) << 5 : '0) | 38'd16;
    assign y_offset = load_row[1] ? 38'(signed'(load_planes[FIELDS + 64 +: 28])) << 5 : '0;

    assign bases[plane] = {((constant & x_offset) | (constant & y_offset) | (x_offset & y_offset)) << 1,
                           constant ^ x_offset ^ y_offset};
  end

  logic         input_clk;
  logic [151:0] bases_q;
  logic [111:0] slopes_q;
  logic [15:0]  select_q;

  // The gate is the load enable of the input register
  zrop_clock_gate u_input_gate (
    .clk          (clk),
    .enable       (load),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    bases_q  <= {bases[1], bases[0]};
    slopes_q <= {load_planes[183:156], load_planes[155:128], load_planes[91:64], load_planes[63:36]};
    select_q <= load_select;
  end

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------

  logic stage2_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_load <= 1'b0;
    end
    else begin
      stage2_load <= stage1_load;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes, gated in groups of four
  // --------------------------------------------------------------------------

  // Only an 8-lane pass has a second half
  logic              lower_half;
  logic [HALVES-1:0] stage2_enable;

  if (HALVES == 2) begin : g_two_halves
    logic stage1_half;
    logic stage2_half;

    // Copy of the E0 phase kept beside the lanes: 0 after a load, 1 once
    // the first half has been summed
    always_ff @(posedge clk) begin
      if (rst || load) begin
        stage1_half <= 1'b0;
      end
      else if (stage1_load) begin
        stage1_half <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      stage2_half <= stage1_half;
    end

    assign lower_half    = stage1_half;
    assign stage2_enable = {stage2_load & stage2_half, stage2_load & ~stage2_half};
  end
  else begin : g_one_half
    assign lower_half    = 1'b0;
    assign stage2_enable = stage2_load;
  end

  // One gate for the partial sums of a group, one for each half of its
  // results
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic              stage1_clk;
    logic [HALVES-1:0] stage2_clk;

    zrop_clock_gate u_stage1_gate (
      .clk          (clk),
      .enable       (stage1_load),
      .reset_active (rst),
      .scan_en      (scan_en),
      .gated_clk    (stage1_clk)
    );

    for (genvar half = 0; half < HALVES; half++) begin : g_stage2
      zrop_clock_gate u_gate (
        .clk          (clk),
        .enable       (stage2_enable[half]),
        .reset_active (rst),
        .scan_en      (scan_en),
        .gated_clk    (stage2_clk[half])
      );
    end

    for (genvar member = 0; member < 4; member++) begin : g_lane
      localparam int LANE = 4 * group + member;

      logic [3:0]           plane_select;
      logic [24*HALVES-1:0] lane_depth;
      logic [HALVES-1:0]    lane_in_range;

      // The half select is resolved into flops per lane, so the plane
      // muxes ahead of the adders hang off registers. The muxes of the base
      // sum, x, y and the base carry have a copy each, kept apart through
      // synthesis.
      if (HALVES == 2) begin : g_two_halves
        for (genvar copy = 0; copy < 4; copy++) begin : g_copy
          (* keep *)
          always_ff @(posedge clk) begin
            if (load) begin
              plane_select[copy] <= load_select[LANE];
            end
            else if (stage1_load && !lower_half) begin
              plane_select[copy] <= select_q[LANE + LANES];
            end
          end
        end
      end
      else begin : g_one_half
        assign plane_select = {4{select_q[LANE]}};
      end

      zrop_plane_lane #(
        .X_POSITION (sample_x(LANE)),
        .Y_POSITION (sample_y(LANE)),
        .HALVES     (HALVES)
      ) u_lane (
        .stage1_clk   (stage1_clk),
        .stage1_half  (lower_half),
        .stage2_clk   (stage2_clk),
        .plane_select (plane_select),
        .bases        (bases_q),
        .slopes       (slopes_q),
        .depth        (lane_depth),
        .in_range     (lane_in_range)
      );

      for (genvar half = 0; half < HALVES; half++) begin : g_result
        assign depth[24*(LANE + LANES*half) +: 24] = lane_depth[24*half +: 24];
        assign in_range[LANE + LANES*half]         = lane_in_range[half];
      end
    end
  end

endmodule
