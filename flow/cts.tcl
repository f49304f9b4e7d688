# ============================================================================
# cts.tcl  Own clock structure, trunk rule and tree reports
# ============================================================================

source [file dirname [info script]]/libs.tcl
source [file dirname [info script]]/slack.tcl

read_views_corners $cell_vts
read_db $::env(INPUT_DB)

proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set sdc_log [utl::teeStringEnd]
  foreach line [split $sdc_log \n] {
    if {[regexp {not found} $line]} {
      error "constraint matches nothing: $line"
    }
  }
  # Scan enable stays free in the flow, so that the scan input paths of
  # shift get hold repair beside the functional ones.
  unset_case_analysis [get_ports scan_en]
}
read_constraints

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source [file dirname [info script]]/clock_wire.tcl

set_routing_layers -signal $signal_layers -clock M6-M7
set_dont_use $dont_use_cells
source $::env(TECH_DIR)/padding.tcl
source $::env(TECH_DIR)/clock_ndr.tcl

# ----------------------------------------------------------------------------
# Clock structure
# ----------------------------------------------------------------------------
source [file dirname [info script]]/clock_structure.tcl

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
# Nets that drive only tree buffers get the double-spacing rule, the same
# nets that the clock check counts above the leaf level. The router keeps
# them on M6 and M7, the layers set for clock nets that drive no sink.
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [net_loads $net]
  set trunk [expr {[llength $loads] > 0}]
  foreach iterm $loads {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
    }
  }
  if {$trunk} {
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    incr trunk_nets
  }
}
puts "trunk nets with the double-spacing rule: $trunk_nets"

# ----------------------------------------------------------------------------
# Legalization and reports
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
write_db $::env(STAGE_DB)

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_corner_slack tree
