# ============================================================================
# check_clock.tcl  Clock insertion, skew and trunk layers at one corner
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/libs.tcl

set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} {
  error "CHECK_CORNER must be SS, TT or FF, not $corner"
}
read_views $corner {LVT RVT SLVT}
read_db $::env(CHECK_DB)

source [file join [file dirname [info script]] check_common.tcl]

set insertion_limit   350.0
set skew_limit        80.0
set trunk_share_limit 90.0
set trunk_layers      {M6 M7}

# ----------------------------------------------------------------------------
# Mode and parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc [file normalize $flow_dir/../constraints/func.sdc]
set_propagated_clock [all_clocks]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# CHECK_SPEF names a SPEF to read. On a routed database it is extracted
# there first when it does not exist yet, so later corners reuse it.
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  note parasitics "read from $spef"
} elseif {$routed} {
  if {$spef eq ""} {
    set spef [file rootname $::env(CHECK_DB)].rcx.spef
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  note parasitics "extracted by OpenRCX into $spef"
} else {
  # Before routing the clock is estimated on the trunk layers, as in the
  # clock tree stage.
  source $platform_dir/setRC.tcl
  source $flow_dir/clock_wire.tcl
  estimate_parasitics -placement
  note parasitics "estimated from placement, clock wire as M6 and M7"
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# The tree is walked from the clk port through buffers, inverters and clock
# gates. Every other pin it reaches is a sink: flop, latch or SRAM clock pin.
# A net that drives a sink or a clock gate is a leaf net, as the tree builder
# counts them. Buffers and inverters with no output net are the tree
# builder's dummy loads.
set clock_bterm [$block findBTerm clk]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
  error "no clk port net"
}
set root_net [get_nets [[$clock_bterm getNet] getName]]

set sinks       {}
set tree_nets   {}
set gate_count  0
set stage_count 0
set dummy_count 0
set pending     [list [list $root_net 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net inverted
  set leaf 0
  foreach pin [sta::net_load_pins $net] {
    if {[sta::Pin_is_top_level_port $pin]} {
      continue
    }
    set cell      [get_cells -of_objects $pin]
    set lib_cell  [sta::Instance_liberty_cell $cell]
    set cell_name [get_property $cell ref_name]
    set pin_name  [get_property $pin lib_pin_name]
    if {[string match ICG* $cell_name] && $pin_name eq "CLK"} {
      incr gate_count
      set leaf 1
      set next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$next ni {"" NULL}} {
        lappend pending [list $next $inverted]
      }
    } elseif {$lib_cell ne "NULL" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
      set next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$next in {"" NULL}} {
        incr dummy_count
      } else {
        incr stage_count
        lappend pending [list $next [expr {$inverted ^ [$lib_cell is_inverter]}]]
      }
    } else {
      set leaf 1
      lappend sinks [list $pin $inverted [expr {$cell_name in $macro_masters}]]
    }
  }
  lappend tree_nets [list $net $leaf]
}

set macro_sinks 0
foreach sink $sinks {
  incr macro_sinks [lindex $sink 2]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    incr macro_count
  }
}
note clock_tree [format "%d sinks (%d registers, %d SRAM clock pins), %d buffers and inverters, %d clock gates, %d dummy loads, %d nets" \
  [llength $sinks] [expr {[llength $sinks] - $macro_sinks}] $macro_sinks $stage_count $gate_count $dummy_count [llength $tree_nets]]
result clock_sram_pins [expr {$macro_sinks == $macro_count}] "$macro_sinks of $macro_count SRAM clock pins on the clk tree"

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
# Each sink's latency is the late arrival of the rising clk edge, with the
# constraints' derates. Skew is the spread of these late latencies over all
# sinks. Early arrivals are not mixed in, since they would add the whole
# derate window of the tree to the skew.
set latest   -1e30
set earliest 1e30
set unclocked {}
foreach sink $sinks {
  lassign $sink pin inverted
  set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
result clock_arrivals [expr {[llength $sinks] > 0 && [llength $unclocked] == 0}] \
  [string trim "[llength $unclocked] of [llength $sinks] sinks without a clk arrival [join [lrange $unclocked 0 4] {, }]"]
if {[llength $sinks] == [llength $unclocked]} {
  puts "check_clock: no sink has a clk arrival"
  exit 1
}

set skew [expr {$latest - $earliest}]
result clock_insertion [expr {$latest <= $insertion_limit}] \
  [format "%s %.1f ps at %s, limit %.0f ps" $corner $latest $latest_pin $insertion_limit]
result clock_skew [expr {$skew <= $skew_limit}] \
  [format "%s %.1f ps, earliest %.1f ps at %s, limit %.0f ps" $corner $skew $earliest $earliest_pin $skew_limit]

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------
# The limit holds at TT and the other corners only report it. Both clocks'
# register and SRAM clock pins count.
set slew_limit 60.0
set slowest 0.0
set slowest_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
set slew_detail [format "%s %.1f ps at %s, limit %.0f ps at TT" $corner $slowest $slowest_pin $slew_limit]
if {$corner eq "TT"} {
  result clock_slew [expr {$slowest > 0 && $slowest <= $slew_limit}] $slew_detail
} else {
  note clock_slew $slew_detail
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers that capture from an input port or launch to an output port
# must be clocked within port_skew_limit of their clock's mean arrival, the
# mean of early and late latency over all its registers. The limit is 5% of
# the core period, as sign-off holds it: 50 ps at 1.0 GHz, 45.45 ps at 1.1.
set port_skew_limit [expr {0.05 * $::env(CORE_PERIOD_PS)}]

proc mid_arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2}]
}

# The port registers are found in the netlist, forward from each data
# input through logic and back from each output, stopping at registers.
proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
}

proc cone {nets forward} {
  set found {}
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {$forward == [$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $master]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward == [$other isOutputSignal] && [$other getNet] ne "NULL" &&
            [$other getSigType] ni {POWER GROUND}} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}

set input_nets  {}
set output_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk reg_clk rst_n reg_rst_n scan_en}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend input_nets $net
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend output_nets $net
  }
}
set port_cells [dict merge [cone $input_nets 1] [cone $output_nets 0]]

foreach clock {clk reg_clk} {
  set sum 0.0
  set count 0
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [mid_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
    if {[dict exists $port_cells [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      lappend registers [list [get_full_name $pin] $arrival]
    }
  }
  if {$count == 0 || [llength $registers] == 0} {
    result port_skew_$clock 0 "no port register of $clock has an arrival"
    continue
  }
  set mean [expr {$sum / $count}]
  set worst 0.0
  set worst_pin ""
  foreach item $registers {
    lassign $item name arrival
    if {abs($arrival - $mean) > abs($worst)} {
      set worst [expr {$arrival - $mean}]
      set worst_pin $name
    }
  }
  result port_skew_$clock [expr {abs($worst) <= $port_skew_limit}] \
    [format "%s %+.1f ps from the mean %.1f ps at %s over %d port registers, limit %.1f ps" \
       $corner $worst $mean $worst_pin [llength $registers] $port_skew_limit]
}

# ----------------------------------------------------------------------------
# Trunk layers
# ----------------------------------------------------------------------------
# Wire of the nets above the leaf level, summed by layer from the routing.
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set trunk_nets 0
set unrouted   {}
set total      0
set on_trunk   0
foreach item $tree_nets {
  lassign $item net leaf
  if {$leaf} {
    continue
  }
  incr trunk_nets
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [get_full_name $net]
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
      incr total $length
      if {[[$shape getTechLayer] getName] in $trunk_layers} {
        incr on_trunk $length
      }
    }
  }
}

if {!$routed} {
  note clock_trunk_layers "not measured before routing ($trunk_nets nets above the leaf level)"
} elseif {[llength $unrouted] > 0} {
  result clock_trunk_layers 0 "[llength $unrouted] of $trunk_nets nets above the leaf level not routed [join [lrange $unrouted 0 4] {, }]"
} else {
  set share [expr {$total > 0 ? 100.0 * $on_trunk / $total : 0.0}]
  result clock_trunk_layers [expr {$total > 0 && $share >= $trunk_share_limit}] \
    [format "%.1f%% of %.1f um on [join $trunk_layers { and }] over %d nets above the leaf level, limit %.0f%%" \
       $share [expr {double($total) / $dbu}] $trunk_nets $trunk_share_limit]
}

if {$failures > 0} {
  puts "check_clock: $failures failed at $corner"
  exit 1
}
puts "check_clock: all passed at $corner"
