# ============================================================================
# func.sdc  Functional mode constraints (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# Core period of the grade in ps: 1000, or 909 in the 1.1 GHz grade. The
# make targets and both sign-off configurations set it.
set core_period $::env(CORE_PERIOD_PS)

# Port budget as a share of the core period, rounded up to a whole ps
proc core_share {percent} {
  global core_period
  return [expr {($percent * $core_period + 99) / 100}]
}

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Scan enable is low in functional mode, which opens every clock gate to its
# enable and selects the D input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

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
# Core clock interfaces
# ============================================================================
set core [at_mean_arrival clk]

# Quad input
set_input_delay  {*}$core -max [core_share 45] [get_ports {quad_valid quad_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {quad_valid quad_data[*]}]
set_output_delay {*}$core -max [core_share 45] [get_ports quad_ready]
set_output_delay {*}$core -min 0   [get_ports quad_ready]

# Pass masks
set_input_delay  {*}$core -max [core_share 40] [get_ports mask_ready]
set_input_delay  {*}$core -min 0   [get_ports mask_ready]
set_output_delay {*}$core -max [core_share 40] [get_ports {mask_valid mask_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {mask_valid mask_data[*]}]

# Memory requests and responses
set mem_inputs  [get_ports {mem_req_credit mem_rsp_valid mem_rsp_last mem_rsp_data[*]}]
set mem_outputs [get_ports {mem_req_valid mem_req_op[*] mem_req_tile[*] mem_req_last
                            mem_req_data[*] mem_rsp_credit}]
set_input_delay  {*}$core -max [core_share 55] $mem_inputs
set_input_delay  {*}$core -min 0   $mem_inputs
set_output_delay {*}$core -max [core_share 55] $mem_outputs
set_output_delay {*}$core -min 0   $mem_outputs

# Scan ports, timed against the core clock
set_input_delay  {*}$core -max [core_share 45] [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [core_share 45] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]

# Core reset
set_input_delay  {*}$core -max 0 [get_ports rst_n]
set_input_delay  {*}$core -min 0 [get_ports rst_n]

# rst_n is asynchronous and enters the core reset synchronizer alone, so it
# is bounded to one core period instead of being timed to an edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Register clock interface
# ============================================================================
set port [at_mean_arrival reg_clk]

set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$port -max 1600 $reg_inputs
set_input_delay  {*}$port -min 0    $reg_inputs
set_output_delay {*}$port -max 1600 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port -min 0    [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$port -max 0 [get_ports reg_rst_n]
set_input_delay  {*}$port -min 0 [get_ports reg_rst_n]

# reg_rst_n is asynchronous and enters only the register-port reset's two
# synchronizers, on reg_clk and on clk, so it is bounded to one core period
# like rst_n.
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ============================================================================
# Crossings between reg_clk and clk
# ============================================================================
# The clocks are asynchronous. The crossing is a four-phase handshake on
# the request and done levels, each through a two-stage synchronizer, and
# the address, data and read data are held stable while a level is high.
# Each crossing path is bounded to one core period so that held words settle
# before their level is seen, and its hold check is dropped since the edges
# have no fixed phase.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Same bound for the done level and the read data returned to the port.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
