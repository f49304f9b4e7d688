# ============================================================================
# repair.tcl  Setup and hold repair after the clock tree
# ============================================================================

source [file dirname [info script]]/libs.tcl
source [file dirname [info script]]/slack.tcl

read_views_corners $cell_vts
read_db $::env(INPUT_DB)

# Port budgets count from the mean clock arrival, so the SDC is read once
# the tree exists. Scan enable stays free, so that the scan input paths of
# shift get hold repair beside the functional ones.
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
source [file dirname [info script]]/clock_wire.tcl
set_routing_layers -signal $signal_layers -clock M6-M7
set_dont_use $dont_use_cells
source $::env(TECH_DIR)/padding.tcl

estimate_parasitics -placement
report_corner_slack tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
setup_repair repair {repair_timing -setup -skip_pin_swap -repair_tns 0 -max_passes 200}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20

detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(STAGE_DB)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report_dir $::env(REPORT_DIR)

report_clock_skew
report_corner_slack repaired
report_tns -digits 1
report_design_area
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded \
  > $report_dir/5_repair_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded \
  > $report_dir/5_repair_hold.rpt
