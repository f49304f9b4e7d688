// ============================================================================
// zrop_replay_buffer.sv  In-flight quad store and replay order
// ============================================================================

module zrop_replay_buffer #(
  parameter int ENTRIES = 5
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Quads from the F register
  input  logic          alloc_valid,
  input  logic [447:0]  alloc_entry,
  output logic          alloc_ready,

  // Next quad for H0, from the store or straight from F
  input  logic          issue_take,
  output logic          next_valid,
  output logic [2:0]    next_index,
  output logic [21:0]   next_tile,
  output logic [1:0]    next_row,

  // Completion at C and replay from the oldest quad
  input  logic          complete,
  input  logic          rewind,

  // Read of the quad in E1, one-hot over the entries, held for C
  input  logic          read_load,
  input  logic [ENTRIES-1:0] read_entry,
  output logic [383:0]  read_depth,
  output logic [15:0]   read_coverage,
  output logic [23:0]   read_tag,

  // Eviction check
  input  logic [7:0]    check_line,
  output logic          check_hit,
  output logic          empty
);

  localparam logic [2:0] LAST  = 3'(ENTRIES - 1);
  localparam logic [2:0] DEPTH = 3'(ENTRIES);

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return pointer == LAST ? 3'd0 : pointer + 3'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  // Entries from head to tail are live until their mask is pushed. Those
  // from issue to tail have not entered H0 since the last replay.
  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] issue;
  logic [2:0] count;
  logic [2:0] unissued;
  logic       allocate;

  // A full store takes a quad in the cycle in which its oldest completes.
  // The full flag is a flop of its own, because the ready fans out into
  // the quad FIFO.
  logic [2:0] count_next;
  logic       full;

  assign alloc_ready = ~full | complete;
  assign allocate    = alloc_valid & alloc_ready;
  assign empty       = count == 3'd0;
  assign count_next  = count + 3'(allocate) - 3'(complete);

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= 3'd0;
      tail  <= 3'd0;
      count <= 3'd0;
      full  <= 1'b0;
    end
    else begin
      if (allocate) begin
        tail <= advance(tail);
      end
      if (complete) begin
        head <= advance(head);
      end
      count <= count_next;
      full  <= count_next == DEPTH;
    end
  end

  // A replay restarts issue at the oldest live quad
  always_ff @(posedge clk) begin
    if (rst) begin
      issue    <= 3'd0;
      unissued <= 3'd0;
    end
    else if (rewind) begin
      issue    <= complete ? advance(head) : head;
      unissued <= count_next;
    end
    else begin
      if (issue_take) begin
        issue <= advance(issue);
      end
      unissued <= unissued + 3'(allocate) - 3'(issue_take);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [7:0]   entry_line [ENTRIES];
  logic [23:0]  issue_terms [ENTRIES];
  logic [423:0] read_terms [ENTRIES];

  // Each entry is written once per quad, behind its own clock gate
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic         entry_clk;
    logic [447:0] entry;

    zrop_clock_gate u_gate (
      .clk          (clk),
      .enable       (allocate & (tail == 3'(index))),
      .reset_active (rst),
      .scan_en      (scan_en),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= alloc_entry;
    end

    assign entry_line[index]  = entry[409:402];
    assign issue_terms[index] = issue == 3'(index) ? entry[423:400] : '0;
    assign read_terms[index]  = read_entry[index] ? {entry[447:424], entry[399:0]} : '0;
  end

  // Reads are AND-OR selects over the entries
  logic [23:0]  stored_fields;
  logic [423:0] read_fields;

  always_comb begin
    stored_fields = '0;
    read_fields   = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      stored_fields = stored_fields | issue_terms[index];
      read_fields   = read_fields | read_terms[index];
    end
  end

  logic [23:0] issue_fields;

  assign issue_fields = unissued != 3'd0 ? stored_fields : alloc_entry[423:400];

  assign next_valid = (unissued != 3'd0) | allocate;
  assign next_index = unissued != 3'd0 ? issue : tail;
  assign next_tile  = issue_fields[23:2];
  assign next_row   = issue_fields[1:0];

  // The quad's fields are registered at the end of E1, so that C starts
  // its compare from flops. The entry stays live until the mask is pushed.
  logic         read_clk;
  logic [423:0] read_q;

  zrop_clock_gate u_read_gate (
    .clk          (clk),
    .enable       (read_load),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= read_fields;
  end

  assign read_depth    = read_q[383:0];
  assign read_coverage = read_q[399:384];
  assign read_tag      = read_q[423:400];

  // --------------------------------------------------------------------------
  // Line check
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] line_match;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_check
    logic [2:0] age;
    logic       live;

    assign age  = 3'(index) >= head ? 3'(index) - head : 3'(index) + DEPTH - head;
    assign live = age < count;

    assign line_match[index] = live & (entry_line[index] == check_line);
  end

  assign check_hit = |line_match;

endmodule
