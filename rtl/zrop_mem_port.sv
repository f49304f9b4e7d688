// ============================================================================
// zrop_mem_port.sv  Credit-based memory port and 384/256 gearbox
// ============================================================================

module zrop_mem_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Request commands from the core
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_op,
  input  logic [21:0]  cmd_tile,
  input  logic [255:0] cmd_header,

  // Write-back rows of WRITE_TILE, rows 0 to 3 after the command
  input  logic         wb_row_valid,
  output logic         wb_row_ready,
  input  logic [383:0] wb_row_data,

  // Responses to the core, in request order
  output logic         rsp_header_valid,
  input  logic         rsp_header_ready,
  output logic [255:0] rsp_header,
  output logic         rsp_expanded,
  output logic         rsp_row_valid,
  input  logic         rsp_row_ready,
  output logic [383:0] rsp_row_data,

  // Status
  output logic         requests_empty,
  output logic         sent_last,
  output logic         read_sent,

  // Memory request port
  output logic         mem_req_valid,
  output logic [1:0]   mem_req_op,
  output logic [21:0]  mem_req_tile,
  output logic         mem_req_last,
  output logic [255:0] mem_req_data,
  input  logic         mem_req_credit,

  // Memory response port
  input  logic         mem_rsp_valid,
  input  logic         mem_rsp_last,
  input  logic [255:0] mem_rsp_data,
  output logic         mem_rsp_credit
);

  localparam logic [1:0] OP_READ       = 2'd0;
  localparam logic [1:0] OP_WRITE_TILE = 2'd2;

  // ==========================================================================
  // Requests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Request credits
  // --------------------------------------------------------------------------

  // The credit input is registered, and a pulse seen in a reset cycle is not
  // kept, so counting starts with the first cycle out of reset
  logic       credit_in;
  logic [4:0] request_credits;
  logic       can_send;
  logic       send;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
    end
    else begin
      credit_in <= mem_req_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_credits <= 5'd0;
    end
    else if (credit_in && !send) begin
      request_credits <= request_credits + 5'd1;
    end
    else if (send && !credit_in) begin
      request_credits <= request_credits - 5'd1;
    end
  end

  assign can_send = request_credits != 5'd0;

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------

  logic         command_valid;
  logic [1:0]   command_op;
  logic [21:0]  command_tile;
  logic [255:0] command_header;
  logic         send_header;

  assign cmd_ready = (!command_valid || send_header) && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end
    else if (cmd_valid && cmd_ready) begin
      command_valid <= 1'b1;
    end
    else if (send_header) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      command_op     <= cmd_op;
      command_tile   <= cmd_tile;
      command_header <= cmd_header;
    end
  end

  // --------------------------------------------------------------------------
  // Row gearbox, four 384-bit rows into six beats
  // --------------------------------------------------------------------------

  // Beats 0 and 3 take the low 256 bits of an even row and keep its top 128
  // bits. Beats 1 and 4 join them with the low 128 bits of the odd row, and
  // beats 2 and 5 take the odd row's top 256 bits.
  logic         tile_active;
  logic [21:0]  tile_address;
  logic [2:0]   beat;
  logic         row_valid;
  logic [383:0] row_data;
  logic [127:0] row_carry;
  logic         send_data;
  logic         row_done;

  assign send_header = command_valid && !tile_active && can_send;
  assign send_data   = tile_active && row_valid && can_send;
  assign send        = send_header || send_data;
  assign row_done    = send_data && (beat != 3'd1) && (beat != 3'd4);

  assign wb_row_ready = (!row_valid || row_done) && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end
    else if (wb_row_valid && wb_row_ready) begin
      row_valid <= 1'b1;
    end
    else if (row_done) begin
      row_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_row_valid && wb_row_ready) begin
      row_data <= wb_row_data;
    end
  end

  always_ff @(posedge clk) begin
    if (send_data && (beat == 3'd0 || beat == 3'd3)) begin
      row_carry <= row_data[383:256];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_active <= 1'b0;
      beat        <= 3'd0;
    end
    else if (send_header) begin
      tile_active <= command_op == OP_WRITE_TILE;
      beat        <= 3'd0;
    end
    else if (send_data) begin
      tile_active <= beat != 3'd5;
      beat        <= beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) begin
      tile_address <= command_tile;
    end
  end

  // --------------------------------------------------------------------------
  // Request port register
  // --------------------------------------------------------------------------

  logic         request_valid;
  logic [1:0]   request_op;
  logic [21:0]  request_tile;
  logic         request_last;
  logic [255:0] request_data;
  logic [255:0] beat_data;

  always_comb begin
    case (beat)
      3'd0,
      3'd3:    beat_data = row_data[255:0];
      3'd1,
      3'd4:    beat_data = {row_data[127:0], row_carry};
      default: beat_data = row_data[383:128];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end
    else begin
      request_valid <= send;
    end
  end

  // Loaded every cycle: the fields matter only while request_valid is 1
  always_ff @(posedge clk) begin
    if (send_header) begin
      request_op   <= command_op;
      request_tile <= command_tile;
      request_last <= command_op != OP_WRITE_TILE;
      request_data <= (command_op == OP_READ) ? 256'd0 : command_header;
    end
    else begin
      request_op   <= OP_WRITE_TILE;
      request_tile <= tile_address;
      request_last <= beat == 3'd5;
      request_data <= beat_data;
    end
  end

  assign mem_req_valid = request_valid & ~rst;
  assign mem_req_op    = request_op;
  assign mem_req_tile  = request_tile;
  assign mem_req_last  = request_last;
  assign mem_req_data  = request_data;

  assign sent_last      = mem_req_valid & request_last;
  assign read_sent      = mem_req_valid & (request_op == OP_READ);
  assign requests_empty = !command_valid && !tile_active && !row_valid && !request_valid;

  // ==========================================================================
  // Responses
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Response port register
  // --------------------------------------------------------------------------

  // Beats that arrive while the core is in reset are dropped here
  logic         beat_in_valid;
  logic         beat_in_last;
  logic [255:0] beat_in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_in_valid <= 1'b0;
    end
    else begin
      beat_in_valid <= mem_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_in_last <= mem_rsp_last;
    beat_in_data <= mem_rsp_data;
  end

  // --------------------------------------------------------------------------
  // Response buffer, eight beats in two banks by parity
  // --------------------------------------------------------------------------

  // Every response credit stands for one free beat, so a beat never finds the
  // buffer full. Consecutive beats sit in opposite banks, which halves the
  // read multiplexers for the pair of beats that a row needs.
  logic [2:0]   buffer_write;
  logic [2:0]   buffer_read;
  logic [3:0]   buffer_count;
  logic [256:0] entry_beat [8];
  logic [1:0]   entry_flags [8];

  // One clock gate a beat replaces the write enables of 2,056 flops
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic         entry_clk;
    logic [256:0] entry_q;

    zrop_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (beat_in_valid && (buffer_write == 3'(entry))),
      .reset_active (rst),
      .scan_en      (scan_en),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {beat_in_last, beat_in_data};
    end

    assign entry_beat[entry]  = entry_q;
    assign entry_flags[entry] = {entry_q[256], entry_q[248]};
  end

  // The head beat and the one behind it
  logic [2:0]   even_entry;
  logic [2:0]   odd_entry;
  logic [256:0] even_beat;
  logic [256:0] odd_beat;
  logic [255:0] first_beat;
  logic [255:0] second_beat;

  assign even_entry  = {buffer_read[2:1] + 2'(buffer_read[0]), 1'b0};
  assign odd_entry   = {buffer_read[2:1], 1'b1};
  assign even_beat   = entry_beat[even_entry];
  assign odd_beat    = entry_beat[odd_entry];
  assign first_beat  = buffer_read[0] ? odd_beat[255:0] : even_beat[255:0];
  assign second_beat = buffer_read[0] ? even_beat[255:0] : odd_beat[255:0];

  // --------------------------------------------------------------------------
  // Response sequencing and row gearbox
  // --------------------------------------------------------------------------

  // A header beat without mem_rsp_last is followed by six data beats. Rows 0
  // and 2 free one beat and rows 1 and 3 free two.
  logic       rows_active;
  logic [1:0] row_index;
  logic       header_taken;
  logic       row_taken;
  logic [1:0] freed;

  // The occupancy tests and the head beat's format and last bits are
  // registered, because the core's decisions on a header wait for them
  logic [2:0] read_next;
  logic [3:0] count_next;
  logic       beats_one;
  logic       beats_two;
  logic       head_last;
  logic       head_expanded;

  assign rsp_header_valid = !rows_active && beats_one;
  assign rsp_header       = first_beat;
  assign rsp_expanded     = head_expanded;
  assign rsp_row_valid    = rows_active && beats_two;
  assign rsp_row_data     = row_index[0] ? {second_beat, first_beat[255:128]}
                                         : {second_beat[127:0], first_beat};

  assign header_taken = rsp_header_valid && rsp_header_ready;
  assign row_taken    = rsp_row_valid && rsp_row_ready;

  always_comb begin
    if (header_taken) begin
      freed = 2'd1;
    end
    else if (row_taken) begin
      freed = row_index[0] ? 2'd2 : 2'd1;
    end
    else begin
      freed = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_active <= 1'b0;
      row_index   <= 2'd0;
    end
    else if (header_taken) begin
      rows_active <= !head_last;
      row_index   <= 2'd0;
    end
    else if (row_taken) begin
      rows_active <= row_index != 2'd3;
      row_index   <= row_index + 2'd1;
    end
  end

  assign read_next  = buffer_read + 3'(freed);
  assign count_next = buffer_count + 4'(beat_in_valid) - 4'(freed);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= 3'd0;
      buffer_read  <= 3'd0;
      buffer_count <= 4'd0;
      beats_one    <= 1'b0;
      beats_two    <= 1'b0;
    end
    else begin
      buffer_write <= buffer_write + 3'(beat_in_valid);
      buffer_read  <= read_next;
      buffer_count <= count_next;
      beats_one    <= count_next != 4'd0;
      beats_two    <= count_next >= 4'd2;
    end
  end

  // A beat written at this edge to the next head entry is taken as it
  // arrives
  always_ff @(posedge clk) begin
    if (beat_in_valid && buffer_write == read_next) begin
      head_last     <= beat_in_last;
      head_expanded <= beat_in_data[248];
    end
    else begin
      {head_last, head_expanded} <= entry_flags[read_next];
    end
  end

  // --------------------------------------------------------------------------
  // Response credits
  // --------------------------------------------------------------------------

  // Eight credits are owed after the reset and one more for every freed beat.
  // The first pulse waits until 16 cycles after the reset, to cover the
  // responder leaving reset up to 15 cycles later.
  localparam int GRANT_DELAY = 16;

  logic [4:0] grant_wait;
  logic       grant_open;
  logic [3:0] credits_owed;
  logic       credit_out;
  logic       grant;

  assign grant_open = grant_wait == 5'(GRANT_DELAY - 1);
  assign grant      = grant_open && (credits_owed != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_wait <= 5'd0;
    end
    else if (!grant_open) begin
      grant_wait <= grant_wait + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= 4'd8;
    end
    else begin
      credits_owed <= credits_owed + 4'(freed) - 4'(grant);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_out <= 1'b0;
    end
    else begin
      credit_out <= grant;
    end
  end

  assign mem_rsp_credit = credit_out & ~rst;

endmodule
