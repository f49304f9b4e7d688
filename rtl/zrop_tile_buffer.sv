// ============================================================================
// zrop_tile_buffer.sv  Expanded tile rows and slot table
// ============================================================================

module zrop_tile_buffer (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // E0 row read, granted when no write is pending or presented
  input  logic          read_request,
  input  logic [7:0]    read_address,
  output logic          write_pending,

  // Row for C, captured at the end of E1
  input  logic          capture_row,
  input  logic [7:0]    capture_address,
  input  logic          capture_forward,
  output logic [383:0]  c_row,

  // Expansion rows written from C
  input  logic          expand_write,
  input  logic [7:0]    expand_address,
  input  logic [383:0]  expand_row,

  // W row register
  input  logic          w_load,
  input  logic [383:0]  w_load_row,
  input  logic [7:0]    w_load_address,
  input  logic          w_load_write,
  output logic [71:0]   w_reference,

  // Fill rows
  input  logic          fill_load,
  input  logic [383:0]  fill_row,
  input  logic [7:0]    fill_address,

  // Write-back rows
  input  logic          wb_read,
  input  logic [7:0]    wb_address,
  output logic          wb_grant,
  output logic [383:0]  wb_row,

  // Slot table
  input  logic          alloc_valid,
  input  logic [5:0]    alloc_slot,
  input  logic [7:0]    alloc_line,
  input  logic          free_refit_valid,
  input  logic [5:0]    free_refit_slot,
  input  logic          free_service_valid,
  input  logic [5:0]    free_service_slot,
  input  logic          free_all,
  output logic [5:0]    next_free_slot,
  output logic [6:0]    free_count,
  input  logic [5:0]    probe_next,
  output logic          probe_used,
  output logic [7:0]    probe_line
);

  // --------------------------------------------------------------------------
  // W row register
  // --------------------------------------------------------------------------

  // The W register always holds the newest copy of its row once written,
  // so it can be bypassed to any reader of that row
  logic [383:0] w_row;
  logic [7:0]   w_address;
  logic         w_current;
  logic         w_pending;
  logic         w_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_current <= 1'b0;
      w_pending <= 1'b0;
    end
    else if (w_load) begin
      w_current <= w_load_write;
      w_pending <= w_load_write;
    end
    else if (fill_load) begin
      w_current <= 1'b1;
      w_pending <= 1'b1;
    end
    else begin
      w_pending <= 1'b0;
    end
  end

  zrop_clock_gate u_w_gate (
    .clk          (clk),
    .enable       (w_load | fill_load),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (w_load) begin
      w_row     <= w_load_row;
      w_address <= w_load_address;
    end
    else begin
      w_row     <= fill_row;
      w_address <= fill_address;
    end
  end

  // Samples 0, 4 and 8 for the plane fitter
  assign w_reference = {w_row[215:192], w_row[119:96], w_row[23:0]};

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  // W writes first, then expansion rows, then write-back reads, then E0
  logic         array_enable;
  logic         array_write;
  logic [7:0]   array_address;
  logic [383:0] array_write_data;
  logic [383:0] array_read_data;

  logic read_grant;

  assign write_pending = w_pending;
  assign wb_grant      = wb_read & ~w_pending & ~expand_write;
  assign read_grant    = read_request & ~w_pending & ~expand_write & ~wb_read;

  assign array_enable     = w_pending | expand_write | wb_grant | read_grant;
  assign array_write      = w_pending | expand_write;
  assign array_write_data = w_pending ? w_row : expand_row;

  always_comb begin
    if (w_pending) begin
      array_address = w_address;
    end
    else if (expand_write) begin
      array_address = expand_address;
    end
    else if (wb_read) begin
      array_address = wb_address;
    end
    else begin
      array_address = read_address;
    end
  end

  for (genvar column = 0; column < 6; column++) begin : g_column
    zrop_sram_256x64 u_rows (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (array_enable),
      .write      (array_write),
      .address    (array_address),
      .write_data (array_write_data[64*column +: 64]),
      .read_data  (array_read_data[64*column +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Row registers
  // --------------------------------------------------------------------------

  // A row read before a W write of the same row takes the newer copy: the
  // merged row from C when W is loaded at this edge, else the W register
  logic [383:0] row_q;
  logic         row_clk;
  logic         wb_capture;
  logic         wb_clk;

  zrop_clock_gate u_row_gate (
    .clk          (clk),
    .enable       (capture_row),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (capture_forward) begin
      row_q <= w_load_row;
    end
    else if (w_current && w_address == capture_address) begin
      row_q <= w_row;
    end
    else begin
      row_q <= array_read_data;
    end
  end

  assign c_row = row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_capture <= 1'b0;
    end
    else begin
      wb_capture <= wb_grant;
    end
  end

  zrop_clock_gate u_wb_gate (
    .clk          (clk),
    .enable       (wb_capture),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_row <= array_read_data;
  end

  // --------------------------------------------------------------------------
  // Slot table
  // --------------------------------------------------------------------------

  logic [63:0] slot_used;
  logic [7:0]  slot_line [64];

  always_ff @(posedge clk) begin
    if (rst || free_all) begin
      slot_used <= '0;
    end
    else begin
      if (alloc_valid) begin
        slot_used[alloc_slot] <= 1'b1;
      end
      if (free_refit_valid) begin
        slot_used[free_refit_slot] <= 1'b0;
      end
      if (free_service_valid) begin
        slot_used[free_service_slot] <= 1'b0;
      end
    end
  end

  // Owner lines, one clock gate per slot
  for (genvar slot = 0; slot < 64; slot++) begin : g_slot_line
    logic       line_clk;
    logic [7:0] line_q;

    zrop_clock_gate u_gate (
      .clk          (clk),
      .enable       (alloc_valid & (alloc_slot == 6'(slot))),
      .reset_active (rst),
      .scan_en      (scan_en),
      .gated_clk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= alloc_line;
    end

    assign slot_line[slot] = line_q;
  end

  always_ff @(posedge clk) begin
    if (rst || free_all) begin
      free_count <= 7'd64;
    end
    else begin
      free_count <= free_count - 7'(alloc_valid) + 7'(free_refit_valid) + 7'(free_service_valid);
    end
  end

  // Lowest free slot, found in two levels of eight
  function automatic logic [2:0] first_set(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        index = 3'(bit_index);
      end
    end
    return index;
  endfunction

  logic [63:0] slot_free;
  logic [7:0]  group_free;
  logic [2:0]  free_group;
  logic [7:0]  free_bits;

  assign slot_free = ~slot_used;

  for (genvar group = 0; group < 8; group++) begin : g_free_group
    assign group_free[group] = |slot_free[8*group +: 8];
  end

  assign free_group     = first_set(group_free);
  assign free_bits      = slot_free[8*free_group +: 8];
  assign next_free_slot = {free_group, first_set(free_bits)};

  // Eviction probe, registered for the slot the pointer moves to. It takes
  // this cycle's allocation and frees into account, so it always equals
  // the table entry of the slot it is read for.
  logic probe_alloc;
  logic probe_free;

  assign probe_alloc = alloc_valid & (alloc_slot == probe_next);
  assign probe_free  = (free_refit_valid & (free_refit_slot == probe_next))
                     | (free_service_valid & (free_service_slot == probe_next));

  always_ff @(posedge clk) begin
    if (rst || free_all) begin
      probe_used <= 1'b0;
    end
    else begin
      probe_used <= (slot_used[probe_next] | probe_alloc) & ~probe_free;
    end
  end

  always_ff @(posedge clk) begin
    probe_line <= probe_alloc ? alloc_line : slot_line[probe_next];
  end

endmodule
