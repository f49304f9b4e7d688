# ============================================================================
# route_fix.tcl  Routed fixes after the timing ECO: far loads over the slew
#                limit, and V1 cuts closer than the corner rule
# ============================================================================
# Two faults that the timing ECO and the router leave on the routed database:
#
# * Load pins over the slew limit on the extracted wire. The ECO's
#   electrical repair buffers a net by its own wire estimate, and a long
#   net can still read over the limit at its far pins once routed. Here the
#   far pins of each such net (those at least as near to the over-limit
#   pins' centroid as to the driver) get a BUFx4f of their own at their
#   centroid.
# * V1 cuts that the router places diagonal to another V1 cut, 18 to 23 nm
#   apart corner to corner. The kit's technology LEF gives V1 only an edge
#   spacing of 18 nm, while the rule deck asks for 23 nm corner to corner
#   (V1.S.2, where both cuts have a 5 nm M2 end-cap; the stage takes every
#   diagonal pair), so the router cannot see the rule. The net of each such router cut is
#   routed again with a V1 keep-out around the other cut, 5 nm wider on each
#   side, so that 18 nm from the keep-out is at least 23 nm from the cut.
#   The keep-outs are removed once routed.
#
# The stage runs where the grade's settings ask for it (ROUTED_FIX). It
# writes its input unchanged when it finds neither fault. Its second phase
# (FIX_PHASE=after) removes the keep-outs, extracts again and counts both
# faults on the result; those counts are the flow's, and sign-off judges.

# The session is set up as the timing ECO's: its script's commands up to
# the block's handle are evaluated here (libraries and corners, the routed
# database, the SDC with scan_en free, wire RC and routing layers). Of the
# rest of that script only the procedures named below are evaluated, so
# that both stages use one text of each.
proc eco_parts {path names} {
  set channel [open $path]
  set command ""
  set setup 1
  set found {}
  while {[gets $channel line] >= 0} {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[string match "set block *" $command]} {
      set setup 0
    }
    if {$setup || ([regexp {^proc (\S+) } $command -> name] && $name in $names)} {
      uplevel #0 $command
      if {!$setup} {
        lappend found $name
      }
    }
    set command ""
  }
  close $channel
  if {$setup} {
    error "no 'set block' command in $path"
  }
  foreach name $names {
    if {$name ni $found} {
      error "procedure $name not found in $path"
    }
  }
}
eco_parts [file dirname [info script]]/eco.tcl \
  {load_parasitics read_leaf_table wire_signatures net_pins nets_split_on_pins}

set block      [ord::get_db_block]
set tech       [[ord::get_db] getTech]
set ::flow_dir [file dirname [info script]]
set report_dir $::env(REPORT_DIR)/fix
file mkdir $report_dir
set prefix     $report_dir/6_fix


# ----------------------------------------------------------------------------
# Load pins over the slew limit
# ----------------------------------------------------------------------------
# report_check_types lists the worst of each pin over all corners. Every
# line of its slew section must parse.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set section ""
  set pins {}
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^max slew$} $line]} {
      set section slew
      continue
    }
    if {[regexp {^max (capacitance|fanout)$} $line]} {
      set section other
      continue
    }
    if {$section ne "slew" || [regexp {^(Pin\s+Limit|-+$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      close $channel
      error "unparsed line in $file: $line"
    }
    lappend pins [list $pin $limit $slew]
  }
  close $channel
  return $pins
}

# The database keeps the brackets of an instance name escaped.
proc iterm_of {pin_name} {
  global block
  set slash [string last / $pin_name]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]] eq "NULL"} {
    error "no instance pin $pin_name in the database"
  }
  return $iterm
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The far pins of a net: those at least as near to the violators' centroid
# as to the driver. They get a buffer at their centroid.
set far_buffer BUFx4f_ASAP7_75t_R
proc split_far_pins {net violators index} {
  global block far_buffer
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    error "net [$net getName] over the slew limit has no driving cell"
  }
  set driver_xy [lrange [$driver getAvgXY] 1 2]
  set points {}
  foreach iterm $violators {
    lappend points [lrange [$iterm getAvgXY] 1 2]
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
  set far {}
  foreach iterm $loads {
    set xy [lrange [$iterm getAvgXY] 1 2]
    if {[manhattan $xy [list $cx $cy]] <= [manhattan $xy $driver_xy]} {
      lappend far $iterm
    }
  }
  set fx [expr {[tcl::mathop::+ {*}[lmap i $far {lindex [$i getAvgXY] 1}]] / [llength $far]}]
  set fy [expr {[tcl::mathop::+ {*}[lmap i $far {lindex [$i getAvgXY] 2}]] / [llength $far]}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins [lmap i $far {get_pins [[$i getInst] getName]/[[$i getMTerm] getName]}]
  insert_buffer -buffer_cell $far_buffer -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}]] \
    -buffer_name fix_slew_$index -net_name fix_slew_net_$index
  puts [format "slew: net %s (%d loads, driver %s) gives its %d far pins to %s at (%.2f, %.2f) um" \
    [$net getName] [llength $loads] [[$driver getInst] getName] [llength $far] $far_buffer \
    [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}]]
}

# ----------------------------------------------------------------------------
# V1 cuts closer than the corner rule
# ----------------------------------------------------------------------------
# Every V1 cut of the cells (pin shapes and obstructions) and of the routed
# wires goes into bins; a router cut whose nearest corner to another cut is
# under the corner spacing, with a gap on both axes, is listed with its net
# and the other cut. Pairs side by side are the router's own edge rule.
set v1 [$tech findLayer V1]
set corner_spacing [expr {round(23 * [$tech getDbUnitsPerMicron] / 1000.0)}]

proc cell_cuts {master} {
  global v1 cell_cut_table
  set name [$master getName]
  if {![info exists cell_cut_table($name)]} {
    set cuts {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $v1} {
            lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $v1} {
        lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set cell_cut_table($name) $cuts
  }
  return $cell_cut_table($name)
}

proc close_cuts {} {
  global block v1 corner_spacing
  set bin 200
  array set bins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] ox oy
    set orient [$inst getOrient]
    foreach cut [cell_cuts $master] {
      lassign $cut x0 y0 x1 y1
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      set box [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
      lappend bins([expr {[lindex $box 0] / $bin}],[expr {[lindex $box 1] / $bin}]) \
        [list {*}$box cell [$inst getName]]
    }
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        continue
      }
      lassign [$decoder getPoint] px py
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $v1} {
          continue
        }
        set cut [list [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
                      [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
        lappend bins([expr {[lindex $cut 0] / $bin}],[expr {[lindex $cut 1] / $bin}]) \
          [list {*}$cut router [$net getName]]
      }
    }
  }
  set pairs {}
  set limit [expr {$corner_spacing * $corner_spacing}]
  foreach key [array names bins] {
    lassign [split $key ,] bx by
    foreach a $bins($key) {
      lassign $a ax0 ay0 ax1 ay1 akind aname
      if {$akind ne "router"} {
        continue
      }
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set near [expr {$bx + $dx}],[expr {$by + $dy}]
          if {![info exists bins($near)]} {
            continue
          }
          foreach b $bins($near) {
            lassign $b bx0 by0 bx1 by1 bkind bname
            set gx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set gy [expr {max($by0 - $ay1, $ay0 - $by1)}]
            if {$gx > 0 && $gy > 0 && $gx * $gx + $gy * $gy < $limit} {
              lappend pairs [list $aname [lrange $a 0 3] $bkind $bname [lrange $b 0 3] $gx $gy]
            }
          }
        }
      }
    }
  }
  return $pairs
}

proc report_pairs {stage pairs} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "V1 cuts under the corner spacing $stage: [llength $pairs]"
  foreach pair $pairs {
    lassign $pair net cut kind name other gx gy
    puts [format "  router cut of %s at (%.3f, %.3f) um and %s cut of %s at (%.3f, %.3f) um, %.1f nm" \
      $net [expr {[lindex $cut 0] / double($dbu)}] [expr {[lindex $cut 1] / double($dbu)}] $kind $name \
      [expr {[lindex $other 0] / double($dbu)}] [expr {[lindex $other 1] / double($dbu)}] \
      [expr {1000.0 * sqrt($gx * $gx + $gy * $gy) / $dbu}]]
  }
}

# OpenRCX extracts the database read, in both phases.
set ::env(SPEF_DIR) ""

# ----------------------------------------------------------------------------
# After the route: keep-outs out, and the faults counted again
# ----------------------------------------------------------------------------
if {[info exists ::env(FIX_PHASE)] && $::env(FIX_PHASE) eq "after"} {
  set keepouts [lmap obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne $v1} continue
    set obstruction
  }]
  if {[llength $keepouts] != $::env(FIX_KEEPOUTS)} {
    error "[llength $keepouts] V1 obstructions in the routed database, $::env(FIX_KEEPOUTS) keep-outs made"
  }
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  write_db $::env(STAGE_DB)
  timed extraction {load_parasitics ${prefix}_leaves_after.txt}
  report_corner_slack after
  puts "load pins over the slew limit after: [llength [slew_violators ${prefix}_slew_after.rpt]]"
  timed cuts {set pairs [close_cuts]}
  report_pairs after $pairs
  exit 0
}

# ----------------------------------------------------------------------------
# What to change
# ----------------------------------------------------------------------------
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $v1} {
    error "the input already has a V1 obstruction, which the keep-outs' removal would take"
  }
}
timed extraction {load_parasitics ${prefix}_leaves_before.txt}
report_corner_slack before
set violators [slew_violators ${prefix}_slew_before.rpt]
puts "load pins over the slew limit before: [llength $violators]"
set by_net {}
foreach row $violators {
  lassign $row pin limit slew
  set iterm [iterm_of $pin]
  if {![$iterm isInputSignal]} {
    puts "slew: $pin is a driver pin, left to the electrical check ([format %.1f $slew] ps)"
    continue
  }
  dict lappend by_net [[$iterm getNet] getName] $iterm
}
timed cuts {set pairs [close_cuts]}
report_pairs before $pairs

if {[dict size $by_net] == 0 && [llength $pairs] == 0} {
  puts "no fault found: the routed database passes unchanged"
  write_db $::env(STAGE_DB)
  exit 0
}

set wires_before [wire_signatures $block]
set cells_before [dict create {*}[concat {*}[lmap inst [$block getInsts] {list [$inst getName] 1}]]]
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
timed incremental {global_route -start_incremental -allow_congestion}

set index 0
dict for {name iterms} $by_net {
  split_far_pins [$block findNet $name] $iterms [incr index]
}

# Only the new buffers move in legalization.
set locked [lmap inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![dict exists $cells_before [$inst getName]]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  set inst
}]
timed legalize detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to route again: those whose pins changed, and the nets of the close
# router cuts, each with a keep-out around the other cut.
set opened {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set opened $name 1
  }
}
set keepouts {}
set margin [expr {round(5 * [$tech getDbUnitsPerMicron] / 1000.0)}]
foreach pair $pairs {
  lassign $pair net cut kind name other
  dict set opened $net 1
  lassign $other x0 y0 x1 y1
  lappend keepouts [odb::dbObstruction_create $block $v1 \
    [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
set split [dict keys [nets_split_on_pins $block $opened]]
puts "nets split on a pin at a gcell line: [llength $split]"
foreach name [concat $split [dict keys $opened]] {
  dict set opened $name 1
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets opened: [dict size $opened], V1 keep-outs: [llength $keepouts]"
timed reroute {global_route -end_incremental -allow_congestion -congestion_iterations 1}

# Detailed route, fill and write by the timing ECO's route phase, in a
# session of its own; the keep-outs are taken out of its database after.
set signfile ${prefix}_wires_before.txt
set channel [open $signfile w]
puts $channel [join [lmap {name signature} $wires_before {list $name $signature}] \n]
close $channel
set guided [file rootname $::env(STAGE_DB)]_guided.odb
write_db $guided
set routed [file rootname $::env(STAGE_DB)]_routed.odb
if {[catch {
  exec env ECO_PHASE=route ECO_STEP=fix REPORT_DIR=$report_dir INPUT_DB=$guided STAGE_DB=$routed \
    WIRES_BEFORE=$signfile openroad -no_init -threads [ord::thread_count] -exit $::flow_dir/eco.tcl \
    > ${prefix}_route.log 2>@1
}]} {
  error "detailed route of the fixes failed, see ${prefix}_route.log"
}
file delete $guided
puts "detailed route of the fixes ended, see ${prefix}_route.log"
if {[catch {
  exec env FIX_PHASE=after FIX_KEEPOUTS=[llength $keepouts] INPUT_DB=$routed openroad -no_init \
    -threads [ord::thread_count] -exit $::flow_dir/route_fix.tcl > ${prefix}_after.log 2>@1
}]} {
  error "the fixes' last step failed, see ${prefix}_after.log"
}
file delete $routed
puts [exec grep -E {^(slack|load pins|V1 cuts|  router cut|time)} ${prefix}_after.log]
