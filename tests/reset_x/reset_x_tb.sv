// ============================================================================
// reset_x_tb.sv  Four-state check of control outputs after reset
// ============================================================================
//
// Every flop and memory starts unknown, as at power-up. Cases, by +case=:
//
//   release    Both resets low from time 0 and released in the same instant
//              after 4 x reset_cycles cycles of reg_clk (+reset_cycles=0:
//              never reset, which must fail).
//   power_up   Both resets high at first, then each falls at its own time
//              and is held for its own length (+clk_ps, +reg_clk_ps,
//              +reg_edge_ps, +core_fall_ps, +core_low_ps, +reg_fall_ps,
//              +reg_low_ps). After both have ended, a read of CONTROL is
//              made, with reg_req first sampled at the reg_clk edge at
//              +read_ps. With +late_port_stage=1, the first stage of the
//              settings unit's register-port reset synchronizer takes the
//              fall of reg_rst_n one clk edge late, as a metastable stage
//              that resolves to its old value does.
//
// In every case the control outputs must be known from a few cycles after
// the resets on. In power_up, in addition, no register access may start on
// clk before the read is requested (a probe of the settings unit's start),
// the read must be acknowledged after the fourth or fifth reg_clk edge that
// samples reg_req at 1 with CONTROL's reset value 0x0000_0009, and reg_ack
// must fall after reg_req falls.

`timescale 1ns/1ps

module reset_x_tb #(
  parameter int LANES = 8
);

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;

  logic         quad_ready;
  logic         mask_valid;
  logic [39:0]  mask_data;
  logic         mem_req_valid;
  logic [1:0]   mem_req_op;
  logic [21:0]  mem_req_tile;
  logic         mem_req_last;
  logic [255:0] mem_req_data;
  logic         mem_rsp_credit;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  string case_name = "release";

  // release: resets held for this many times 4 cycles of reg_clk
  int reset_cycles = 1;

  // power_up: times in ps
  int clk_ps       = 1000;
  int reg_clk_ps   = 4000;
  int reg_edge_ps  = 2415;
  int core_fall_ps = 15307;
  int core_low_ps  = 4000;
  int reg_fall_ps  = 15307;
  int reg_low_ps   = 16000;
  int read_ps      = 62415;
  int late_port_stage = 0;

  int  errors = 0;
  int  cycle = 0;
  bit  checking = 1'b0;
  bit  watching = 1'b0;
  bit  requested = 1'b0;

  zrop #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .quad_valid     (1'b0),
    .quad_ready     (quad_ready),
    .quad_data      (576'd0),
    .mask_valid     (mask_valid),
    .mask_ready     (1'b1),
    .mask_data      (mask_data),
    .mem_req_valid  (mem_req_valid),
    .mem_req_op     (mem_req_op),
    .mem_req_tile   (mem_req_tile),
    .mem_req_last   (mem_req_last),
    .mem_req_data   (mem_req_data),
    .mem_req_credit (1'b0),
    .mem_rsp_valid  (1'b0),
    .mem_rsp_last   (1'b0),
    .mem_rsp_data   (256'd0),
    .mem_rsp_credit (mem_rsp_credit),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (1'b0),
    .reg_addr       (8'h00),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 5) begin
      $display("%0t ps: %s", $time, text);
    end
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("reg_clk_ps=%d", reg_clk_ps));
    void'($value$plusargs("reg_edge_ps=%d", reg_edge_ps));
    void'($value$plusargs("core_fall_ps=%d", core_fall_ps));
    void'($value$plusargs("core_low_ps=%d", core_low_ps));
    void'($value$plusargs("reg_fall_ps=%d", reg_fall_ps));
    void'($value$plusargs("reg_low_ps=%d", reg_low_ps));
    void'($value$plusargs("read_ps=%d", read_ps));
    void'($value$plusargs("late_port_stage=%d", late_port_stage));
  end

  // In release, clk rises at 0.5 + k ns and reg_clk at 2 + 4j ns. In
  // power_up, clk edge k is at k x clk_ps and reg_clk's edges at
  // reg_edge_ps + j x reg_clk_ps.
  initial begin
    #0;
    if (case_name == "release") begin
      forever #0.5 clk = ~clk;
    end
    else begin
      #(clk_ps / 1000.0) clk = 1'b1;
      forever begin
        #((clk_ps / 2) / 1000.0) clk = 1'b0;
        #((clk_ps - clk_ps / 2) / 1000.0) clk = 1'b1;
      end
    end
  end

  initial begin
    #0;
    if (case_name == "release") begin
      forever #2.0 reg_clk = ~reg_clk;
    end
    else begin
      #(reg_edge_ps / 1000.0) reg_clk = 1'b1;
      forever begin
        #((reg_clk_ps / 2) / 1000.0) reg_clk = 1'b0;
        #((reg_clk_ps - reg_clk_ps / 2) / 1000.0) reg_clk = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control outputs, sampled half a cycle after each edge
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (case_name == "release" ? cycle > reset_cycles + 3 : checking) begin
      if ((^{quad_ready, mask_valid, mem_req_valid, mem_rsp_credit}) === 1'bx) begin
        fail($sformatf("unknown control output: quad_ready %b mask_valid %b mem_req_valid %b mem_rsp_credit %b",
                       quad_ready, mask_valid, mem_req_valid, mem_rsp_credit));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (case_name == "release" ? cycle > 4 * reset_cycles + 12 : checking) begin
      if (reg_ack === 1'bx || reg_ack === 1'bz) begin
        fail("unknown reg_ack");
      end
    end
  end

  // An access that starts on clk before the first request was never made.
  // A start that is unknown counts too. Watched from the third clk edge
  // after rst_n falls, when the core is in reset.
  always @(posedge clk) begin
    if (case_name != "release" && watching && !requested && dut.u_settings.start !== 1'b0) begin
      fail($sformatf("an access starts on clk (start %b) before any was requested", dut.u_settings.start));
    end
  end

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------

  task automatic read_control();
    int sampled;

    // Raise reg_req a quarter period ahead of the edge at read_ps
    #((read_ps - reg_clk_ps / 4) / 1000.0 - $realtime);
    requested = 1'b1;
    reg_req   = 1'b1;

    // Count the edges that sample reg_req at 1 until reg_ack is seen after
    // one of them
    sampled = 0;
    while (sampled < 8) begin
      @(posedge reg_clk);
      sampled = sampled + 1;
      #0.001;
      if (reg_ack === 1'b1) begin
        break;
      end
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack after %0d reg_clk edges that sample reg_req at 1", sampled));
    end
    else begin
      if (sampled != 4 && sampled != 5) begin
        fail($sformatf("reg_ack rises after edge %0d that samples reg_req at 1, not the fourth or fifth", sampled));
      end
      if (reg_rdata !== 32'h0000_0009) begin
        fail($sformatf("CONTROL reads %h, not its reset value 00000009", reg_rdata));
      end
      else begin
        $display("CONTROL reads %h, reg_ack after reg_clk edge %0d that samples reg_req at 1", reg_rdata, sampled);
      end
    end

    // Lower reg_req and wait for reg_ack to fall
    @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (6) @(posedge reg_clk);
    #0.001;
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b six reg_clk edges after reg_req fell", reg_ack));
    end
  endtask

  initial begin
    #0;
    if (case_name == "release") begin
      // Both resets together, by default at the register port's minimum of
      // 4 reg_clk cycles, which is 16 clk cycles
      repeat (4 * reset_cycles) @(posedge reg_clk);
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      repeat (600) @(posedge clk);
    end
    else if (case_name == "power_up") begin
      int core_rise_ps;
      int reg_rise_ps;
      int last_ps;
      int now_ps;

      rst_n        = 1'b1;
      reg_rst_n    = 1'b1;
      core_rise_ps = core_fall_ps + core_low_ps;
      reg_rise_ps  = reg_fall_ps + reg_low_ps;
      last_ps      = core_rise_ps > reg_rise_ps ? core_rise_ps : reg_rise_ps;
      $display("power_up: clk %0d ps, reg_clk %0d ps from %0d ps, rst_n low %0d to %0d ps, reg_rst_n low %0d to %0d ps, LANES %0d",
               clk_ps, reg_clk_ps, reg_edge_ps, core_fall_ps, core_rise_ps, reg_fall_ps, reg_rise_ps, LANES);
      fork
        begin
          #(core_fall_ps / 1000.0) rst_n = 1'b0;
          #(core_low_ps / 1000.0) rst_n = 1'b1;
        end
        begin
          #((core_fall_ps + 3 * clk_ps) / 1000.0) watching = 1'b1;
        end
        begin
          #(reg_fall_ps / 1000.0) reg_rst_n = 1'b0;
          #(reg_low_ps / 1000.0) reg_rst_n = 1'b1;
        end
        begin
          // The stage keeps its old value 1 over the first edge after the
          // fall, and takes the input again at the next edge.
          if (late_port_stage != 0) begin
            #(reg_fall_ps / 1000.0);
            @(posedge clk);
            #0.001;
            force dut.u_settings.u_reset_sync.stage1_q = 1'b1;
            @(negedge clk);
            release dut.u_settings.u_reset_sync.stage1_q;
          end
        end
      join

      // Checks start once both resets and their synchronizers are through
      #((3 * reg_clk_ps + 4 * clk_ps) / 1000.0);
      checking = 1'b1;
      now_ps = int'($realtime * 1000.0);
      if (read_ps < now_ps + reg_clk_ps) begin
        read_ps = read_ps + (((now_ps + reg_clk_ps - read_ps) / reg_clk_ps) + 1) * reg_clk_ps;
      end
      read_control();
      repeat (600) @(posedge clk);
    end
    else begin
      fail($sformatf("unknown case %s", case_name));
    end

    if (errors == 0) begin
      $display("RESET-X PASS %s", case_name);
    end
    else begin
      $display("RESET-X FAIL %s: %0d errors", case_name, errors);
    end
    $finish;
  end

endmodule
