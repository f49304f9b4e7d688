// ============================================================================
// zrop_header_cache.sv  Tag and header arrays, H0 and H1 stages
// ============================================================================

module zrop_header_cache (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Next quad for H0
  input  logic          next_valid,
  input  logic [2:0]    next_index,
  input  logic [21:0]   next_tile,
  input  logic [1:0]    next_row,
  output logic          issue_take,

  // Front control
  input  logic          front_hold,
  input  logic          rewind,
  input  logic          h1_release,

  // Refit loop
  input  logic          refit_read,
  input  logic          refit_write,
  input  logic [7:0]    refit_line,
  input  logic [7:0]    refit_write_line,
  input  logic          refit_write_next,
  input  logic [31:0]   refit_tag_word,
  input  logic          refit_expanded,
  input  logic          refit_update,
  input  logic          fit_slot,
  input  logic [35:0]   fit_c,
  input  logic [27:0]   fit_a,
  input  logic [27:0]   fit_b,
  input  logic [63:0]   fit_select,

  // Sweep, misses, evictions and flush
  input  logic          service_read,
  input  logic          service_capture,
  input  logic          service_write_tag,
  input  logic          service_write_header,
  input  logic [7:0]    service_line,
  input  logic [31:0]   service_tag_word,
  input  logic [249:0]  service_header,
  output logic [21:0]   read_tag_word,

  // H1 stage
  output logic          h1_valid,
  output logic [2:0]    h1_index,
  output logic [7:0]    h1_line,
  output logic [13:0]   h1_tag,
  output logic [1:0]    h1_row,
  output logic          h1_hit,
  output logic          h1_expanded,
  output logic [5:0]    h1_slot,
  output logic [249:0]  h1_header
);

  // Tag word: tag 13:0, valid 14, expanded 15, slot 21:16

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  logic        h0_valid;
  logic        h0_fresh;
  logic [2:0]  h0_index;
  logic [7:0]  h0_line;
  logic [13:0] h0_tag;
  logic [1:0]  h0_row;

  // The refit loop goes first, then the service sequencer. H0 reads in
  // every cycle that is left, and a quad whose read was displaced reads
  // again.
  logic service_access;
  logic refit_access;
  logic service_grant;
  logic front_port;
  logic front_read;
  logic h0_stay;
  logic h0_load;
  logic h0_move;

  logic         tag_write;
  logic         header_write;
  logic [7:0]   write_line;
  logic [31:0]  tag_write_data;
  logic [255:0] header_write_data;

  logic         tag_enable;
  logic         header_enable;
  logic [7:0]   array_line;

  assign refit_access   = refit_read | refit_write;
  assign service_access = service_read | service_write_tag | service_write_header;
  assign service_grant  = ~refit_access;
  assign front_port     = ~refit_access & ~service_access;

  assign tag_write      = refit_write | (service_grant & service_write_tag);
  assign header_write   = refit_write | (service_grant & service_write_header);
  assign write_line     = refit_access ? refit_line : service_line;
  assign tag_write_data = refit_write ? refit_tag_word : service_tag_word;

  // Bits 255:250 are kept at zero. The data select is a copy of
  // refit_write, registered here from the refit's next state, so that its
  // 256 loads stay off the state flop.
  logic refit_write_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      refit_write_copy <= 1'b0;
    end
    else begin
      refit_write_copy <= refit_write_next;
    end
  end

  assign header_write_data = refit_write_copy ? {7'b0, refit_expanded, h1_header[247:0]}
                                              : {6'b0, service_header};

  // The front reads whenever a quad is in H0 or arriving, even in a cycle
  // in which H0 empties, so that the enable does not wait for the issue
  // decision
  assign front_read    = front_port & ~rewind & (h0_valid | next_valid);
  assign tag_enable    = front_read | refit_access | (service_grant & (service_read | service_write_tag));
  assign header_enable = front_read | refit_access | (service_grant & (service_read | service_write_header));

  // The issue decision selects the address last
  logic [7:0] held_line;
  logic [7:0] entry_line;

  assign held_line  = front_port ? h0_line : write_line;
  assign entry_line = front_port ? next_tile[7:0] : write_line;
  assign array_line = h0_stay ? held_line : entry_line;

  // --------------------------------------------------------------------------
  // Arrays
  // --------------------------------------------------------------------------

  logic [31:0]  tag_word_out;
  logic [255:0] header_out;

  zrop_sram_256x32 u_tags (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (array_line),
    .write_data (tag_write_data),
    .read_data  (tag_word_out)
  );

  zrop_sram_256x128 u_headers_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (header_enable),
    .write      (header_write),
    .address    (array_line),
    .write_data (header_write_data[127:0]),
    .read_data  (header_out[127:0])
  );

  zrop_sram_256x128 u_headers_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (header_enable),
    .write      (header_write),
    .address    (array_line),
    .write_data (header_write_data[255:128]),
    .read_data  (header_out[255:128])
  );

  assign read_tag_word = tag_word_out[21:0];

  // --------------------------------------------------------------------------
  // H0
  // --------------------------------------------------------------------------

  // The rewind is left out of the move where it makes no difference: the
  // store ignores the take in a rewind, and the header register may take
  // the quad that a rewind stops, because H1 is emptied
  logic h0_advance;

  assign h0_advance = h0_valid & h0_fresh & (~h1_valid | h1_release) & ~front_hold;
  assign h0_move    = h0_advance & ~rewind;
  assign h0_stay    = h0_valid & ~h0_move & ~rewind;
  assign h0_load    = (~h0_valid | h0_move) & next_valid & ~rewind;
  assign issue_take = (~h0_valid | h0_advance) & next_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      h0_valid <= 1'b0;
      h0_fresh <= 1'b0;
    end
    else begin
      h0_valid <= h0_load | h0_stay;
      h0_fresh <= front_read;
    end
  end

  always_ff @(posedge clk) begin
    if (h0_load) begin
      h0_index <= next_index;
      h0_line  <= next_tile[7:0];
      h0_tag   <= next_tile[21:8];
      h0_row   <= next_row;
    end
  end

  // Tag compare, with any write in this cycle bypassed to H1. A write
  // takes rf_line or sv_line, never W's line, so the matches use those.
  logic [31:0]  h0_tag_word;
  logic [249:0] h0_header;
  logic         h0_hit;

  logic [7:0] bypass_line;
  logic [7:0] h0_line_next;
  logic       refit_bypass;
  logic       service_bypass;

  assign bypass_line = refit_write ? refit_write_line : service_line;

  // The refit's match is registered in the cycle before its write. The
  // front is held then, so H0 can only fill from empty.
  assign h0_line_next = (h0_valid || !next_valid) ? h0_line : next_tile[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      refit_bypass <= 1'b0;
    end
    else begin
      refit_bypass <= refit_write_next & (refit_write_line == h0_line_next);
    end
  end

  assign service_bypass = service_grant & service_write_tag & (service_line == h0_line);
  assign h0_tag_word    = (refit_bypass | service_bypass) ? tag_write_data : tag_word_out;
  assign h0_hit         = h0_tag_word[14] & (h0_tag_word[13:0] == h0_tag);

  // Only the refit loop writes a header while a quad can move to H1. A
  // fill writes its header while the missing quad holds H1, so the
  // response is never bypassed.
  assign h0_header = refit_bypass ? {1'b0, refit_expanded, h1_header[247:0]} : header_out[249:0];

  // --------------------------------------------------------------------------
  // H1
  // --------------------------------------------------------------------------

  logic [21:15] h1_state;
  logic         h1_snoop;
  logic         capture;

  // A tag write to the line of a waiting quad updates its copy
  assign h1_snoop = h1_valid & ~h0_move & tag_write & (bypass_line == h1_line);

  always_ff @(posedge clk) begin
    if (rst) begin
      h1_valid <= 1'b0;
      capture  <= 1'b0;
    end
    else begin
      h1_valid <= ~rewind & (h0_move | (h1_valid & ~h1_release));
      capture  <= refit_read | (service_grant & service_read & service_capture);
    end
  end

  always_ff @(posedge clk) begin
    if (h0_move) begin
      h1_index    <= h0_index;
      h1_line     <= h0_line;
      h1_tag      <= h0_tag;
      h1_row      <= h0_row;
      h1_state    <= h0_tag_word[21:15];
      h1_hit      <= h0_hit;
    end
    else if (h1_snoop) begin
      h1_state    <= tag_write_data[21:15];
      h1_hit      <= tag_write_data[14] & (tag_write_data[13:0] == h1_tag);
    end
  end

  // Header register, also the working header of the refit loop. The select
  // mask and each plane have their own clock gate, because a refit update
  // rewrites only one plane.
  logic header_load;
  logic select_clk;
  logic plane0_clk;
  logic plane1_clk;

  assign header_load = h0_advance | capture;

  zrop_clock_gate u_select_gate (
    .clk          (clk),
    .enable       (header_load | refit_update),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (select_clk)
  );

  zrop_clock_gate u_plane0_gate (
    .clk          (clk),
    .enable       (header_load | (refit_update & ~fit_slot)),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (plane0_clk)
  );

  zrop_clock_gate u_plane1_gate (
    .clk          (clk),
    .enable       (header_load | (refit_update & fit_slot)),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (plane1_clk)
  );

  // The data selects come from flops: a capture follows a read of the
  // refit loop or the sequencer, and a refit update happens only while the
  // front is held, when H0 cannot move. The gates pick the cycle.
  logic [249:0] header_in;
  logic [1:0]   h1_format;
  logic [63:0]  h1_select;
  logic [91:0]  h1_plane0;
  logic [91:0]  h1_plane1;
  logic         fit_in;

  assign header_in = capture ? header_out[249:0] : h0_header;
  assign fit_in    = front_hold & ~capture;

  always_ff @(posedge select_clk) begin
    if (fit_in) begin
      h1_select <= fit_select;
    end
    else begin
      h1_format <= header_in[249:248];
      h1_select <= header_in[63:0];
    end
  end

  always_ff @(posedge plane0_clk) begin
    h1_plane0 <= fit_in ? {fit_b, fit_a, fit_c} : header_in[155:64];
  end

  always_ff @(posedge plane1_clk) begin
    h1_plane1 <= fit_in ? {fit_b, fit_a, fit_c} : header_in[247:156];
  end

  assign h1_header = {h1_format, h1_plane1, h1_plane0, h1_select};

  assign h1_expanded = h1_state[15];
  assign h1_slot     = h1_state[21:16];

endmodule
