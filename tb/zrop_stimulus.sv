// ============================================================================
// zrop_stimulus.sv  Quad and tile content generator for the testbench
// ============================================================================

`timescale 1ns/1ps

package zrop_stimulus;

  import zrop_ref_model::*;

  // ==========================================================================
  // Stimulus kinds and tile contents
  // ==========================================================================

  localparam int KIND_HOLD     = 0;
  localparam int KIND_CHANGE   = 1;
  localparam int KIND_PLANE    = 2;
  localparam int KIND_RANDOM   = 3;
  localparam int KIND_RANGE    = 4;

  typedef struct {
    logic [21:0]   tile;
    logic [1:0]    row;
    int            kind;
    logic [15:0]   coverage;
    int            gap;
    logic [7:0]    batch;
    bit            refit_first;
    bit            refit_second;
    int            target;
  } plan_t;

  localparam int CONTENT_ONE_PLANE  = 0;
  localparam int CONTENT_TWO_PLANES = 1;
  localparam int CONTENT_EXPANDED   = 2;
  localparam int CONTENT_FAR        = 3;
  localparam int CONTENT_PLANE_ONE  = 4;

  class stimulus;

    // A random float among those within a few ulp that convert to the depth
    function logic [31:0] depth_to_fp32(int unsigned depth);
      logic [63:0] double_bits;
      logic [31:0] start;
      logic [31:0] found [$];
      int          exponent;
      if (depth == 0) begin
        return 32'h0000_0000;
      end
      if (depth >= DEPTH_MAX) begin
        return 32'h3F80_0000;
      end
      double_bits = $realtobits(real'(depth) / 16777215.0);
      exponent    = int'(double_bits[62:52]) - 1023 + 127;
      start       = {1'b0, exponent[7:0], double_bits[51:29]};
      for (int step = -6; step <= 6; step++) begin
        if (fp32_to_depth(start + 32'(step)) == 24'(depth)) begin
          found.push_back(start + 32'(step));
        end
      end
      if (found.size() == 0) begin
        error($sformatf("no FP32 value found for depth %0d", depth));
        return start;
      end
      return found[random_below(found.size())];
    endfunction

    // Floats for the depth, special encodings included at the two ends
    function logic [31:0] depth_to_any_fp32(int unsigned depth);
      if (depth == 0 && chance(50)) begin
        case (random_below(8))
          0:       return 32'h8000_0000;
          1:       return 32'h7FC0_0000;
          2:       return 32'hFFFF_FFFF;
          3:       return 32'h7F80_0001;
          4:       return 32'hFF80_0000;
          5:       return 32'h0000_0001 + 32'(random_below(32'h007F_FFFE));
          6:       return 32'hBF80_0000 | 32'(random_below(32'h0080_0000));
          default: return 32'h3000_0000;
        endcase
      end
      if (depth == DEPTH_MAX && chance(50)) begin
        case (random_below(4))
          0:       return 32'h7F80_0000;
          1:       return 32'h3FC0_0000;
          2:       return 32'h7F7F_FFFF;
          default: return 32'h3F80_0000 + 32'(random_below(32'h3F00_0000));
        endcase
      end
      return depth_to_fp32(depth);
    endfunction

    function int unsigned random_depth();
      case (random_below(6))
        0:       return 0;
        1:       return DEPTH_MAX;
        2:       return random_below(256);
        3:       return DEPTH_MAX - random_below(256);
        default: return random_below(DEPTH_MAX + 1);
      endcase
    endfunction

    // A plane that gives a depth in range at every sample of the tile
    function plane_t random_plane(int steepness);
      plane_t  plane;
      longint  low;
      longint  high;
      longint  value;
      longint  span;
      for (int attempt = 0; attempt < 20; attempt++) begin
        case (steepness)
          0: begin
            plane.a = 0;
            plane.b = 0;
          end
          1: begin
            plane.a = longint'(random_range(-4096, 4096));
            plane.b = longint'(random_range(-4096, 4096));
          end
          default: begin
            plane.a = longint'(random_range(-(1 << 22), 1 << 22));
            plane.b = longint'(random_range(-(1 << 22), 1 << 22));
          end
        endcase
        low  = 64'h7FFF_FFFF_FFFF_FFFF;
        high = -64'sh7FFF_FFFF_FFFF_FFFF;
        for (int k = 0; k < 64; k++) begin
          value = plane.a * longint'(sample_x(k)) + plane.b * longint'(sample_y(k));
          if (value < low) begin
            low = value;
          end
          if (value > high) begin
            high = value;
          end
        end
        low  = -16 - low;
        high = (longint'(1) << 29) - 17 - high;
        if (low <= high) begin
          span = high - low;
          case (random_below(4))
            0:       plane.c = low;
            1:       plane.c = high;
            default: plane.c = low + longint'(random64() % longint'(span + 1));
          endcase
          if (plane_fits_header(plane)) begin
            return plane;
          end
        end
      end
      plane.a = 0;
      plane.b = 0;
      plane.c = 32 * longint'(DEPTH_MAX);
      return plane;
    endfunction

    function void tile_content(int content, output header_t header, output tile_depths_t data);
      plane_t       plane0;
      plane_t       plane1;
      logic [63:0]  select;
      data = '0;
      if (content == CONTENT_EXPANDED) begin
        for (int k = 0; k < 64; k++) begin
          data[k] = 24'(random_depth());
        end
        header = {6'(random64()), 2'd1, 56'(random64()), random64(), random64(), random64()};
        return;
      end
      if (content == CONTENT_FAR) begin
        plane0.a = 0;
        plane0.b = 0;
        plane0.c = 32 * longint'(DEPTH_MAX);
      end
      else begin
        plane0 = random_plane(random_below(3));
      end
      plane1 = random_plane(random_below(3));
      case (content)
        CONTENT_TWO_PLANES: select = random64();
        CONTENT_PLANE_ONE:  select = '1;
        default:            select = '0;
      endcase
      header = compressed_header(plane0, plane1, select);
      header[255:250] = 6'(random64());
    endfunction

    function logic [23:0] candidate_depth(logic [23:0] z);
      longint value;
      case (random_below(10))
        0, 1, 2:    return 24'(random_depth());
        3, 4, 5, 6: value = longint'(z) + longint'(random_range(-64, 64));
        7, 8:       value = longint'(z) + longint'(random_range(-200000, 200000));
        default:    return z;
      endcase
      if (value < 0) begin
        value = 0;
      end
      if (value > longint'(DEPTH_MAX)) begin
        value = DEPTH_MAX;
      end
      return value[23:0];
    endfunction

    // Fails the test, or passes with the stored depth, so nothing changes
    function logic [23:0] hold_depth(logic [23:0] z);
      logic [23:0] d;
      if (!model.depth_write) begin
        return candidate_depth(z);
      end
      for (int attempt = 0; attempt < 4; attempt++) begin
        d = candidate_depth(z);
        if (!depth_pass(model.depth_function, d, z)) begin
          return d;
        end
      end
      return z;
    endfunction

    function logic [23:0] change_depth(logic [23:0] z);
      logic [23:0] d;
      for (int attempt = 0; attempt < 8; attempt++) begin
        d = candidate_depth(z);
        if (depth_pass(model.depth_function, d, z) && d != z) begin
          return d;
        end
      end
      return candidate_depth(z);
    endfunction

    function logic [31:0] random_float();
      case (random_below(12))
        0:       return 32'(random64());
        1:       return 32'h7FC0_0000 | 32'(random_below(1 << 22));
        2:       return 32'h7F80_0000;
        3:       return 32'hFF80_0000;
        4:       return 32'h8000_0000;
        5:       return 32'(random_below(32'h0080_0000));
        6:       return 32'h3F80_0000 + 32'(random_below(32'h0100_0000));
        7:       return 32'h3F80_0000;
        8:       return 32'h8000_0000 | 32'(random64());
        default: return depth_to_fp32(random_depth());
      endcase
    endfunction

    // Depths on a plane fitted from samples 0, 4 and 8 that pass everywhere
    function bit plane_depths(tile_record record, int row, output quad_depths_t depths);
      plane_t       plane;
      longint       z0;
      longint       z1;
      longint       z2;
      longint       value;
      longint       low;
      longint       high;
      logic [23:0]  z;
      bit           good;
      bit           changed;
      int           margin;
      depths = '0;
      if (!model.depth_write || model.depth_function == FUNC_NEVER || model.depth_function == FUNC_EQUAL) begin
        return 0;
      end
      low  = DEPTH_MAX;
      high = 0;
      for (int i = 0; i < 16; i++) begin
        z = record.depths[16 * row + i];
        if (z < low) begin
          low = z;
        end
        if (z > high) begin
          high = z;
        end
      end
      for (int attempt = 0; attempt < 32; attempt++) begin
        margin = random_range(4, 3000);
        case (model.depth_function)
          FUNC_LESS, FUNC_LEQUAL:     z0 = low - margin;
          FUNC_GREATER, FUNC_GEQUAL:  z0 = high + margin;
          default:                    z0 = random_depth();
        endcase
        z1 = z0 + random_range(-margin / 8, margin / 8);
        z2 = z0 + random_range(-margin / 8, margin / 8);
        if (attempt > 24) begin
          z1 = z0;
          z2 = z0;
        end
        plane   = fit_plane(row, z0, z1, z2);
        good    = plane_fits_header(plane);
        changed = 0;
        for (int i = 0; i < 16; i++) begin
          value = plane_value(plane, 16 * row + i);
          z     = record.depths[16 * row + i];
          if (!in_range(value) || !depth_pass(model.depth_function, value[23:0], z)) begin
            good = 0;
          end
          else begin
            depths[i] = value[23:0];
            if (value[23:0] != z) begin
              changed = 1;
            end
          end
        end
        if (good && changed) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Depths on a fitted plane that leaves 0 to 2^24 - 1 at sample target
    // alone. That sample gets the low 24 bits of the plane value, so only the
    // range check tells it from a match.
    function bit range_depths(int row, int target, output quad_depths_t depths);
      plane_t  plane;
      longint  z0;
      longint  z1;
      longint  z2;
      longint  value;
      bit      good;
      depths = '0;
      for (int attempt = 0; attempt < 20000; attempt++) begin
        z0 = chance(50) ? longint'(DEPTH_MAX) - random_below(4000) : longint'(random_below(4000));
        z1 = z0 + random_range(-9000, 9000);
        z2 = z0 + random_range(-9000, 9000);
        if (!in_range(z1) || !in_range(z2)) begin
          continue;
        end
        plane = fit_plane(row, z0, z1, z2);
        good  = 1;
        for (int i = 0; i < 16 && good; i++) begin
          value     = plane_value(plane, 16 * row + i);
          good      = in_range(value) == (i != target);
          depths[i] = value[23:0];
        end
        if (good) begin
          return 1;
        end
      end

      // Some targets need slopes in a narrow cone that random draws rarely
      // hit, so a fixed sweep follows. A plane's value is z0 plus an offset
      // that does not depend on z0, so z0 places the target alone just
      // outside the range wherever its offset is the row's strict maximum or
      // minimum.
      for (int step1 = -90; step1 <= 90; step1++) begin
        for (int step2 = -90; step2 <= 90; step2++) begin
          longint offset;
          longint target_offset;
          bit     above;
          bit     below;
          plane         = fit_plane(row, 0, longint'(100 * step1), longint'(100 * step2));
          target_offset = plane_value(plane, 16 * row + target);
          above         = 1;
          below         = 1;
          for (int i = 0; i < 16; i++) begin
            offset = plane_value(plane, 16 * row + i);
            if (i != target && offset >= target_offset) begin
              above = 0;
            end
            if (i != target && offset <= target_offset) begin
              below = 0;
            end
          end
          if (!above && !below) begin
            continue;
          end
          z0 = above ? longint'(DEPTH_MAX) + 1 - target_offset : -1 - target_offset;
          z1 = z0 + 100 * step1;
          z2 = z0 + 100 * step2;
          if (!in_range(z0) || !in_range(z1) || !in_range(z2)) begin
            continue;
          end
          plane = fit_plane(row, z0, z1, z2);
          good  = 1;
          for (int i = 0; i < 16 && good; i++) begin
            value     = plane_value(plane, 16 * row + i);
            good      = in_range(value) == (i != target);
            depths[i] = value[23:0];
          end
          if (good) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function logic [15:0] random_coverage();
      case (random_below(6))
        0:       return 16'(random64());
        1:       return 16'(random64()) | 16'(random64());
        default: return 16'hFFFF;
      endcase
    endfunction

    function quad_word_t resolve(plan_t entry, logic [23:0] tag);
      tile_record    record;
      quad_floats_t  floats;
      quad_depths_t  depths;
      logic [23:0]   z;
      int            row;
      int            kind;
      row    = int'(entry.row);
      kind   = entry.kind;
      record = model.record(entry.tile);

      // A plane quad that no plane can serve becomes a plain change
      if (kind == KIND_PLANE && plane_depths(record, row, depths)) begin
        for (int i = 0; i < 16; i++) begin
          floats[i] = depth_to_fp32(depths[i]);
        end
      end
      else if (kind == KIND_RANGE) begin
        if (!range_depths(row, entry.target, depths)) begin
          error($sformatf("no plane found that leaves the range at sample %0d alone", entry.target));
        end
        for (int i = 0; i < 16; i++) begin
          floats[i] = depth_to_fp32(depths[i]);
        end
      end
      else if (kind == KIND_RANDOM) begin
        for (int i = 0; i < 16; i++) begin
          floats[i] = random_float();
        end
      end
      else begin
        for (int i = 0; i < 16; i++) begin
          z         = record.depths[16 * row + i];
          floats[i] = depth_to_any_fp32(kind == KIND_HOLD ? hold_depth(z) : change_depth(z));
        end
      end
      return {tag, entry.tile, entry.row[1], entry.row[0], entry.coverage, floats};
    endfunction

  endclass

  stimulus generator;

endpackage
