# ============================================================================
# check_floorplan.tcl  Floorplan and scan rules, placed or final database
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/libs.tcl
source $::env(TECH_DIR)/reserved_tracks.tcl

read_views SS $cell_vts
read_db $::env(CHECK_DB)

# A case from tests/cases may damage the database in memory first.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

source [file join [file dirname [info script]] check_common.tcl]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
# The outline and the notch are read from the floorplan script, so the
# database is held to what the flow asked for.
set handle [open $flow_dir/floorplan.tcl]
set floorplan_text [read $handle]
close $handle
foreach name {die_width die_height notch_width notch_height} {
  if {![regexp "\nset $name +(\[0-9.\]+)" $floorplan_text -> value]} {
    error "no $name in flow/floorplan.tcl"
  }
  set setting($name) $value
}

set target_utilization 52.0
set utilization_margin 2.0
set aspect_ratio       1.3

# ----------------------------------------------------------------------------
# Outline and notch
# ----------------------------------------------------------------------------
set die    [$block getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]
result outline [expr {abs($width - $setting(die_width)) < 0.01 && abs($height - $setting(die_height)) < 0.01
                      && abs($width / $height - $aspect_ratio) < 0.02}] \
  [format "%.3f x %.3f um, %.3f:1" $width $height [expr {$width / $height}]]

set notch {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
}
if {$notch eq ""} {
  result notch 0 "no hard blockage in the upper-right corner"
  set notch_x [$die xMax]
  set notch_y [$die yMax]
} else {
  set notch_x [$notch xMin]
  set notch_y [$notch yMin]
  set notch_share_x [expr {double([$notch getDX]) / [$die dx]}]
  set notch_share_y [expr {double([$notch getDY]) / [$die dy]}]
  result notch [expr {abs($notch_share_x - $setting(notch_width)) < 0.005
                      && abs($notch_share_y - $setting(notch_height)) < 0.005}] \
    [format "%.1f%% of the width, %.1f%% of the height" [expr {100 * $notch_share_x}] [expr {100 * $notch_share_y}]]
}

proc in_notch {box} {
  global notch_x notch_y
  return [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}]
}

set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y
      && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $covered} {
    lappend missing $layer
  }
}
if {[llength $missing] == 0} {
  result notch_obstructions 1 "M1 to M9"
} else {
  result notch_obstructions 0 "missing on [join $missing]"
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
set intruders {}
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
result notch_cells [expr {[llength $intruders] == 0}] "[llength $intruders] inside [lrange $intruders 0 4]"

set rows 0
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    incr rows
  }
}
result notch_rows [expr {$rows == 0}] "$rows inside"

set pins_inside 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch $box]} {
        incr pins_inside
      }
    }
  }
}
result notch_pins [expr {$pins_inside == 0}] "$pins_inside pin shapes inside"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Starting utilization counts the scan netlist as placed by the floorplan,
# before repair adds buffers, so it is read from the scan database.
set start_block $block
if {[info exists ::env(START_DB)] && $::env(START_DB) ne ""} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(START_DB)
  set start_block [[$start_db getChip] getBlock]
}
set macro_area 0.0
set cell_area  0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {[um [$die dx]] * [um [$die dy]] - [um [expr {[$die xMax] - $notch_x}]] * [um [expr {[$die yMax] - $notch_y}]]}]
set utilization [expr {100.0 * ($macro_area + $cell_area) / $l_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "%.1f%% over the L (%.0f um2 of cells and taps, %.0f um2 of macros, %.0f um2 of L), target %.0f%%" \
     $utilization $cell_area $macro_area $l_area $target_utilization]

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------
# Each port's side and span: left or bottom edge, or the notch's inner edges.
proc pin_place {name} {
  global block die notch_x notch_y
  set bterm [$block findBTerm $name]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return {none 0}
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    return [list left $y]
  } elseif {[$box yMin] == [$die yMin]} {
    return [list bottom $x]
  } elseif {[$box xMax] == $notch_x && $y > $notch_y} {
    return [list notch $y]
  } elseif {[$box yMax] == $notch_y && $x > $notch_x} {
    return [list notch $x]
  }
  return [list elsewhere $x]
}

proc interface_span {patterns side} {
  global block
  set low  1e12
  set high -1e12
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    lassign [pin_place $name] where position
    if {$where ne $side} {
      lappend wrong "$name ($where)"
    } else {
      set low  [expr {min($low, $position)}]
      set high [expr {max($high, $position)}]
    }
  }
  return [list $wrong [um $low] [um $high]]
}

lassign [interface_span {quad_*} left] wrong quad_low quad_high
result pins_quad [expr {[llength $wrong] == 0 && $quad_low > 0.5 * $height}] \
  [format "left, y %.1f to %.1f %s" $quad_low $quad_high [lrange $wrong 0 3]]

lassign [interface_span {reg_*} left] wrong reg_low reg_high
result pins_register [expr {[llength $wrong] == 0 && $reg_high < $quad_low}] \
  [format "left, y %.1f to %.1f %s" $reg_low $reg_high [lrange $wrong 0 3]]

lassign [interface_span {scan_*} left] wrong scan_low scan_high
result pins_scan [expr {[llength $wrong] == 0 && $scan_high < $reg_low}] \
  [format "left, y %.1f to %.1f %s" $scan_low $scan_high [lrange $wrong 0 3]]

lassign [interface_span {clk rst_n} bottom] wrong clock_low clock_high
result pins_clock [expr {[llength $wrong] == 0 && abs($clock_low - 123.0) < 15.0 && abs($clock_high - 123.0) < 15.0}] \
  [format "bottom, x %.1f to %.1f %s" $clock_low $clock_high [lrange $wrong 0 3]]

lassign [interface_span {mem_*} bottom] wrong mem_low mem_high
result pins_memory [expr {[llength $wrong] == 0}] \
  [format "bottom, x %.1f to %.1f %s" $mem_low $mem_high [lrange $wrong 0 3]]

lassign [interface_span {mask_*} notch] wrong mask_low mask_high
result pins_mask [expr {[llength $wrong] == 0}] "notch inner edges [lrange $wrong 0 3]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macro_count [expr {[llength $macros] == 13}] "[llength $macros] macros"

set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend problems "$name turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  if {[in_notch $box]} {
    lappend problems "$name in the notch"
  }
  if {[$box yMin] % [expr {round(0.048 * $dbu)}] != 0} {
    lappend problems "$name pins off the M4 tracks"
  }
  if {[$box xMin] % [expr {round($reserved_step * $dbu)}] != 0} {
    lappend problems "$name off the reserved-track step"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] > 0} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
}
result macro_rules [expr {[llength $problems] == 0}] [join [lrange $problems 0 5] "; "]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals stay on M1 to M7: the flow's range, the pins and any signal wire.
set top_signal [lindex [split $signal_layers -] end]
set top_level  [[$tech findLayer $top_signal] getRoutingLevel]
set high_shapes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_shapes [$bterm getName]
      }
    }
  }
}
set routed_nets   0
set decoder       [odb::dbWireDecoder]
set layer_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > 7} {
        lappend high_shapes [$net getName]
      }
    }
  }

  # Routed wire is held in the net's dbWire, not in special wires. Only the
  # opcodes that start a path or pass a via change the layer, so only those
  # are read; the final database decodes in about ten seconds.
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $layer_opcodes && [[$decoder getLayer] getRoutingLevel] > 7} {
      lappend high_shapes [$net getName]
      break
    }
  }
}
result routing_layers [expr {$top_level <= 7 && [llength $high_shapes] == 0}] \
  "flow range $signal_layers, $routed_nets routed nets, [llength $high_shapes] signal shapes above M7 [lrange $high_shapes 0 3]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Repair buffers the enable, so each scan enable pin is traced back through
# buffers to the port.
set scan_net [[$block findBTerm scan_en] getNet]
set enable_nets [dict create $scan_net 1]
set frontier [list $scan_net]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ![dict exists $enable_nets $out]} {
          dict set enable_nets $out 1
          lappend next $out
        }
      }
    }
  }
  set frontier $next
}

set scan_insts  {}
set plain_flops {}
set loose       {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_insts $inst
    if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
      lappend loose [$inst getName]
    }
  } elseif {[string match DFF* $master]} {
    lappend plain_flops [$inst getName]
  }
}
set scan_flops [llength $scan_insts]
result scan_flops [expr {$scan_flops > 0 && [llength $plain_flops] == 0 && [llength $loose] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] without scan, [llength $loose] off scan_en"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Before stitching every scan input hangs on scan_tie_lo. A database where
# the net is left with only some of them is partly stitched and fails.
set tie_net [$block findNet scan_tie_lo]
if {$tie_net ne "NULL"} {
  set tied 0
  foreach iterm [$tie_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr tied
    }
  }
  if {$tied == $scan_flops} {
    note scan_chains "not stitched yet, scan inputs are tied low"
  } else {
    result scan_chains 0 "partly stitched, $tied of $scan_flops scan inputs on scan_tie_lo"
  }
} else {
  # Each chain is traced back from its scan_out port: from a flop's QN to
  # its SI, from the lockup latch's Q to its D, and through the buffers,
  # hold buffers and inverters that repair and the ECO put on the path. QN
  # also feeds logic, so the trace runs against the shift direction.
  set chain_count 16
  set problems {}
  set lengths  {}
  set broken   0
  set chain_of [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend problems "no net on scan_out\[$chain\]"
      lappend lengths 0
      incr broken
      continue
    }
    set net     [$port getNet]
    set visited [dict create]
    set flops   0
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        set start [lindex [$net getBTerms] 0]
        set end [expr {$start eq "" ? "undriven net [$net getName]" : [$start getName]}]
        break
      }
      set inst [$driver getInst]
      if {[dict exists $visited $inst]} {
        set end "a loop at [$inst getName]"
        break
      }
      dict set visited $inst 1
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        incr flops
        dict lappend chain_of $inst $chain
        set input SI
      } elseif {[string match DLL* $master]} {
        set input D
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set input A
      } else {
        set end "[$inst getName] ($master)"
        break
      }
      set net [[$inst findITerm $input] getNet]
      if {$net eq "NULL"} {
        set end "open $input of [$inst getName]"
        break
      }
    }
    lappend lengths $flops
    if {$end ne "scan_in\[$chain\]"} {
      lappend problems "scan_out\[$chain\] traced back to $end"
      incr broken
    }
  }

  # Port count
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      incr ports
    }
  }
  if {$ports != $chain_count} {
    lappend problems "$ports scan_out ports for $chain_count chains"
  }

  # Balance
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    lappend problems "chain [lsearch $lengths $shortest] of $shortest flops"
  }

  # One chain a flop
  set single 0
  foreach inst $scan_insts {
    if {![dict exists $chain_of $inst]} {
      lappend problems "[$inst getName] on no chain"
    } elseif {[llength [dict get $chain_of $inst]] > 1} {
      lappend problems "[$inst getName] on chains [join [dict get $chain_of $inst] { and }]"
    } else {
      incr single
    }
  }

  set detail "$ports chains, $broken broken, $shortest to $longest flops, $single of $scan_flops scan flops on exactly one chain"
  if {[llength $problems] > 0} {
    append detail ", first: [lindex $problems 0]"
  }
  result scan_chains [expr {[llength $problems] == 0}] $detail
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
