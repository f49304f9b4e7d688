# ============================================================================
# eco.tcl  Clock leaf splits and timing repair on the routed database
# ============================================================================

source [file dirname [info script]]/libs.tcl
source [file dirname [info script]]/slack.tcl
source [file dirname [info script]]/clock_geometry.tcl

read_views_corners $cell_vts
read_db $::env(INPUT_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock M6-M7
set_dont_use $dont_use_cells
source $::env(TECH_DIR)/padding.tcl

set block      [ord::get_db_block]
set db         [ord::get_db]
set step       $::env(ECO_STEP)
set ::flow_dir [file dirname [info script]]
set report_dir $::env(REPORT_DIR)
set prefix     $report_dir/[expr {$step eq "clock" ? "6_clock" : "6_eco"}]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------
# Sign-off's own SPEF is read where a run has left it, else OpenRCX
# extracts with the kit's rules. A net that repair changes has no SPEF and
# is timed without wire (EST-0027), since placement estimates mixed with
# SPEF stop repair_design (EST-0104), so hold is repaired with a margin.
# OpenRCX runs in a session of its own on a copy of the database, because
# it drops the detailed router's patches from the database that it reads.
# The copy is then timed at TT for the worst clock-pin slew of each leaf.
proc load_parasitics {leaf_table} {
  global report_dir
  set spef_dir $::env(SPEF_DIR)
  if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
    foreach corner {SS FF} {
      read_spef -corner $corner $spef_dir/$corner.spef
    }
    puts "parasitics from $spef_dir"
    set spef $spef_dir/TT.spef
    set copy $report_dir/eco_extract.odb
    write_db $copy
  } else {
    set copy $report_dir/eco_extract.odb
    set spef $report_dir/eco.spef
    write_db $copy
    exec env EXTRACT_DB=$copy EXTRACT_SPEF=$spef openroad -no_init \
      -threads [ord::thread_count] -exit $::flow_dir/extract.tcl \
      > $report_dir/eco_extract.log 2>@1
    foreach corner {SS FF} {
      read_spef -corner $corner $spef
    }
    puts "parasitics from OpenRCX"
  }
  exec env LEAF_DB=$copy LEAF_SPEF=$spef LEAF_TABLE=$leaf_table SDC_FILE=$::env(SDC_FILE) \
    openroad -no_init -threads [ord::thread_count] -exit $::flow_dir/leaf_slew.tcl \
    > [file rootname $leaf_table].log 2>@1
  file delete $copy
  return [read_leaf_table $leaf_table]
}

# Leaf drivers by worst clock-pin slew at TT, slowest first
proc read_leaf_table {path} {
  set rows {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    lappend rows $line
  }
  close $handle
  return [lsort -real -decreasing -index 1 $rows]
}

proc report_leaves {stage rows} {
  lassign [lindex $rows 0] name slew sinks
  puts [format "leaf slew %-8s TT  worst %6.1f ps at %s (%d sinks), %d leaves over %.0f ps" \
    $stage $slew $name $sinks [llength [slow_leaves $rows]] $::env(ECO_LEAF_SLEW_PS)]
}

proc slow_leaves {rows} {
  set slow {}
  foreach row $rows {
    if {[lindex $row 1] > $::env(ECO_LEAF_SLEW_PS)} {
      lappend slow $row
    }
  }
  return $slow
}

# Wire of each routed net, by its encoded length and opcode count
proc wire_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] "[$wire length] [$wire count]"
    }
  }
  return $signatures
}

# Each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# ----------------------------------------------------------------------------
# Detailed route of the ECO, in a session of its own
# ----------------------------------------------------------------------------
if {[info exists ::env(ECO_PHASE)] && $::env(ECO_PHASE) eq "route"} {
  timed detailed_route {
    detailed_route -output_drc ${prefix}_drc.rpt -verbose 1
  }

  # Wires changed against the routed input
  set wires_before {}
  set channel [open $::env(WIRES_BEFORE)]
  while {[gets $channel line] >= 0} {
    dict set wires_before [lindex $line 0] [lindex $line 1]
  }
  close $channel
  set wires_after [wire_signatures $block]
  set changed 0
  set unrouted 0
  dict for {name signature} $wires_before {
    if {![dict exists $wires_after $name]} {
      incr unrouted
    } elseif {[dict get $wires_after $name] ne $signature} {
      incr changed
    }
  }
  set added 0
  foreach name [dict keys $wires_after] {
    if {![dict exists $wires_before $name]} {
      incr added
    }
  }
  puts "wires: [dict size $wires_before] before, [dict size $wires_after] after,\
        $changed changed, $added new, $unrouted gone"

  set filler_cells {}
  foreach flavor {L R SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  write_db $::env(STAGE_DB)

  # The timing step extracts again for its report. The clock step leaves
  # that to the timing step, which extracts first.
  if {$step eq "clock"} {
    exit 0
  }
  set ::env(SPEF_DIR) ""
  timed extraction {set leaves [load_parasitics ${prefix}_leaves_after.txt]}
  report_corner_slack after
  report_leaves after $leaves
  time_shift_crossings
  report_corner_slack after_crossings
  report_check_types -max_slew -max_capacitance -violators > ${prefix}_drv_after.rpt
  exit 0
}

timed extraction {set leaves [load_parasitics ${prefix}_leaves_before.txt]}
report_corner_slack before
report_leaves before $leaves
time_shift_crossings
report_corner_slack crossings

# ----------------------------------------------------------------------------
# What to change
# ----------------------------------------------------------------------------
# The clock step splits every leaf over the bar, the timing step repairs
# setup, hold, slew and capacitance.
set violated 0
set slow {}
if {$step eq "clock"} {
  set slow [slow_leaves $leaves]
  set violated [expr {[llength $slow] > 0}]
} elseif {$::env(ECO_REPAIR)} {
  foreach corner {SS FF} {
    if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < 0} {
      set violated 1
    }
  }
  if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    set violated 1
  }
  report_check_types -max_slew -max_capacitance -violators > ${prefix}_drv_before.rpt
} else {
  puts "ECO repair off: the routed database passes unchanged"
}

if {!$violated} {
  check_placement -verbose
  write_db $::env(STAGE_DB)
  exit 0
}

set wires_before [wire_signatures $block]

# Each cell's master and place, and each net's pins
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
timed incremental {global_route -start_incremental -allow_congestion}

# ----------------------------------------------------------------------------
# Clock leaf splits
# ----------------------------------------------------------------------------
# A leaf driver whose routed clock pins see an edge over the bar at TT is
# split in two by location. The copy takes the same master and inputs, the
# half of the sinks farther from the driver and a net of its own, and both
# drivers move to the centroids of their halves. No stage is added, so the
# split leaves stay at the depth of the others.
set moved {}
proc split_leaf {inst} {
  global block moved
  set master [$inst getMaster]
  set output [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]
  set net [[$inst findITerm $output] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} {
    return 0
  }
  lassign [split_sinks $sinks 2] near far
  lassign [$inst getLocation] x y
  lassign [centroid $near] near_x near_y
  lassign [centroid $far] far_x far_y
  if {abs($far_x - $x) + abs($far_y - $y) < abs($near_x - $x) + abs($near_y - $y)} {
    lassign [list $far $near] near far
  }

  set name [$inst getName]_split
  set copy [odb::dbInst_create $block $master $name]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && ![$pin_net isSpecial] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
    }
  }
  [$copy findITerm $output] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }

  # Each driver goes to the centroid of its half, less half its width.
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [centroid $near] x y
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  lassign [centroid $far] x y
  $copy setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $copy setPlacementStatus PLACED
  dict set moved [$inst getName] 1
  puts [format "split %s (%s): %d and %d sinks" [$inst getName] [$master getName] \
    [llength $near] [llength $far]]
  return 1
}

set splits 0
foreach row $slow {
  incr splits [split_leaf [$block findInst [lindex $row 0]]]
}
if {$step eq "clock"} {
  puts "clock leaves split: $splits"
}

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------
# A split adds a leaf driver to its tap, whose other leaves then arrive
# later: in run 024 one ICGx8DC copy (5.7 fF of clock pin) took the sinks
# under a trimmed BUFx8 tap 6 ps later and the skew at SS to 82.1 ps. On
# the extraction of the split tree, the tap of the latest sink is made one
# step stronger until the skew at SS is under ECO_SKEW_PS, and a step that
# does not lower the skew is undone. Sizing keeps each net's pins, so the
# extracted wire still holds for the sized tap.
set tap_steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}

proc clock_extremes {} {
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $pin]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $pin]
    }
  }
  return [list $earliest $latest [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_driver {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  return [net_driver [[$inst findITerm $pin] getNet]]
}

if {$step eq "timing"} {
  lassign [clock_extremes] earliest latest skew
  puts [format "clock skew before SS  %.1f ps, latest %.1f ps at %s" $skew [lindex $latest 0] \
    [get_full_name [lindex $latest 1]]]
  for {set pass 0} {$pass < 8 && $skew > $::env(ECO_SKEW_PS)} {incr pass} {
    set leaf [net_driver [[sta::sta_to_db_pin [lindex $latest 1]] getNet]]
    set tap [input_driver $leaf]
    set master [$tap getMaster]
    if {![regexp {^(BUF[A-Za-z0-9]+)_ASAP7_75t_(.)$} [$master getName] -> base flavor]} {
      break
    }
    set index [lsearch -exact $tap_steps $base]
    if {$index < 0 || $index + 1 >= [llength $tap_steps]} {
      break
    }
    $tap swapMaster [$db findMaster [lindex $tap_steps [expr {$index + 1}]]_ASAP7_75t_$flavor]
    lassign [clock_extremes] next_earliest next_latest next_skew
    if {$next_skew >= $skew} {
      $tap swapMaster $master
      puts [format "tap %s: %s stronger gives %.1f ps, undone" [$tap getName] $base $next_skew]
      break
    }
    puts [format "tap %s: %s to %s, skew %.1f ps" [$tap getName] $base \
      [lindex $tap_steps [expr {$index + 1}]] $next_skew]
    lassign [list $next_earliest $next_latest $next_skew] earliest latest skew
  }
  puts [format "clock skew after SS  %.1f ps" $skew]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
if {$step eq "timing"} {
  timed repair_design {repair_design}
  report_corner_slack electrical
  setup_repair eco {timed setup {repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 100}}
  report_corner_slack setup
  timed hold {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 5}
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that legalization moves only new, resized
# and split ones. Cells locked before (taps, edge cells) stay locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $cells_before $name] && ![dict exists $moved $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
timed legalize detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# A net is opened where its pins changed, or where one of its cells moved
# or changed footprint. A swap between the L, R and SL flavors of one cell
# keeps every pin shape, so its wires stay.
set opened {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location orient
    set footprint [regsub {_(L|R|SL)$} $master {}]
    if {[list $location $orient] eq $place
        && [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}] eq $footprint} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set opened [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set opened $name 1
  }
}
# Nets whose wire has a point on a gcell line inside a pin of the same net.
# The detailed router cuts the die into workers on gcell lines and splits
# every wire it keeps at the edge of the worker it routes. A kept wire can
# so end on a worker edge inside the pin it reaches. A later worker on the
# other side of that edge takes the pin as a terminal of the net, and when
# none of the pin's access points lies inside its box it stops with
# DRT-1231. The ECO route visits every worker in its first iteration, so
# such nets are opened before it. Nets in skip are not looked at.
proc nets_split_on_pins {block skip} {
  set grid [$block getGCellGrid]
  set lines_x {}
  set lines_y {}
  foreach x [lrange [$grid getGridX] 1 end] { dict set lines_x $x 1 }
  foreach y [lrange [$grid getGridY] 1 end] { dict set lines_y $y 1 }
  set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                     $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set via_ops  [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $skip [$net getName]]} {
      continue
    }
    $decoder begin $wire
    set layer ""
    set on_line 0
    set points {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in $path_ops} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op in $point_ops} {
        lassign [$decoder getPoint] x y
        set on_line [expr {[dict exists $lines_x $x] || [dict exists $lines_y $y]}]
        if {$on_line} {
          lappend points $layer $x $y
        }
      } elseif {$op in $via_ops} {
        # a via lands on the layer it leaves to as well
        set layer [[$decoder getLayer] getName]
        if {$on_line} {
          lappend points $layer $x $y
        }
      }
    }
    if {$points eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set width  [$master getWidth]
      set height [$master getHeight]
      lassign [$inst getLocation] ox oy
      set orient [$inst getOrient]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set shape_layer [$box getTechLayer]
          if {$shape_layer eq "NULL"} {
            continue
          }
          set x0 [$box xMin]; set x1 [$box xMax]
          set y0 [$box yMin]; set y1 [$box yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          foreach {layer x y} $points {
            if {$layer eq [$shape_layer getName]
                && $x >= $ox + $x0 && $x <= $ox + $x1
                && $y >= $oy + $y0 && $y <= $oy + $y1} {
              dict set found [$net getName] "[$inst getName]/[[$iterm getMTerm] getName] $layer $x $y"
            }
          }
        }
      }
    }
  }
  return $found
}
set split [nets_split_on_pins $block $opened]
dict for {name where} $split {
  dict set opened $name 1
}
puts "nets split on a pin at a gcell line: [dict size $split]"
set destroyed 0
foreach name [dict keys $opened] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "nets opened: [dict size $opened], wires removed: $destroyed"

# The closing incremental route also reroutes nets through overflowed
# edges, whose guides are dropped below, so one overflow iteration is
# asked for. It still took 551 s against 590 s with ten.
timed reroute {
  global_route -end_incremental -allow_congestion -congestion_iterations 1
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Every net keeps the guide of the incremental route, and the detailed
# router keeps the wires that it finds and routes the opened nets. With
# guides cleared on wired nets (run 014) its first iteration held 25.6 GB
# and was stopped by the system. It runs in a session of its own, so that
# a pin left without an access point (DRT-1231, on a net that was not
# opened) can have its net opened too and the route started again.
set guided   [file rootname $::env(STAGE_DB)]_guided.odb
set signfile ${prefix}_wires_before.txt
set channel [open $signfile w]
dict for {name signature} $wires_before {
  puts $channel [list $name $signature]
}
close $channel
for {set attempt 1} {1} {incr attempt} {
  write_db $guided
  set log ${prefix}_route_$attempt.log
  set status [catch {
    exec env ECO_PHASE=route INPUT_DB=$guided WIRES_BEFORE=$signfile openroad -no_init \
      -threads [ord::thread_count] -exit $::flow_dir/eco.tcl > $log 2>@1
  }]
  if {!$status} {
    puts "detailed route of the ECO: attempt $attempt ended, see $log"
    break
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $text]
  if {[llength $pins] == 0 || $attempt >= 3} {
    error "detailed route of the ECO failed in attempt $attempt, see $log"
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 names pin $pin, which has no net"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "attempt $attempt: DRT-1231 at $pin, which has no access point, net [[$iterm getNet] getName] opened"
  }
}
file delete $guided
