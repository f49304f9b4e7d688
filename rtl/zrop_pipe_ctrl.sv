// ============================================================================
// zrop_pipe_ctrl.sv  E0 to W stage control and compare stage
// ============================================================================

module zrop_pipe_ctrl #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst,

  // H1 stage
  input  logic          h1_valid,
  input  logic [2:0]    h1_index,
  input  logic [7:0]    h1_line,
  input  logic [13:0]   h1_tag,
  input  logic [1:0]    h1_row,
  input  logic          h1_hit,
  input  logic          h1_expanded,
  input  logic [5:0]    h1_slot,
  input  logic [63:0]   h1_select,
  output logic          h1_release,
  output logic          miss_wait,

  // Issue conditions
  input  logic          lock_valid,
  input  logic [7:0]    lock_line,
  input  logic          miss_active,
  input  logic [4:0]    mask_free,
  input  logic          slot_available,

  // Row operations of the refit loop
  input  logic          op_valid,
  input  logic          op_verify,
  input  logic [1:0]    op_row,
  input  logic          op_read,
  input  logic [5:0]    op_slot,
  input  logic [7:0]    op_line,
  output logic          op_taken,

  // Lanes
  output logic          lanes_load,
  output logic [15:0]   lanes_select,
  output logic [1:0]    lanes_row,
  output logic          lanes_stage1_load,
  input  logic [383:0]  lanes_depth,
  input  logic [15:0]   lanes_in_range,

  // Tile buffer
  output logic          read_request,
  output logic [7:0]    read_address,
  input  logic          write_pending,
  input  logic          wb_read,
  output logic          capture_row,
  output logic [7:0]    capture_address,
  output logic          capture_forward,
  input  logic [383:0]  c_row,
  output logic          expand_write,
  output logic [7:0]    expand_address,
  output logic          w_load,
  output logic [383:0]  w_load_row,
  output logic [7:0]    w_load_address,
  output logic          w_load_write,
  input  logic [5:0]    next_free_slot,

  // Quad store, read in E1 for C
  output logic          read_load,
  output logic [4:0]    read_entry,
  input  logic [383:0]  c_depth,
  input  logic [15:0]   c_coverage,
  input  logic [23:0]   c_tag,
  output logic          complete,

  // Settings
  input  logic [2:0]    depth_function,
  input  logic          depth_write,

  // Mask queue
  output logic          push_valid,
  output logic [39:0]   push_data,

  // W stage
  output logic          squash,
  output logic          w_valid,
  output logic          w_refit,
  output logic [7:0]    w_line,
  output logic [13:0]   w_tag,
  output logic [1:0]    w_row,
  output logic [5:0]    w_slot,
  output logic [15:0]   w_pass,
  output logic          w_rewrite,

  // Refit results
  output logic          verify_valid,
  output logic          verify_ok,
  output logic          expand_done,
  output logic          busy
);

  localparam int HALVES = 16 / LANES;

  localparam logic [1:0] OP_QUAD   = 2'd0;
  localparam logic [1:0] OP_EXPAND = 2'd1;
  localparam logic [1:0] OP_VERIFY = 2'd2;

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  logic        e0_valid;
  logic [1:0]  e0_op;
  logic [2:0]  e0_index;
  logic [7:0]  e0_line;
  logic [13:0] e0_tag;
  logic [1:0]  e0_row;
  logic        e0_expanded;
  logic [5:0]  e0_slot;
  logic        e0_read;
  logic        e0_phase;

  logic        e1_valid;
  logic [1:0]  e1_op;
  logic [4:0]  e1_entry;
  logic [7:0]  e1_line;
  logic [13:0] e1_tag;
  logic [1:0]  e1_row;
  logic        e1_expanded;
  logic [5:0]  e1_slot;

  logic        c_valid;
  logic        c_quad;
  logic        c_expand;
  logic        c_verify;
  logic        c_on_row;
  logic [7:0]  c_line;
  logic [13:0] c_tag_q;
  logic [1:0]  c_row_q;
  logic        c_expanded;
  logic [5:0]  c_slot;

  logic        w_write;

  // --------------------------------------------------------------------------
  // Issue from H1
  // --------------------------------------------------------------------------

  logic       e0_last;
  logic       e0_advance;
  logic       e0_accept;
  logic       e0_load;
  logic       h1_locked;
  logic       credit_ok;
  logic [1:0] masks_in_flight;
  logic       quad_go;

  assign h1_locked = lock_valid & (lock_line == h1_line);

  // Every quad past H1 has a mask queue entry waiting for it
  assign masks_in_flight = 2'(e0_valid & (e0_op == OP_QUAD))
                         + 2'(e1_valid & (e1_op == OP_QUAD))
                         + 2'(c_quad);
  assign credit_ok       = mask_free > 5'(masks_in_flight);

  // A quad on a compressed tile may start a refit, which needs a free slot
  assign quad_go = h1_valid & h1_hit & ~h1_locked & ~miss_active & ~op_valid & e0_accept & credit_ok
                 & (h1_expanded | slot_available);

  assign h1_release = quad_go & ~squash;
  assign op_taken   = op_valid & e0_accept;
  assign e0_load    = (quad_go | op_taken) & ~squash;

  // A miss or a locked line is served once everything older has left
  assign busy      = e0_valid | e1_valid | c_valid | w_valid;
  assign miss_wait = h1_valid & (~h1_hit | h1_locked) & ~busy;

  // --------------------------------------------------------------------------
  // E0
  // --------------------------------------------------------------------------

  if (HALVES == 2) begin : g_two_phases
    assign e0_last = e0_phase;
  end
  else begin : g_one_phase
    assign e0_last = 1'b1;
  end

  // The tile-buffer row is read in the last E0 cycle. Its grant is formed
  // here from the same flops as in the tile buffer, so that the issue
  // decision does not wait on a round trip.
  logic port_free;

  assign read_request = e0_valid & e0_last & e0_read;
  assign read_address = {e0_slot, e0_row};
  assign port_free    = ~write_pending & ~c_expand & ~wb_read;
  assign e0_advance   = e0_valid & e0_last & (~e0_read | port_free);
  assign e0_accept    = ~e0_valid | e0_advance;

  assign lanes_load        = e0_load;
  assign lanes_row         = op_valid ? op_row : h1_row;
  assign lanes_select      = h1_select[16*lanes_row +: 16];
  assign lanes_stage1_load = e0_valid & (~e0_last | e0_advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      e0_valid <= 1'b0;
      e0_phase <= 1'b0;
    end
    else begin
      e0_valid <= ~squash & (e0_load | (e0_valid & ~e0_advance));
      if (e0_load) begin
        e0_phase <= 1'b0;
      end
      else if (e0_valid && !e0_last) begin
        e0_phase <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (e0_load) begin
      if (op_taken) begin
        e0_op       <= op_verify ? OP_VERIFY : OP_EXPAND;
        e0_line     <= op_line;
        e0_row      <= op_row;
        e0_expanded <= 1'b1;
        e0_slot     <= op_slot;
        e0_read     <= op_read;
      end
      else begin
        e0_op       <= OP_QUAD;
        e0_line     <= h1_line;
        e0_row      <= h1_row;
        e0_expanded <= h1_expanded;
        e0_slot     <= h1_slot;
        e0_read     <= h1_expanded;
      end
      e0_index <= h1_index;
      e0_tag   <= h1_tag;
    end
  end

  // --------------------------------------------------------------------------
  // E1
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
    end
    else begin
      e1_valid <= ~squash & e0_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (e0_advance) begin
      e1_op       <= e0_op;
      e1_entry    <= 5'(1) << e0_index;
      e1_line     <= e0_line;
      e1_tag      <= e0_tag;
      e1_row      <= e0_row;
      e1_expanded <= e0_expanded;
      e1_slot     <= e0_slot;
    end
  end

  // The quad's own fields are read from the store in E1 and held for C
  assign read_load  = e1_valid;
  assign read_entry = e1_entry;

  // Row data for C, with the W row bypassed inside the tile buffer
  assign capture_row     = e1_valid & ((e1_op == OP_VERIFY) | ((e1_op == OP_QUAD) & e1_expanded));
  assign capture_address = {e1_slot, e1_row};

  // --------------------------------------------------------------------------
  // C
  // --------------------------------------------------------------------------

  // The operation is decoded on entry so that every operand select in C
  // comes straight from a flop
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      c_quad   <= 1'b0;
      c_expand <= 1'b0;
      c_verify <= 1'b0;
      c_on_row <= 1'b0;
    end
    else begin
      c_quad   <= ~squash & e1_valid & (e1_op == OP_QUAD);
      c_expand <= ~squash & e1_valid & (e1_op == OP_EXPAND);
      c_verify <= ~squash & e1_valid & (e1_op == OP_VERIFY);
      c_on_row <= ~squash & e1_valid & (e1_op == OP_QUAD) & e1_expanded;
    end
  end

  assign c_valid = c_quad | c_expand | c_verify;

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      c_line     <= e1_line;
      c_tag_q    <= e1_tag;
      c_row_q    <= e1_row;
      c_expanded <= e1_expanded;
      c_slot     <= e1_slot;
    end
  end

  // An expanded-tile quad in C hands its merged row straight to a reader of
  // the same row in E1, because W is loaded at the same edge
  assign capture_forward = c_on_row & ({c_slot, c_row_q} == capture_address);

  // Operands: a quad against its plane or its row. Each sample's select
  // has its own copy of c_on_row, kept through synthesis, so that the 384
  // selects hang off 16 flops instead of one buffer tree.
  logic [15:0]  row_select;
  logic [383:0] stored_depth;
  logic [15:0]  pass;
  logic [383:0] merged_depth;
  logic         changed;

  for (genvar sample = 0; sample < 16; sample++) begin : g_row_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        row_select[sample] <= 1'b0;
      end
      else begin
        row_select[sample] <= ~squash & e1_valid & (e1_op == OP_QUAD) & e1_expanded;
      end
    end

    assign stored_depth[24*sample +: 24] = row_select[sample] ? c_row[24*sample +: 24] : lanes_depth[24*sample +: 24];
  end

  // CONTROL changes only with the pipeline drained, so the compare takes
  // it from a local copy a cycle behind, placed beside the compare
  logic [2:0] function_copy;
  logic       write_copy;

  always_ff @(posedge clk) begin
    function_copy <= depth_function;
    write_copy    <= depth_write;
  end

  zrop_compare u_compare (
    .new_depth      (c_depth),
    .stored_depth   (stored_depth),
    .coverage       (c_coverage),
    .depth_function (function_copy),
    .write_enable   (write_copy),
    .pass           (pass),
    .merged_depth   (merged_depth),
    .changed        (changed)
  );

  // A verification compares a stored row with the new plane on its own,
  // so that no verify select sits ahead of the mask and the W register
  logic [15:0] row_matches;

  for (genvar sample = 0; sample < 16; sample++) begin : g_verify
    assign row_matches[sample] = lanes_in_range[sample] & (c_row[24*sample +: 24] == lanes_depth[24*sample +: 24]);
  end

  // A change on a compressed tile starts the refit loop, a change on an
  // expanded tile rewrites its row in W
  logic c_refit;
  logic c_rewrite;

  assign c_refit   = ~c_expanded & changed;
  assign c_rewrite = c_expanded & changed;

  assign push_valid = c_quad & ~squash;
  assign push_data  = {c_tag, pass};

  assign expand_write   = c_expand;
  assign expand_address = {c_slot, c_row_q};
  assign expand_done    = expand_write;
  assign verify_valid   = c_verify;
  assign verify_ok      = &row_matches;

  // The refit writes the merged row to the free slot it takes
  assign w_load         = push_valid;
  assign w_load_row     = merged_depth;
  assign w_load_address = {c_expanded ? c_slot : next_free_slot, c_row_q};
  assign w_load_write   = changed;

  // --------------------------------------------------------------------------
  // W
  // --------------------------------------------------------------------------

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_refit <= 1'b0;
      w_write <= 1'b0;
    end
    else begin
      w_valid <= push_valid;
      w_refit <= push_valid & c_refit;
      w_write <= push_valid & c_rewrite;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      w_line  <= c_line;
      w_tag   <= c_tag_q;
      w_row   <= c_row_q;
      w_slot  <= w_load_address[7:2];
      w_pass  <= pass;
    end
  end

  // The refit squashes every younger operation in the cycle it enters W
  assign squash = w_refit;

  // The store's completion, which the F register's take waits on, has its
  // own copies of c_quad and w_refit, kept through synthesis
  logic c_quad_store;
  logic w_refit_store;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      c_quad_store  <= 1'b0;
      w_refit_store <= 1'b0;
    end
    else begin
      c_quad_store  <= ~squash & e1_valid & (e1_op == OP_QUAD);
      w_refit_store <= push_valid & c_refit;
    end
  end

  assign complete = c_quad_store & ~w_refit_store;

  // Row rewrite, which marks the tile dirty
  assign w_rewrite = w_valid & w_write;

endmodule
