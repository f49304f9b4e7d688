# ============================================================================
# place.tcl  Timing-driven global and detailed placement
# ============================================================================

source [file dirname [info script]]/libs.tcl

read_views SS $cell_vts
read_db $::env(INPUT_DB)

# A constraint that names nothing fails the stage.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {not found} $line]} {
    error "constraint matches nothing: $line"
  }
}

# Scan enable is left free in the flow, so that repair sees the scan input
# paths of shift as well as the functional ones and buffers the enable.
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops drop analysis of the
# grid. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

# Padding is set in every session that legalizes, so no step drops it.
source $::env(TECH_DIR)/padding.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Timing-driven placement reweights nets by slack at SS. Its repair stays
# virtual, so that buffers are added once, by repair_design below. Each of
# its two iterations rebuffers every driver, about 16 minutes at 90,000
# cells, so CI places by wire length alone (PLACE_TIMING_DRIVEN=0).
set placement_args {}
if {$::env(PLACE_TIMING_DRIVEN)} {
  set placement_args {-timing_driven -keep_resize_below_overflow 0}
}
# The cells need 41% of the free area. Where the routing estimate overflows
# they are inflated, since at a target density of 0.70 they packed to twice
# the track supply in places. A target of 0.55 spread them further but cost
# 66 ps of setup at SS.
global_placement -density 0.65 -routability_driven {*}$placement_args

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis gives each module one tie cell of a kind, and repair does not
# buffer a tie net: in run 018 one TIELOx1 drove 26 loads across the tile
# control, and all 27 pins over the slew limit at sign-off lay on its net.
# Each load gets a tie of its own beside it. The scan input tie is
# dont_touch until stitching and keeps its net.
repair_tie_fanout -separation 0.5 $tie_lo_cell/L
repair_tie_fanout -separation 0.5 $tie_hi_cell/H

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Sizing and buffering at SS after the electrical repair took the first
# placement from -1147 to -395 ps in under four minutes, where two rounds of
# timing-driven placement had cost 35 minutes. CI leaves it out.
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -skip_pin_swap -repair_tns 0 -max_passes 200
}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report_dir $::env(REPORT_DIR)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $report_dir/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/4_place_hold.rpt

write_db $::env(STAGE_DB)
