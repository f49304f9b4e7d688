# ============================================================================
# check_sta.tcl  Netlist, SPEF, SDC and models read back in OpenSTA
# ============================================================================

source [file dirname [info script]]/../libs.tcl

set view_dir $::env(VIEW_DIR)
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set failed   0

proc verdict {ok text} {
  global failed
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failed
  }
}

foreach lib [concat [cell_libs $corner $cell_vts] $macro_libs] {
  read_liberty $lib
}

foreach model {SS TT FF SS_early TT_early FF_early} {
  read_liberty $view_dir/zrop_$model.lib
}

# ----------------------------------------------------------------------------
# Netlist with supply pins
# ----------------------------------------------------------------------------
# Taps and fillers have no Liberty view and link as black boxes.
read_verilog $view_dir/zrop_pg.v
link_design zrop
set pg_cells [llength [get_cells *]]
verdict [expr {$pg_cells == $::env(COMPONENTS)}] \
  "netlist with supply pins links with $pg_cells instances, $::env(COMPONENTS) in the DEF"

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------
read_verilog $view_dir/zrop.v
link_design zrop
set cells [llength [get_cells *]]
verdict [expr {[llength [get_ports *]] == $::env(SIGNAL_PINS)}] \
  "netlist links with $cells instances and [llength [get_ports *]] ports"

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# Every port of the netlist must be a pin of each model, and the supplies
# must be supply pins only.
foreach model {SS TT FF SS_early TT_early FF_early} {
  set missing 0
  foreach port [get_ports *] {
    if {![llength [get_lib_pins -quiet zrop_$model/zrop/[get_full_name $port]]]} {
      incr missing
    }
  }
  set supplies [llength [get_lib_pins -quiet [list zrop_$model/zrop/VDD zrop_$model/zrop/VSS]]]
  verdict [expr {$missing == 0 && $supplies == 0}] \
    "model zrop_$model has every port ($missing missing) and VDD and VSS as supply pins only"
}

read_spef $view_dir/zrop_$corner.spef
# Drivers of nets without a load (clock tree dummy loads, unread macro
# outputs) have no wire and so no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded 0
set listed 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  set ends 0
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && $net ne "NULL"} {
    incr ends [llength [get_pins -quiet -of_objects $net]]
    incr ends [llength [get_ports -quiet [get_full_name $net]]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set ends 1
  }
  if {(![llength $pin] && ![llength [get_ports -quiet $name]]) || $ends > 1} {
    incr loaded
    if {$loaded <= 10} {
      puts "  unannotated driver with loads: $name"
    }
  }
}
verdict [expr {$loaded == 0}] \
  "SPEF at $corner annotates every driver with a load ($listed drivers without a load have none)"

read_sdc $view_dir/zrop_$mode.sdc
sta::redirect_string_begin
check_setup -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
verdict [expr {[string trim $setup_report] eq ""}] "SDC of $mode has no clock conflict, loop or broken generated clock"

# Instances and ports named in a verbose check_setup report. A warning
# whose objects can't be read counts as one unnamed object.
proc listed_instances {options} {
  sta::redirect_string_begin
  check_setup -verbose {*}$options
  set report [sta::redirect_string_end]
  set found {}
  set warnings 0
  foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      regexp {^(.*)/[^/]+$} $name -> name
      dict set found $name 1
    } elseif {[regexp {^Warning} $line]} {
      incr warnings
    }
  }
  if {$warnings && ![dict size $found]} {
    dict set found "(unnamed in: [string trim $report])" 1
  }
  return $found
}

set unclocked     [listed_instances -no_clock]
set unconstrained [listed_instances -unconstrained_endpoints]
verdict [expr {[dict size $unclocked] == 0}] \
  "SDC of $mode leaves [dict size $unclocked] registers unclocked [lrange [dict keys $unclocked] 0 2]"
verdict [expr {[dict size $unconstrained] == 0}] \
  "SDC of $mode leaves [dict size $unconstrained] instances with unconstrained endpoints [lrange [dict keys $unconstrained] 0 2]"

puts [format "timing of %s at %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

if {$failed} {
  puts "OpenSTA read-back: $failed checks failed"
  exit 1
}
