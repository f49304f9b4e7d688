# ============================================================================
# shift.sdc  Scan shift mode constraints (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================
# One tester clock drives both clock pins in phase during shift.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Scan enable is high in shift, which selects the scan input of every flop
# and holds every clock gate open.
proc scan_enable_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match BUF* $master] || [string match HB* $master]} {
      lappend loads {*}[scan_enable_loads [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
    } elseif {![string match ICG* $master]} {
      lappend loads $pin
    }
  }
  return $loads
}

# The enable is held at 1 on the scan flops and on the macros' write gates,
# not at the port. OpenSTA passes no rising clock edge through the kit's
# clock gates when their SE or ENA is held at 1, so the registers behind
# them would be left unclocked. Left free at the gates, SE gets a gating
# check against the port's input delay below.
set_case_analysis 1 [scan_enable_loads [get_nets scan_en]]

# ============================================================================
# Drivers, loads and derates
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ============================================================================
# Core clock ports
# ============================================================================
set core [at_mean_arrival clk]

set core_inputs  [get_ports {quad_valid quad_data[*] mask_ready mem_req_credit mem_rsp_valid
                             mem_rsp_last mem_rsp_data[*] scan_in[*] scan_en}]
set core_outputs [get_ports {quad_ready mask_valid mask_data[*] mem_req_valid mem_req_op[*]
                             mem_req_tile[*] mem_req_last mem_req_data[*] mem_rsp_credit
                             scan_out[*]}]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# rst_n stays asynchronous in shift and keeps its synchronizer bound.
set_input_delay  {*}$core -max 0 [get_ports rst_n]
set_input_delay  {*}$core -min 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Register clock ports
# ============================================================================
set port [at_mean_arrival reg_clk]

set port_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$port -max 4000 $port_inputs
set_input_delay  {*}$port -min 0    $port_inputs
set_output_delay {*}$port -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port -min 0    [get_ports {reg_ack reg_rdata[*]}]

# reg_rst_n stays asynchronous in shift and keeps its synchronizer bound.
set_input_delay  {*}$port -max 0 [get_ports reg_rst_n]
set_input_delay  {*}$port -min 0 [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
