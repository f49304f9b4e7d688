# ============================================================================
# grt.tcl  Global routing and repair on routed parasitics
# ============================================================================

source [file dirname [info script]]/libs.tcl
source [file dirname [info script]]/slack.tcl

read_views_corners $cell_vts
read_db $::env(INPUT_DB)

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {not found} $line]} {
    error "constraint matches nothing: $line"
  }
}
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use_cells
source $::env(TECH_DIR)/padding.tcl

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Clock nets above the leaf level are held to M6 and M7. M2 gives up more of
# its capacity to pin access than the layers above it. M6 and M7 hold no
# pins, and their reserved tracks and via stacks are obstructions already,
# so they are not derated. At 0.15 the clock nets held to them overflowed
# M7 under the notch corner (1,407 gcell edges).
set_routing_layers -signal $signal_layers -clock M6-M7
set_global_routing_layer_adjustment M2    0.30
set_global_routing_layer_adjustment M3-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.00

source [file dirname [info script]]/clock_route.tcl

set report_dir $::env(REPORT_DIR)
route_with_trunks -congestion_iterations $::env(GRT_ITERATIONS) -verbose \
  -congestion_report_file $report_dir/5_grt_congestion.rpt

estimate_parasitics -global_routing
report_corner_slack routed
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each call of global_route sets its own congestion handling, so the
# closing call repeats -allow_congestion and the iteration count, without
# which it would stop at the first overflow or run 50 iterations. Buffer
# removal is skipped in setup repair, since the incremental router lost
# count of an edge's usage at the first removal (GRT-0228, usage 65535).
if {$::env(GRT_REPAIR)} {
  time_shift_crossings
  report_corner_slack crossings

  timed incremental {global_route -start_incremental -allow_congestion}
  # Global-route parasitics read lower than the extracted wires: with no
  # margin, run 017 routed with 548 pins over the slew limit at SS.
  timed repair_design {repair_design -slew_margin 25 -cap_margin 20 -verbose}
  report_corner_slack electrical
  setup_repair grt {
    timed setup {repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -skip_pin_swap -skip_buffer_removal \
      -repair_tns $::env(GRT_SETUP_TNS) -max_passes 100}
  }
  report_corner_slack setup
  if {$::env(GRT_HOLD)} {
    timed hold {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20}
  }
  timed legalize detailed_placement
  timed reroute {
    global_route -end_incremental -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) \
      -congestion_report_file $report_dir/5_grt_congestion_repair.rpt
  }
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_placement -verbose
write_guides $report_dir/../5_4_grt.guide
write_db $::env(STAGE_DB)

report_clock_skew
report_corner_slack repaired
report_tns -digits 1
report_design_area
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded \
  > $report_dir/5_grt_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded \
  > $report_dir/5_grt_hold.rpt

