# ============================================================================
# leaf_slew.tcl  Worst clock-pin slew of each clock leaf at TT
# ============================================================================

source [file dirname [info script]]/libs.tcl

# The clock-pin slew limit holds at TT, which the ECO session, timed at SS
# and FF, does not load. This session reads the ECO's extraction at TT and
# writes one line a leaf driver: name, worst slew in ps, sinks.
read_views TT $cell_vts
read_db $::env(LEAF_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(LEAF_SPEF)

set leaves {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      if {![dict exists $leaves $name]} {
        dict set leaves $name [list 0.0 0]
      }
      lassign [dict get $leaves $name] worst sinks
      dict set leaves $name [list [expr {max($worst, $slew)}] [incr sinks]]
    }
  }
}
if {[dict size $leaves] == 0} {
  error "no clock pin with a slew"
}

set handle [open $::env(LEAF_TABLE) w]
dict for {name item} $leaves {
  lassign $item worst sinks
  puts $handle [list $name [format %.2f $worst] $sinks]
}
close $handle
puts "leaf slews: [dict size $leaves] leaf drivers written to $::env(LEAF_TABLE)"
