# ============================================================================
# netlist.tcl  Routed netlist with and without supply pins
# ============================================================================

source [file dirname [info script]]/../libs.tcl

read_views SS $cell_vts
read_db $::env(FINAL_DB)
set view_dir $::env(VIEW_DIR)

# Taps and fillers have no logic. They stay in the netlist with supply
# pins, which is the one compared against the layout.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical [$master getName] 1
  }
}
set physical [lsort [dict keys $physical]]
puts "left out of the netlist without supply pins: [lsort $physical]"

write_verilog -remove_cells $physical $view_dir/zrop.v
write_verilog -include_pwr_gnd $view_dir/zrop_pg.v
