// ============================================================================
// zrop_plane_fitter.sv  Plane fit and slot choice for a refit
// ============================================================================

module zrop_plane_fitter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Mismatching quad, taken from the W register
  input  logic         start,
  input  logic [71:0]  reference,
  input  logic [15:0]  pass,
  input  logic [1:0]   row,

  // Select mask of the old header
  input  logic [63:0]  old_select,

  // New plane, valid from the second cycle after start
  output logic [35:0]  plane_c,
  output logic [27:0]  plane_a,
  output logic [27:0]  plane_b,
  output logic         fit_ok,

  // Slot choice, valid from the third cycle after start
  output logic         slot_ok,
  output logic         slot,
  output logic [63:0]  new_select
);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic second_stage;
  logic slope_clk;
  logic constant_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_stage <= 1'b0;
    end
    else begin
      second_stage <= start;
    end
  end

  zrop_clock_gate u_slope_gate (
    .clk          (clk),
    .enable       (start),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (slope_clk)
  );

  zrop_clock_gate u_constant_gate (
    .clk          (clk),
    .enable       (second_stage),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (constant_clk)
  );

  // --------------------------------------------------------------------------
  // Slopes
  // --------------------------------------------------------------------------

  // A = 2 (z1 - z0) and B = 2 (z2 - z0), 26 bits signed
  logic signed [25:0] slope_x;
  logic signed [25:0] slope_y;
  logic [23:0]        depth0_q;
  logic [63:0]        written;
  logic [1:0]         row_q;

  logic [23:0] depth0;
  logic [23:0] depth1;
  logic [23:0] depth2;

  assign depth0 = reference[23:0];
  assign depth1 = reference[47:24];
  assign depth2 = reference[71:48];

  always_ff @(posedge slope_clk) begin
    slope_x  <= 26'(signed'({2'b00, depth1}) - signed'({2'b00, depth0})) <<< 1;
    slope_y  <= 26'(signed'({2'b00, depth2}) - signed'({2'b00, depth0})) <<< 1;
    depth0_q <= depth0;
    written  <= 64'(pass) << (16 * row);
    row_q    <= row;
    fit_ok   <= pass[0] & pass[4] & pass[8];
  end

  // --------------------------------------------------------------------------
  // Constant
  // --------------------------------------------------------------------------

  // C = 32 z0 - A x0 - B y0 with x0 = 32 qx + 6 and y0 = 32 qy + 2, that is
  // 32 z0 - 4 A - 2 A - 32 qx A - 2 B - 32 qy B. The five products are
  // subtracted as their complements, and the five ones that this needs sit
  // in the low bits of 32 z0, which are zero.
  logic [35:0] slope_x_wide;
  logic [35:0] slope_y_wide;
  logic [35:0] terms [6];

  assign slope_x_wide = 36'(slope_x);
  assign slope_y_wide = 36'(slope_y);

  assign terms[0] = {7'b0, depth0_q, 5'd5};
  assign terms[1] = ~(slope_x_wide << 2);
  assign terms[2] = ~(slope_x_wide << 1);
  assign terms[3] = ~(row_q[0] ? slope_x_wide << 5 : '0);
  assign terms[4] = ~(slope_y_wide << 1);
  assign terms[5] = ~(row_q[1] ? slope_y_wide << 5 : '0);

  // Three levels of 3:2 compressors leave a sum and a carry, which are
  // registered. The constant is their carry-propagate sum, formed in the
  // cycle in which it is used.
  logic [35:0] level1 [4];
  logic [35:0] level2 [3];
  logic [35:0] constant_sum;
  logic [35:0] constant_carry;

  function automatic logic [71:0] compress(input logic [35:0] first, input logic [35:0] second,
                                           input logic [35:0] third);
    return {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  assign {level1[1], level1[0]} = compress(terms[0], terms[1], terms[2]);
  assign {level1[3], level1[2]} = compress(terms[3], terms[4], terms[5]);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign level2[2]              = level1[3];

  always_ff @(posedge constant_clk) begin
    {constant_carry, constant_sum} <= compress(level2[0], level2[1], level2[2]);
  end

  assign plane_c = constant_sum + constant_carry;

  assign plane_a = 28'(slope_x);
  assign plane_b = 28'(slope_y);

  // --------------------------------------------------------------------------
  // Slot choice
  // --------------------------------------------------------------------------

  // The remaining samples are all that the quad does not write
  logic [63:0] remaining;
  logic        remaining_one;
  logic        remaining_zero;

  assign remaining      = ~written;
  assign remaining_one  = |(old_select & remaining);
  assign remaining_zero = |(~old_select & remaining);

  // The choice is registered: the old select mask is in H1 two cycles
  // after start, and the choice is first used one cycle after that, at
  // the issue of the last expansion row. The new mask takes the
  // registered choice too, as H1 holds the old mask until that issue.
  always_ff @(posedge clk) begin
    slot    <= ~remaining_one;
    slot_ok <= ~remaining_one | ~remaining_zero;
  end

  assign new_select = (old_select & remaining) | (slot ? written : 64'b0);

endmodule
