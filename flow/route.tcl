# ============================================================================
# route.tcl  Detailed routing and filler
# ============================================================================

source [file dirname [info script]]/libs.tcl

read_views SS $cell_vts
read_db $::env(INPUT_DB)

source $::env(TECH_DIR)/padding.tcl
set report_dir $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock M6-M7
detailed_route \
  -output_drc $report_dir/6_route_drc.rpt -save_guide_updates -verbose 1

# The routed database is saved before filler as well, so that a filler
# fault costs no routing.
write_db [file rootname $::env(STAGE_DB)]_unfilled.odb

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# Plain filler goes in after routing, since it holds only the rails. Each
# flavor's implant needs filler of its own flavor. Decap cells are left out,
# because their M1 could break spacing to routed wires.
set filler_cells {}
foreach flavor {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $::env(STAGE_DB)
