// ============================================================================
// zrop_plane_lane.sv  Plane evaluation lane
// ============================================================================

module zrop_plane_lane #(
  parameter int X_POSITION = 6,
  parameter int Y_POSITION = 2,
  parameter int HALVES     = 1
) (
  input  logic                 stage1_clk,
  input  logic                 stage1_half,
  input  logic [HALVES-1:0]    stage2_clk,
  input  logic [3:0]           plane_select,
  input  logic [151:0]         bases,
  input  logic [111:0]         slopes,
  output logic [24*HALVES-1:0] depth,
  output logic [HALVES-1:0]    in_range
);

  // 38 bits hold C + A x + B y for every position of the tile
  localparam int WIDTH = 38;

  // E0 adds the base sum and carry, one shifted x slope for each set bit
  // of the x position, one shifted y slope for each set bit of the y
  // position and, at 8 lanes, 16 B for the second half
  localparam int X_TERMS  = $countones(X_POSITION);
  localparam int Y_TERMS  = $countones(Y_POSITION);
  localparam int OPERANDS = 2 + X_TERMS + Y_TERMS + (HALVES == 2 ? 1 : 0);

  function automatic int set_bit(input int value, input int index);
    int count;
    count = 0;
    for (int position = 0; position < 32; position++) begin
      if (value[position]) begin
        if (count == index) begin
          return position;
        end
        count++;
      end
    end
    return 0;
  endfunction

  // Operands left after each level of 3:2 compressors
  function automatic int level_size(input int level);
    int size;
    size = OPERANDS;
    for (int step = 0; step < level; step++) begin
      size = 2 * (size / 3) + size % 3;
    end
    return size;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (level_size(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // --------------------------------------------------------------------------
  // E0: plane select and carry-save sum
  // --------------------------------------------------------------------------

  // The base already holds C + 16 and the quad's offset of 32 in x and y
  logic [WIDTH-1:0]   base_sum;
  logic [WIDTH-1:0]   base_carry;
  logic signed [27:0] x_slope;
  logic signed [27:0] y_slope;
  logic [WIDTH-1:0]   x_wide;
  logic [WIDTH-1:0]   y_wide;

  assign base_sum   = plane_select[0] ? bases[113:76]  : bases[37:0];
  assign base_carry = plane_select[3] ? bases[151:114] : bases[75:38];
  assign x_slope    = plane_select[1] ? slopes[83:56]  : slopes[27:0];
  assign y_slope    = plane_select[2] ? slopes[111:84] : slopes[55:28];

  assign x_wide = WIDTH'(x_slope);
  assign y_wide = WIDTH'(y_slope);

  // E0 ends in sum and carry vectors, and E1 does the only carry-propagate
  // add. Both are taken modulo 2^38, like the sum itself.
  logic [WIDTH-1:0] tree [LEVELS+1][OPERANDS];

  assign tree[0][0] = base_sum;
  assign tree[0][1] = base_carry;

  for (genvar term = 0; term < X_TERMS; term++) begin : g_x_term
    assign tree[0][2 + term] = x_wide << set_bit(X_POSITION, term);
  end

  for (genvar term = 0; term < Y_TERMS; term++) begin : g_y_term
    assign tree[0][2 + X_TERMS + term] = y_wide << set_bit(Y_POSITION, term);
  end

  // The second half of an 8-lane pass lies 16 lower in the quad
  if (HALVES == 2) begin : g_half_term
    assign tree[0][OPERANDS - 1] = stage1_half ? y_wide << 4 : '0;
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SIZE   = level_size(level);
    localparam int GROUPS = SIZE / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_compress
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first  = tree[level][3 * group];
      assign second = tree[level][3 * group + 1];
      assign third  = tree[level][3 * group + 2];

      assign tree[level + 1][2 * group]     = first ^ second ^ third;
      assign tree[level + 1][2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < SIZE; rest++) begin : g_pass
      assign tree[level + 1][rest - GROUPS] = tree[level][rest];
    end
  end

  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;

  always_ff @(posedge stage1_clk) begin
    sum_q   <= tree[LEVELS][0];
    carry_q <= tree[LEVELS][1];
  end

  // --------------------------------------------------------------------------
  // E1: final sum, shift and range
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] total;

  assign total = sum_q + carry_q;

  for (genvar half = 0; half < HALVES; half++) begin : g_output
    logic [23:0] depth_q;
    logic        in_range_q;

    always_ff @(posedge stage2_clk[half]) begin
      depth_q    <= total[28:5];
      in_range_q <= total[WIDTH-1:29] == '0;
    end

    assign depth[24*half +: 24] = depth_q;
    assign in_range[half]       = in_range_q;
  end

endmodule
