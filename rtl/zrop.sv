// ============================================================================
// zrop.sv  ZROP depth-export resolve unit, top level
// ============================================================================

module zrop #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // Quad input
  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [575:0] quad_data,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Memory requests
  output logic         mem_req_valid,
  output logic [1:0]   mem_req_op,
  output logic [21:0]  mem_req_tile,
  output logic         mem_req_last,
  output logic [255:0] mem_req_data,
  input  logic         mem_req_credit,

  // Memory responses
  input  logic         mem_rsp_valid,
  input  logic         mem_rsp_last,
  input  logic [255:0] mem_rsp_data,
  output logic         mem_rsp_credit,

  // Pass masks
  output logic         mask_valid,
  input  logic         mask_ready,
  output logic [39:0]  mask_data
);

  // Chains are stitched after synthesis
  assign scan_out = 16'b0;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic rst_n_sync;
  logic rst;

  zrop_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Settings
  logic [2:0]   depth_function;
  logic         depth_write;
  logic         hold_quads;
  logic         flush_request;
  logic         flush_done;
  logic         sweep_done;
  logic         refit_started;
  logic         core_idle;
  logic         accept_enable;

  // Input stage and FIFO
  logic         fifo_write_valid;
  logic [447:0] fifo_write_entry;
  logic         quad_out_valid;
  logic [447:0] quad_out_entry;
  logic         quad_out_ready;
  logic         input_empty;

  // Quad store
  logic         next_valid;
  logic [2:0]   next_index;
  logic [21:0]  next_tile;
  logic [1:0]   next_row;
  logic         issue_take;
  logic         complete;
  logic         rewind;
  logic         store_read_load;
  logic [4:0]   store_read_entry;
  logic [383:0] c_depth;
  logic [15:0]  c_coverage;
  logic [23:0]  c_tag;
  logic [7:0]   check_line;
  logic         check_hit;
  logic         store_empty;

  // Header cache
  logic         front_hold;
  logic         h1_release;
  logic         h1_valid;
  logic [2:0]   h1_index;
  logic [7:0]   h1_line;
  logic [13:0]  h1_tag;
  logic [1:0]   h1_row;
  logic         h1_hit;
  logic         h1_expanded;
  logic [5:0]   h1_slot;
  logic [249:0] h1_header;
  logic         w_rewrite;
  logic         refit_read;
  logic         refit_write;
  logic [7:0]   refit_line;
  logic [7:0]   refit_write_line;
  logic         refit_write_next;
  logic [31:0]  refit_tag_word;
  logic         refit_expanded;
  logic         refit_update;
  logic         service_read;
  logic         service_capture;
  logic         service_write_tag;
  logic         service_write_header;
  logic [7:0]   service_line;
  logic [31:0]  service_tag_word;
  logic [21:0]  read_tag_word;

  // Pipeline
  logic         miss_wait;
  logic         miss_active;
  logic         lock_valid;
  logic [7:0]   lock_line;
  logic         squash;
  logic         service_rewind;
  logic         pipe_busy;
  logic         op_valid;
  logic         op_verify;
  logic [1:0]   op_row;
  logic         op_read;
  logic [5:0]   op_slot;
  logic [7:0]   op_line;
  logic         op_taken;
  logic         verify_valid;
  logic         verify_ok;
  logic         expand_done;
  logic         w_valid;
  logic         w_refit;
  logic [7:0]   w_line;
  logic [13:0]  w_tag;
  logic [1:0]   w_row;
  logic [5:0]   w_slot;
  logic [15:0]  w_pass;

  // Lanes
  logic         lanes_load;
  logic [15:0]  lanes_select;
  logic [1:0]   lanes_row;
  logic         lanes_stage1_load;
  logic [383:0] lanes_depth;
  logic [15:0]  lanes_in_range;

  // Plane fitter
  logic         fit_start;
  logic [35:0]  fit_c;
  logic [27:0]  fit_a;
  logic [27:0]  fit_b;
  logic         fit_ok;
  logic         slot_ok;
  logic         fit_slot;
  logic [63:0]  fit_select;

  // Tile buffer
  logic         read_request;
  logic [7:0]   read_address;
  logic         write_pending;
  logic         capture_row;
  logic [7:0]   capture_address;
  logic         capture_forward;
  logic [383:0] c_row;
  logic         expand_write;
  logic [7:0]   expand_address;
  logic         w_load;
  logic [383:0] w_load_row;
  logic [7:0]   w_load_address;
  logic         w_load_write;
  logic [71:0]  w_reference;
  logic         fill_load;
  logic [7:0]   fill_address;
  logic         wb_read;
  logic [7:0]   wb_address;
  logic         wb_grant;
  logic [383:0] wb_row;
  logic         alloc_valid;
  logic [5:0]   alloc_slot;
  logic [7:0]   alloc_line;
  logic         free_refit_valid;
  logic [5:0]   free_refit_slot;
  logic         free_service_valid;
  logic [5:0]   free_service_slot;
  logic         free_all;
  logic [5:0]   next_free_slot;
  logic [6:0]   free_count;
  logic [5:0]   probe_next;
  logic         probe_used;
  logic [7:0]   probe_line;

  // Mask queue
  logic         push_valid;
  logic [39:0]  push_data;
  logic [4:0]   mask_free;
  logic         mask_queue_empty;
  logic         mask_sent;

  // Memory port
  logic         cmd_valid;
  logic         cmd_ready;
  logic [1:0]   cmd_op;
  logic [21:0]  cmd_tile;
  logic [255:0] cmd_header;
  logic         wb_row_valid;
  logic         wb_row_ready;
  logic         rsp_header_valid;
  logic         rsp_header_ready;
  logic [255:0] rsp_header;
  logic         rsp_expanded;
  logic         rsp_row_valid;
  logic         rsp_row_ready;
  logic [383:0] rsp_row_data;
  logic         requests_empty;
  logic         read_sent;
  logic         sequencer_idle;

  // ==========================================================================
  // Input stage and quad FIFO
  // ==========================================================================

  assign accept_enable = sweep_done & ~hold_quads;

  zrop_input u_input (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .accept_enable  (accept_enable),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_data      (quad_data),
    .write_valid    (fifo_write_valid),
    .write_entry    (fifo_write_entry),
    .quad_out_valid (quad_out_valid),
    .quad_out_ready (quad_out_ready),
    .input_empty    (input_empty)
  );

  zrop_quad_fifo u_quad_fifo (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .write_valid    (fifo_write_valid),
    .write_entry    (fifo_write_entry),
    .quad_out_valid (quad_out_valid),
    .quad_out_entry (quad_out_entry),
    .quad_out_ready (quad_out_ready)
  );

  // ==========================================================================
  // Quad store and header cache (H0, H1)
  // ==========================================================================

  assign rewind = squash | service_rewind;

  zrop_replay_buffer u_replay_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .alloc_valid   (quad_out_valid),
    .alloc_entry   (quad_out_entry),
    .alloc_ready   (quad_out_ready),
    .issue_take    (issue_take),
    .next_valid    (next_valid),
    .next_index    (next_index),
    .next_tile     (next_tile),
    .next_row      (next_row),
    .complete      (complete),
    .rewind        (rewind),
    .read_load     (store_read_load),
    .read_entry    (store_read_entry),
    .read_depth    (c_depth),
    .read_coverage (c_coverage),
    .read_tag      (c_tag),
    .check_line    (check_line),
    .check_hit     (check_hit),
    .empty         (store_empty)
  );

  zrop_header_cache u_header_cache (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .next_valid           (next_valid),
    .next_index           (next_index),
    .next_tile            (next_tile),
    .next_row             (next_row),
    .issue_take           (issue_take),
    .front_hold           (front_hold),
    .rewind               (rewind),
    .h1_release           (h1_release),
    .refit_read           (refit_read),
    .refit_write          (refit_write),
    .refit_line           (refit_line),
    .refit_write_line     (refit_write_line),
    .refit_write_next     (refit_write_next),
    .refit_tag_word       (refit_tag_word),
    .refit_expanded       (refit_expanded),
    .refit_update         (refit_update),
    .fit_slot             (fit_slot),
    .fit_c                (fit_c),
    .fit_a                (fit_a),
    .fit_b                (fit_b),
    .fit_select           (fit_select),
    .service_read         (service_read),
    .service_capture      (service_capture),
    .service_write_tag    (service_write_tag),
    .service_write_header (service_write_header),
    .service_line         (service_line),
    .service_tag_word     (service_tag_word),
    .service_header       (rsp_header[249:0]),
    .read_tag_word        (read_tag_word),
    .h1_valid             (h1_valid),
    .h1_index             (h1_index),
    .h1_line              (h1_line),
    .h1_tag               (h1_tag),
    .h1_row               (h1_row),
    .h1_hit               (h1_hit),
    .h1_expanded          (h1_expanded),
    .h1_slot              (h1_slot),
    .h1_header            (h1_header)
  );

  // ==========================================================================
  // E0 to W: lanes, compare, tile buffer
  // ==========================================================================

  zrop_pipe_ctrl #(
    .LANES (LANES)
  ) u_pipe_ctrl (
    .clk               (clk),
    .rst               (rst),
    .h1_valid          (h1_valid),
    .h1_index          (h1_index),
    .h1_line           (h1_line),
    .h1_tag            (h1_tag),
    .h1_row            (h1_row),
    .h1_hit            (h1_hit),
    .h1_expanded       (h1_expanded),
    .h1_slot           (h1_slot),
    .h1_select         (h1_header[63:0]),
    .h1_release        (h1_release),
    .miss_wait         (miss_wait),
    .lock_valid        (lock_valid),
    .lock_line         (lock_line),
    .miss_active       (miss_active),
    .mask_free         (mask_free),
    .slot_available    (free_count != 7'd0),
    .op_valid          (op_valid),
    .op_verify         (op_verify),
    .op_row            (op_row),
    .op_read           (op_read),
    .op_slot           (op_slot),
    .op_line           (op_line),
    .op_taken          (op_taken),
    .lanes_load        (lanes_load),
    .lanes_select      (lanes_select),
    .lanes_row         (lanes_row),
    .lanes_stage1_load (lanes_stage1_load),
    .lanes_depth       (lanes_depth),
    .lanes_in_range    (lanes_in_range),
    .read_request      (read_request),
    .read_address      (read_address),
    .write_pending     (write_pending),
    .wb_read           (wb_read),
    .capture_row       (capture_row),
    .capture_address   (capture_address),
    .capture_forward   (capture_forward),
    .c_row             (c_row),
    .expand_write      (expand_write),
    .expand_address    (expand_address),
    .w_load            (w_load),
    .w_load_row        (w_load_row),
    .w_load_address    (w_load_address),
    .w_load_write      (w_load_write),
    .next_free_slot    (next_free_slot),
    .read_load         (store_read_load),
    .read_entry        (store_read_entry),
    .c_depth           (c_depth),
    .c_coverage        (c_coverage),
    .c_tag             (c_tag),
    .complete          (complete),
    .depth_function    (depth_function),
    .depth_write       (depth_write),
    .push_valid        (push_valid),
    .push_data         (push_data),
    .squash            (squash),
    .w_valid           (w_valid),
    .w_refit           (w_refit),
    .w_line            (w_line),
    .w_tag             (w_tag),
    .w_row             (w_row),
    .w_slot            (w_slot),
    .w_pass            (w_pass),
    .w_rewrite         (w_rewrite),
    .verify_valid      (verify_valid),
    .verify_ok         (verify_ok),
    .expand_done       (expand_done),
    .busy              (pipe_busy)
  );

  zrop_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (lanes_load),
    .load_planes (h1_header[247:64]),
    .load_select (lanes_select),
    .load_row    (lanes_row),
    .stage1_load (lanes_stage1_load),
    .depth       (lanes_depth),
    .in_range    (lanes_in_range)
  );

  zrop_plane_fitter u_plane_fitter (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (fit_start),
    .reference  (w_reference),
    .pass       (w_pass),
    .row        (w_row),
    .old_select (h1_header[63:0]),
    .plane_c    (fit_c),
    .plane_a    (fit_a),
    .plane_b    (fit_b),
    .fit_ok     (fit_ok),
    .slot_ok    (slot_ok),
    .slot       (fit_slot),
    .new_select (fit_select)
  );

  zrop_tile_buffer u_tile_buffer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .read_request       (read_request),
    .read_address       (read_address),
    .write_pending      (write_pending),
    .capture_row        (capture_row),
    .capture_address    (capture_address),
    .capture_forward    (capture_forward),
    .c_row              (c_row),
    .expand_write       (expand_write),
    .expand_address     (expand_address),
    .expand_row         (lanes_depth),
    .w_load             (w_load),
    .w_load_row         (w_load_row),
    .w_load_address     (w_load_address),
    .w_load_write       (w_load_write),
    .w_reference        (w_reference),
    .fill_load          (fill_load),
    .fill_row           (rsp_row_data),
    .fill_address       (fill_address),
    .wb_read            (wb_read),
    .wb_address         (wb_address),
    .wb_grant           (wb_grant),
    .wb_row             (wb_row),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .alloc_line         (alloc_line),
    .free_refit_valid   (free_refit_valid),
    .free_refit_slot    (free_refit_slot),
    .free_service_valid (free_service_valid),
    .free_service_slot  (free_service_slot),
    .free_all           (free_all),
    .next_free_slot     (next_free_slot),
    .free_count         (free_count),
    .probe_next         (probe_next),
    .probe_used         (probe_used),
    .probe_line         (probe_line)
  );

  // ==========================================================================
  // Tile sequencer
  // ==========================================================================

  zrop_tile_ctrl u_tile_ctrl (
    .clk                  (clk),
    .rst                  (rst),
    .w_valid              (w_valid),
    .w_refit              (w_refit),
    .w_line               (w_line),
    .w_tag                (w_tag),
    .w_row                (w_row),
    .w_slot               (w_slot),
    .w_rewrite            (w_rewrite),
    .pipe_busy            (pipe_busy),
    .miss_wait            (miss_wait),
    .h1_line              (h1_line),
    .h1_tag               (h1_tag),
    .verify_valid         (verify_valid),
    .verify_ok            (verify_ok),
    .expand_done          (expand_done),
    .op_valid             (op_valid),
    .op_verify            (op_verify),
    .op_row               (op_row),
    .op_read              (op_read),
    .op_slot              (op_slot),
    .op_line              (op_line),
    .op_taken             (op_taken),
    .front_hold           (front_hold),
    .service_rewind       (service_rewind),
    .miss_active          (miss_active),
    .lock_valid           (lock_valid),
    .lock_line            (lock_line),
    .fit_start            (fit_start),
    .fit_ok               (fit_ok),
    .slot_ok              (slot_ok),
    .refit_update         (refit_update),
    .refit_read           (refit_read),
    .refit_write          (refit_write),
    .refit_line           (refit_line),
    .refit_write_line     (refit_write_line),
    .refit_write_next     (refit_write_next),
    .refit_tag_word       (refit_tag_word),
    .refit_expanded       (refit_expanded),
    .service_read         (service_read),
    .service_capture      (service_capture),
    .service_write_tag    (service_write_tag),
    .service_write_header (service_write_header),
    .service_line         (service_line),
    .service_tag_word     (service_tag_word),
    .read_tag_word        (read_tag_word),
    .h1_header            (h1_header),
    .check_line           (check_line),
    .check_hit            (check_hit),
    .alloc_valid          (alloc_valid),
    .alloc_slot           (alloc_slot),
    .alloc_line           (alloc_line),
    .free_refit_valid     (free_refit_valid),
    .free_refit_slot      (free_refit_slot),
    .free_service_valid   (free_service_valid),
    .free_service_slot    (free_service_slot),
    .free_all             (free_all),
    .next_free_slot       (next_free_slot),
    .free_count           (free_count),
    .probe_next           (probe_next),
    .probe_used           (probe_used),
    .probe_line           (probe_line),
    .wb_read              (wb_read),
    .wb_address           (wb_address),
    .wb_grant             (wb_grant),
    .fill_load            (fill_load),
    .fill_address         (fill_address),
    .cmd_valid            (cmd_valid),
    .cmd_op               (cmd_op),
    .cmd_tile             (cmd_tile),
    .cmd_header           (cmd_header),
    .cmd_ready            (cmd_ready),
    .wb_row_valid         (wb_row_valid),
    .wb_row_ready         (wb_row_ready),
    .rsp_header_valid     (rsp_header_valid),
    .rsp_expanded         (rsp_expanded),
    .rsp_header_ready     (rsp_header_ready),
    .rsp_row_valid        (rsp_row_valid),
    .rsp_row_ready        (rsp_row_ready),
    .requests_empty       (requests_empty),
    .flush_request        (flush_request),
    .flush_done           (flush_done),
    .sweep_done           (sweep_done),
    .refit_started        (refit_started),
    .idle                 (sequencer_idle)
  );

  assign core_idle = input_empty & store_empty & sequencer_idle & mask_queue_empty & requests_empty;

  // ==========================================================================
  // Mask output and memory port
  // ==========================================================================

  zrop_mask_out u_mask_out (
    .clk         (clk),
    .rst         (rst),
    .push_valid  (push_valid),
    .push_data   (push_data),
    .free_count  (mask_free),
    .queue_empty (mask_queue_empty),
    .mask_valid  (mask_valid),
    .mask_ready  (mask_ready),
    .mask_data   (mask_data),
    .mask_sent   (mask_sent)
  );

  zrop_mem_port u_mem_port (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_op           (cmd_op),
    .cmd_tile         (cmd_tile),
    .cmd_header       (cmd_header),
    .wb_row_valid     (wb_row_valid),
    .wb_row_ready     (wb_row_ready),
    .wb_row_data      (wb_row),
    .rsp_header_valid (rsp_header_valid),
    .rsp_header_ready (rsp_header_ready),
    .rsp_header       (rsp_header),
    .rsp_expanded     (rsp_expanded),
    .rsp_row_valid    (rsp_row_valid),
    .rsp_row_ready    (rsp_row_ready),
    .rsp_row_data     (rsp_row_data),
    .requests_empty   (requests_empty),
    .sent_last        (),
    .read_sent        (read_sent),
    .mem_req_valid    (mem_req_valid),
    .mem_req_op       (mem_req_op),
    .mem_req_tile     (mem_req_tile),
    .mem_req_last     (mem_req_last),
    .mem_req_data     (mem_req_data),
    .mem_req_credit   (mem_req_credit),
    .mem_rsp_valid    (mem_rsp_valid),
    .mem_rsp_last     (mem_rsp_last),
    .mem_rsp_data     (mem_rsp_data),
    .mem_rsp_credit   (mem_rsp_credit)
  );

  // ==========================================================================
  // Register port and settings
  // ==========================================================================

  logic        request_level;
  logic        request_write;
  logic [5:0]  request_address;
  logic [3:0]  request_wdata;
  logic        done_level;
  logic [31:0] done_rdata;

  zrop_reg_port u_reg_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr[7:2]),
    .reg_wdata       (reg_wdata[3:0]),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request_level   (request_level),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .done_level      (done_level),
    .done_rdata      (done_rdata)
  );

  zrop_settings u_settings (
    .clk             (clk),
    .rst             (rst),
    .reg_rst_n       (reg_rst_n),
    .request_level   (request_level),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .done_level      (done_level),
    .done_rdata      (done_rdata),
    .depth_function  (depth_function),
    .depth_write     (depth_write),
    .hold_quads      (hold_quads),
    .flush_request   (flush_request),
    .core_idle       (core_idle),
    .flush_done      (flush_done),
    .sweep_done      (sweep_done),
    .mask_sent       (mask_sent),
    .refit_started   (refit_started),
    .read_sent       (read_sent)
  );

endmodule
