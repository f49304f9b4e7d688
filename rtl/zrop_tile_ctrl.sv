// ============================================================================
// zrop_tile_ctrl.sv  Refit loop, misses, evictions, flush and sweep
// ============================================================================

module zrop_tile_ctrl (
  input  logic          clk,
  input  logic          rst,

  // W stage
  input  logic          w_valid,
  input  logic          w_refit,
  input  logic [7:0]    w_line,
  input  logic [13:0]   w_tag,
  input  logic [1:0]    w_row,
  input  logic [5:0]    w_slot,
  input  logic          w_rewrite,

  // Pipeline
  input  logic          pipe_busy,
  input  logic          miss_wait,
  input  logic [7:0]    h1_line,
  input  logic [13:0]   h1_tag,
  input  logic          verify_valid,
  input  logic          verify_ok,
  input  logic          expand_done,
  output logic          op_valid,
  output logic          op_verify,
  output logic [1:0]    op_row,
  output logic          op_read,
  output logic [5:0]    op_slot,
  output logic [7:0]    op_line,
  input  logic          op_taken,
  output logic          front_hold,
  output logic          service_rewind,
  output logic          miss_active,
  output logic          lock_valid,
  output logic [7:0]    lock_line,

  // Plane fitter
  output logic          fit_start,
  input  logic          fit_ok,
  input  logic          slot_ok,
  output logic          refit_update,

  // Header cache
  output logic          refit_read,
  output logic          refit_write,
  output logic [7:0]    refit_line,
  output logic [7:0]    refit_write_line,
  output logic          refit_write_next,
  output logic [31:0]   refit_tag_word,
  output logic          refit_expanded,
  output logic          service_read,
  output logic          service_capture,
  output logic          service_write_tag,
  output logic          service_write_header,
  output logic [7:0]    service_line,
  output logic [31:0]   service_tag_word,
  input  logic [21:0]   read_tag_word,
  input  logic [249:0]  h1_header,

  // Quad store line check
  output logic [7:0]    check_line,
  input  logic          check_hit,

  // Tile buffer
  output logic          alloc_valid,
  output logic [5:0]    alloc_slot,
  output logic [7:0]    alloc_line,
  output logic          free_refit_valid,
  output logic [5:0]    free_refit_slot,
  output logic          free_service_valid,
  output logic [5:0]    free_service_slot,
  output logic          free_all,
  input  logic [5:0]    next_free_slot,
  input  logic [6:0]    free_count,
  output logic [5:0]    probe_next,
  input  logic          probe_used,
  input  logic [7:0]    probe_line,
  output logic          wb_read,
  output logic [7:0]    wb_address,
  input  logic          wb_grant,
  output logic          fill_load,
  output logic [7:0]    fill_address,

  // Memory port
  output logic          cmd_valid,
  output logic [1:0]    cmd_op,
  output logic [21:0]   cmd_tile,
  output logic [255:0]  cmd_header,
  input  logic          cmd_ready,
  output logic          wb_row_valid,
  input  logic          wb_row_ready,
  input  logic          rsp_header_valid,
  input  logic          rsp_expanded,
  output logic          rsp_header_ready,
  input  logic          rsp_row_valid,
  output logic          rsp_row_ready,
  input  logic          requests_empty,

  // Settings
  input  logic          flush_request,
  output logic          flush_done,
  output logic          sweep_done,
  output logic          refit_started,
  output logic          idle
);

  localparam logic [1:0] OP_READ       = 2'd0;
  localparam logic [1:0] OP_WRITE_HDR  = 2'd1;
  localparam logic [1:0] OP_WRITE_TILE = 2'd2;

  // ==========================================================================
  // Refit loop
  // ==========================================================================

  typedef enum logic [2:0] {
    RF_IDLE,
    RF_HEADER,
    RF_EXPAND,
    RF_VERIFY,
    RF_CHECK,
    RF_DRAIN,
    RF_WRITE
  } refit_state_t;

  refit_state_t rf_state;
  logic [7:0]   rf_line;
  logic [13:0]  rf_tag;
  logic [5:0]   rf_slot;
  logic [1:0]   rf_count;
  logic [1:0]   rf_row;
  logic [2:0]   rf_results;
  logic [1:0]   rf_expands;
  logic         rf_all_ok;
  logic         rf_verified;
  logic         rf_start;
  logic         rf_last_op;
  logic         rf_compressed;

  // The next state is decoded into one-hot flags at the edge, so that the
  // header port, the slot table and the issue logic see flops only
  refit_state_t rf_next;
  logic         rf_is_idle;
  logic         rf_is_expand;
  logic         rf_is_verify;
  logic         rf_is_write;

  assign rf_start      = rf_is_idle & w_refit;
  assign rf_last_op    = op_taken & (rf_count == 2'd3);
  assign rf_compressed = rf_verified & rf_all_ok;

  always_comb begin
    rf_next = rf_state;
    case (rf_state)
      RF_IDLE: begin
        if (rf_start) begin
          rf_next = RF_HEADER;
        end
      end
      RF_HEADER: begin
        rf_next = RF_EXPAND;
      end
      RF_EXPAND: begin
        if (rf_last_op) begin
          rf_next = refit_state_t'((fit_ok & slot_ok) ? RF_VERIFY : RF_DRAIN);
        end
      end
      RF_VERIFY: begin
        if (rf_last_op) begin
          rf_next = RF_CHECK;
        end
      end
      RF_CHECK: begin
        if (verify_valid && rf_results == 3'd3) begin
          rf_next = RF_WRITE;
        end
      end
      RF_DRAIN: begin
        if (expand_done && rf_expands == 2'd2) begin
          rf_next = RF_WRITE;
        end
      end
      default: begin
        rf_next = RF_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rf_state     <= RF_IDLE;
      rf_is_idle   <= 1'b1;
      rf_is_expand <= 1'b0;
      rf_is_verify <= 1'b0;
      rf_is_write  <= 1'b0;
    end
    else begin
      rf_state     <= rf_next;
      rf_is_idle   <= rf_next == RF_IDLE;
      rf_is_expand <= rf_next == RF_EXPAND;
      rf_is_verify <= rf_next == RF_VERIFY;
      rf_is_write  <= rf_next == RF_WRITE;
    end
  end

  // Rows are taken from the quad's own row onwards: expansion skips it,
  // verification starts with it because the W register still holds it.
  // rf_row is the row of the next operation and steps with the count.
  always_ff @(posedge clk) begin
    if (rf_start) begin
      rf_line     <= w_line;
      rf_tag      <= w_tag;
      rf_slot     <= w_slot;
      rf_count    <= 2'd1;
      rf_row      <= w_row + 2'd1;
      rf_results  <= 3'd0;
      rf_expands  <= 2'd0;
      rf_all_ok   <= 1'b1;
      rf_verified <= 1'b0;
    end
    else begin
      if (op_taken) begin
        rf_count <= rf_last_op ? 2'd0 : rf_count + 2'd1;
        rf_row   <= rf_row + 2'd1;
      end
      if (rf_is_expand && rf_last_op) begin
        rf_verified <= fit_ok & slot_ok;
      end
      if (verify_valid) begin
        rf_results <= rf_results + 3'd1;
        rf_all_ok  <= rf_all_ok & verify_ok;
      end
      if (expand_done) begin
        rf_expands <= rf_expands + 2'd1;
      end
    end
  end

  assign op_valid  = rf_is_expand | rf_is_verify;
  assign op_verify = rf_is_verify;
  assign op_row    = rf_row;
  assign op_read   = rf_is_verify & (rf_count != 2'd0);
  assign op_slot   = rf_slot;
  assign op_line   = rf_line;

  // The header register is rewritten with the new plane once it has
  // issued the last expansion row
  assign fit_start     = rf_start;
  assign refit_started = rf_start;
  assign refit_update  = rf_is_expand & rf_last_op & fit_ok & slot_ok;

  assign front_hold = ~rf_is_idle & ~rf_is_write;

  assign refit_read       = rf_start;
  assign refit_write      = rf_is_write;

  // The header port's grant to the sequencer is formed here, from the same
  // terms as in the header cache, so that the slot count does not wait on
  // the round trip
  logic service_grant;

  assign service_grant = ~rf_start & ~rf_is_write;
  // The array address takes W's line only for the old-header read at the
  // start, which happens in the idle state. Writes always use rf_line.
  assign refit_line       = rf_is_idle ? w_line : rf_line;
  assign refit_write_line = rf_line;
  assign refit_write_next = rf_next == RF_WRITE;
  assign refit_expanded   = ~rf_compressed;
  assign refit_tag_word   = {10'b0, rf_slot, ~rf_compressed, 1'b1, rf_tag};

  assign free_refit_valid = rf_is_write & rf_compressed;
  assign free_refit_slot  = rf_slot;

  // ==========================================================================
  // Service sequencer
  // ==========================================================================

  typedef enum logic [4:0] {
    SV_SWEEP,
    SV_IDLE,
    SV_EVICT_SCAN,
    SV_EVICT_READ,
    SV_EVICT_DECIDE,
    SV_MISS_READ,
    SV_MISS_DECIDE,
    SV_MISS_REQUEST,
    SV_MISS_WAIT,
    SV_MISS_ROWS,
    SV_FLUSH_READ,
    SV_FLUSH_DECIDE,
    SV_FLUSH_NEXT,
    SV_FLUSH_DRAIN,
    SV_WB_CMD,
    SV_WB_READ,
    SV_WB_CAPTURE,
    SV_WB_SEND,
    SV_RELEASE
  } service_state_t;

  typedef enum logic [1:0] {
    JOB_EVICT,
    JOB_MISS,
    JOB_FLUSH
  } service_job_t;

  service_state_t sv_state;
  service_state_t sv_next;
  logic           sv_is_sweep;
  logic           sv_is_idle;
  logic           sv_is_evict_scan;
  logic           sv_is_evict_read;
  logic           sv_is_miss_read;
  logic           sv_is_miss_request;
  logic           sv_is_miss_wait;
  logic           sv_is_miss_rows;
  logic           sv_is_flush_read;
  logic           sv_is_flush_next;
  logic           sv_is_flush_drain;
  logic           sv_is_wb_cmd;
  logic           sv_is_wb_send;
  logic           sv_is_release;
  service_job_t   sv_job;
  logic [7:0]     sv_line;
  logic [13:0]    sv_tag;
  logic [5:0]     sv_slot;
  logic [1:0]     sv_row;
  logic [1:0]     sv_op;
  logic           sv_victim_expanded;
  logic [13:0]    miss_tag;
  logic [5:0]     fill_slot;
  logic [5:0]     evict_pointer;
  logic           lock;
  logic           flush_armed;

  logic sv_invalidate;
  logic sv_install;

  logic rsp_header_move;
  logic rsp_row_move;

  // A miss starts only with the refit loop idle and the pipeline empty, so
  // no refit holds the header port while the response is taken
  assign rsp_header_ready = sv_is_miss_wait;
  assign rsp_header_move  = rsp_header_valid & rsp_header_ready;
  assign rsp_row_ready    = sv_is_miss_rows;
  assign rsp_row_move     = rsp_row_valid & rsp_row_ready;

  // Dirty bits, kept in flops so that a row rewrite takes no cycle of the
  // tag array. Only a fill clears them.
  logic [255:0] dirty;

  always_ff @(posedge clk) begin
    if (rst) begin
      dirty <= '0;
    end
    else begin
      if (w_rewrite) begin
        dirty[w_line] <= 1'b1;
      end
      if (refit_write) begin
        dirty[rf_line] <= 1'b1;
      end
      if (rsp_header_move) begin
        dirty[sv_line] <= 1'b0;
      end
    end
  end

  // Tag word of the line read in the previous cycle
  logic        word_valid;
  logic        word_dirty;
  logic        word_expanded;
  logic [5:0]  word_slot;
  logic [13:0] word_tag;

  assign word_tag      = read_tag_word[13:0];
  assign word_valid    = read_tag_word[14];
  assign word_dirty    = dirty[sv_line];
  assign word_expanded = read_tag_word[15];
  assign word_slot     = read_tag_word[21:16];

  // An expanded tile may be evicted when no quad, W write or refit is on
  // its line
  logic candidate;

  // The probe result is registered in the tile buffer, so it is asked for
  // the slot the pointer holds in the next cycle
  assign probe_next = sv_is_evict_scan ? evict_pointer + 6'd1 : evict_pointer;
  assign check_line = probe_line;
  assign candidate  = probe_used & ~check_hit & ~(w_valid & (w_line == probe_line))
                    & ~(~rf_is_idle & (rf_line == probe_line));

  // Next state, decoded into one-hot flags at the edge like the refit loop
  always_comb begin
    sv_next = sv_state;
    case (sv_state)
      SV_SWEEP: begin
        if (service_grant && sv_line == 8'd255) begin
          sv_next = SV_IDLE;
        end
      end
      SV_IDLE: begin
        if (flush_request && flush_armed && rf_is_idle) begin
          sv_next = SV_FLUSH_READ;
        end
        else if (free_count < 7'd2) begin
          sv_next = SV_EVICT_SCAN;
        end
        else if (miss_wait && rf_is_idle) begin
          sv_next = SV_MISS_READ;
        end
      end

      // Eviction
      SV_EVICT_SCAN: begin
        if (free_count >= 7'd2) begin
          sv_next = SV_IDLE;
        end
        else if (candidate) begin
          sv_next = SV_EVICT_READ;
        end
      end
      SV_EVICT_READ: begin
        if (service_grant) begin
          sv_next = SV_EVICT_DECIDE;
        end
      end
      SV_EVICT_DECIDE: begin
        sv_next = service_state_t'(word_dirty ? SV_WB_CMD : SV_RELEASE);
      end

      // Miss
      SV_MISS_READ: begin
        if (service_grant) begin
          sv_next = SV_MISS_DECIDE;
        end
      end
      SV_MISS_DECIDE: begin
        sv_next = service_state_t'((word_valid & word_dirty) ? SV_WB_CMD : SV_RELEASE);
      end
      SV_MISS_REQUEST: begin
        if (cmd_ready) begin
          sv_next = SV_MISS_WAIT;
        end
      end
      SV_MISS_WAIT: begin
        if (rsp_header_move) begin
          sv_next = service_state_t'(rsp_expanded ? SV_MISS_ROWS : SV_IDLE);
        end
      end
      SV_MISS_ROWS: begin
        if (rsp_row_move && sv_row == 2'd3) begin
          sv_next = SV_IDLE;
        end
      end

      // Flush
      SV_FLUSH_READ: begin
        if (service_grant) begin
          sv_next = SV_FLUSH_DECIDE;
        end
      end
      SV_FLUSH_DECIDE: begin
        if (word_valid && word_dirty) begin
          sv_next = SV_WB_CMD;
        end
        else if (word_valid) begin
          sv_next = SV_RELEASE;
        end
        else begin
          sv_next = SV_FLUSH_NEXT;
        end
      end
      SV_FLUSH_NEXT: begin
        sv_next = service_state_t'(sv_line == 8'd255 ? SV_FLUSH_DRAIN : SV_FLUSH_READ);
      end
      SV_FLUSH_DRAIN: begin
        if (requests_empty) begin
          sv_next = SV_IDLE;
        end
      end

      // Write-back
      SV_WB_CMD: begin
        if (cmd_ready) begin
          sv_next = service_state_t'(sv_op == OP_WRITE_TILE ? SV_WB_READ : SV_RELEASE);
        end
      end
      SV_WB_READ: begin
        if (wb_grant) begin
          sv_next = SV_WB_CAPTURE;
        end
      end
      SV_WB_CAPTURE: begin
        sv_next = SV_WB_SEND;
      end
      SV_WB_SEND: begin
        if (wb_row_ready) begin
          sv_next = service_state_t'(sv_row == 2'd3 ? SV_RELEASE : SV_WB_READ);
        end
      end

      // Invalidate and free
      SV_RELEASE: begin
        if (sv_job == JOB_MISS) begin
          sv_next = SV_MISS_REQUEST;
        end
        else if (service_grant) begin
          sv_next = service_state_t'(sv_job == JOB_FLUSH ? SV_FLUSH_NEXT : SV_IDLE);
        end
      end

      default: begin
        sv_next = SV_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sv_state           <= SV_SWEEP;
      sv_is_sweep        <= 1'b1;
      sv_is_idle         <= 1'b0;
      sv_is_evict_scan   <= 1'b0;
      sv_is_evict_read   <= 1'b0;
      sv_is_miss_read    <= 1'b0;
      sv_is_miss_request <= 1'b0;
      sv_is_miss_wait    <= 1'b0;
      sv_is_miss_rows    <= 1'b0;
      sv_is_flush_read   <= 1'b0;
      sv_is_flush_next   <= 1'b0;
      sv_is_flush_drain  <= 1'b0;
      sv_is_wb_cmd       <= 1'b0;
      sv_is_wb_send      <= 1'b0;
      sv_is_release      <= 1'b0;
      sv_job             <= JOB_EVICT;
      sv_line            <= 8'd0;
      evict_pointer      <= 6'd0;
      lock               <= 1'b0;
      sweep_done         <= 1'b0;
      flush_armed        <= 1'b1;
      wb_read            <= 1'b0;
      free_all           <= 1'b0;
    end
    else begin
      sv_state           <= sv_next;
      sv_is_sweep        <= sv_next == SV_SWEEP;
      sv_is_idle         <= sv_next == SV_IDLE;
      sv_is_evict_scan   <= sv_next == SV_EVICT_SCAN;
      sv_is_evict_read   <= sv_next == SV_EVICT_READ;
      sv_is_miss_read    <= sv_next == SV_MISS_READ;
      sv_is_miss_request <= sv_next == SV_MISS_REQUEST;
      sv_is_miss_wait    <= sv_next == SV_MISS_WAIT;
      sv_is_miss_rows    <= sv_next == SV_MISS_ROWS;
      sv_is_flush_read   <= sv_next == SV_FLUSH_READ;
      sv_is_flush_next   <= sv_next == SV_FLUSH_NEXT;
      sv_is_flush_drain  <= sv_next == SV_FLUSH_DRAIN;
      sv_is_wb_cmd       <= sv_next == SV_WB_CMD;
      sv_is_wb_send      <= sv_next == SV_WB_SEND;
      sv_is_release      <= sv_next == SV_RELEASE;

      if (!flush_request) begin
        flush_armed <= 1'b1;
      end

      // The slots are freed in the first drain cycle, from a flop, because
      // the slot table's reset fans out to every slot
      free_all <= sv_is_flush_next & (sv_line == 8'd255);

      case (sv_state)
        SV_SWEEP: begin
          if (service_grant) begin
            sv_line <= sv_line + 8'd1;
            if (sv_line == 8'd255) begin
              sweep_done <= 1'b1;
            end
          end
        end

        SV_IDLE: begin
          if (flush_request && flush_armed && rf_is_idle) begin
            sv_job  <= JOB_FLUSH;
            sv_line <= 8'd0;
          end
          else if (free_count < 7'd2) begin
            sv_job <= JOB_EVICT;
          end
          else if (miss_wait && rf_is_idle) begin
            sv_job   <= JOB_MISS;
            sv_line  <= h1_line;
            miss_tag <= h1_tag;
          end
        end

        // Eviction. The locked line has a register of its own, equal to
        // sv_line while the lock is held, so that the issue check in H1
        // does not wait on the fanout of sv_line.
        SV_EVICT_SCAN: begin
          evict_pointer <= evict_pointer + 6'd1;
          if (free_count < 7'd2 && candidate) begin
            sv_line   <= probe_line;
            sv_slot   <= evict_pointer;
            lock      <= 1'b1;
            lock_line <= probe_line;
          end
        end
        SV_EVICT_DECIDE: begin
          sv_tag <= word_tag;
          sv_op  <= OP_WRITE_TILE;
        end

        // Miss: victim, READ and fill
        SV_MISS_DECIDE: begin
          sv_tag             <= word_tag;
          sv_slot            <= word_slot;
          sv_victim_expanded <= word_valid & word_expanded;
          sv_op              <= word_expanded ? OP_WRITE_TILE : OP_WRITE_HDR;
        end
        SV_MISS_REQUEST: begin
          if (cmd_ready) begin
            fill_slot <= next_free_slot;
          end
        end
        SV_MISS_WAIT: begin
          if (rsp_header_move) begin
            sv_row <= 2'd0;
          end
        end
        SV_MISS_ROWS: begin
          if (rsp_row_move) begin
            sv_row <= sv_row + 2'd1;
          end
        end

        // Flush: every line in turn
        SV_FLUSH_DECIDE: begin
          sv_tag  <= word_tag;
          sv_slot <= word_slot;
          sv_op   <= word_expanded ? OP_WRITE_TILE : OP_WRITE_HDR;
        end
        SV_FLUSH_NEXT: begin
          sv_line <= sv_line + 8'd1;
        end
        SV_FLUSH_DRAIN: begin
          if (requests_empty) begin
            flush_armed <= 1'b0;
          end
        end

        // Write-back of the victim
        SV_WB_CMD: begin
          if (cmd_ready) begin
            sv_row  <= 2'd0;
            wb_read <= sv_op == OP_WRITE_TILE;
          end
        end
        SV_WB_READ: begin
          if (wb_grant) begin
            wb_read <= 1'b0;
          end
        end
        SV_WB_SEND: begin
          if (wb_row_ready) begin
            sv_row  <= sv_row + 2'd1;
            wb_read <= sv_row != 2'd3;
          end
        end

        // Invalidate and free
        SV_RELEASE: begin
          if (sv_job != JOB_MISS && service_grant) begin
            lock <= 1'b0;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Service outputs
  // --------------------------------------------------------------------------

  assign sv_invalidate = sv_is_release & (sv_job != JOB_MISS);
  assign sv_install    = sv_is_miss_wait & rsp_header_valid;

  assign service_read         = sv_is_evict_read | sv_is_miss_read | sv_is_flush_read;
  assign service_capture      = ~sv_is_evict_read;
  assign service_write_tag    = sv_is_sweep | sv_invalidate | sv_install;
  assign service_write_header = sv_install;
  assign service_line         = sv_line;
  assign service_tag_word     = sv_install ? {10'b0, fill_slot, rsp_expanded, 1'b1, miss_tag} : 32'd0;

  assign miss_active    = ~sv_is_idle & (sv_job == JOB_MISS);
  assign lock_valid     = lock;
  assign service_rewind = (rsp_header_move & ~rsp_expanded)
                        | (rsp_row_move & (sv_row == 2'd3));

  // The refit takes the slot that W captured, a fill the lowest free slot
  assign alloc_valid = rf_start | (sv_is_miss_request & cmd_ready);
  assign alloc_slot  = rf_start ? w_slot : next_free_slot;
  assign alloc_line  = rf_start ? w_line : sv_line;

  assign free_service_valid = (sv_is_release & (sv_job == JOB_EVICT) & service_grant)
                            | (sv_is_release & (sv_job == JOB_MISS) & sv_victim_expanded)
                            | (rsp_header_move & ~rsp_expanded);
  assign free_service_slot  = sv_is_miss_wait ? fill_slot : sv_slot;

  // wb_read is a flop of the sequencer rather than a state decode, because
  // the E0 row grant and the issue decision behind it wait for it
  assign wb_address   = {sv_slot, sv_row};
  assign wb_row_valid = sv_is_wb_send;
  assign fill_load    = rsp_row_move;
  assign fill_address = {fill_slot, sv_row};

  // Expanded tiles leave with a zero header of format 1
  always_comb begin
    cmd_valid  = 1'b0;
    cmd_op     = OP_READ;
    cmd_tile   = {sv_tag, sv_line};
    cmd_header = '0;
    if (sv_is_wb_cmd) begin
      cmd_valid = 1'b1;
      cmd_op    = sv_op;
      if (sv_op == OP_WRITE_TILE) begin
        cmd_header[248] = 1'b1;
      end
      else begin
        cmd_header[249:0] = h1_header;
      end
    end
    else if (sv_is_miss_request) begin
      cmd_valid = 1'b1;
      cmd_tile  = {miss_tag, sv_line};
    end
  end

  assign flush_done = sv_is_flush_drain & requests_empty;
  assign idle       = sv_is_idle & rf_is_idle & ~w_refit & ~pipe_busy;

endmodule
