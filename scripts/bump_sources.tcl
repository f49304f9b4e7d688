# ============================================================================
# bump_sources.tcl  Supply feed points under the bump pads
# ============================================================================

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------
# VDD bumps lie on a 50 um square grid from (25, 25) um, and VSS bumps on the
# same grid shifted by half a pitch in x and in y, so each rail has a 50 um
# pitch and the nearest bump of the other rail is 35 um away. A bump is kept
# where its pad covers an M9 strap of its net, which drops those over the
# notch.
set top_layer    M9
set bump_pitch   50.0
set pad_size     16.0
set point_step   2.0
set grid_origin  {VDD {25.0 25.0} VSS {50.0 50.0}}

set die        [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set layer      [$tech findLayer $top_layer]
if {$layer eq "NULL"} {
  error "no layer $top_layer in the database"
}
set vertical [expr {[$layer getDirection] eq "VERTICAL"}]

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------
# Each strap as {center low high} in um across and along its direction
proc straps {net_name} {
  global block layer dbu vertical
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      if {$vertical} {
        set across [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set low    [expr {double([$box yMin]) / $dbu}]
        set high   [expr {double([$box yMax]) / $dbu}]
      } else {
        set across [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set low    [expr {double([$box xMin]) / $dbu}]
        set high   [expr {double([$box xMax]) / $dbu}]
      }
      lappend found [list $across $low $high]
    }
  }
  if {[llength $found] == 0} {
    error "no $::top_layer straps on $net_name"
  }
  return $found
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# Points run along the center line of every strap under a pad, about every
# 2 um, each in the middle of its stretch.
set half_pad [expr {$pad_size / 2.0}]
set lines   {}
set summary {}
foreach net_name {VDD VSS} {
  set net_straps [straps $net_name]
  lassign [dict get $grid_origin $net_name] x_origin y_origin
  set points {}
  set bumps  0
  for {set bump_x $x_origin} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $y_origin} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      if {$vertical} {
        lassign [list $bump_x $bump_y] pad_across pad_along
      } else {
        lassign [list $bump_y $bump_x] pad_across pad_along
      }
      set bump_points {}
      foreach strap $net_straps {
        lassign $strap across low high
        if {abs($across - $pad_across) > $half_pad} {
          continue
        }
        set start [expr {max($low, $pad_along - $half_pad)}]
        set end   [expr {min($high, $pad_along + $half_pad)}]
        if {$end <= $start} {
          continue
        }
        set count [expr {max(1, int(round(($end - $start) / $point_step)))}]
        for {set index 0} {$index < $count} {incr index} {
          set along [expr {$start + ($index + 0.5) * ($end - $start) / $count}]
          if {$vertical} {
            lappend bump_points [format {["%s", %.3f, %.3f]} $top_layer $across $along]
          } else {
            lappend bump_points [format {["%s", %.3f, %.3f]} $top_layer $along $across]
          }
        }
      }
      if {[llength $bump_points] > 0} {
        incr bumps
        lappend points {*}$bump_points
      }
    }
  }
  puts [format "%s  %d bumps, %d feed points" $net_name $bumps [llength $points]]
  lappend summary "$bumps $net_name"

  lappend lines "sources.$net_name = \["
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    lappend lines "  [join [lrange $points $index [expr {$index + 3}]] {, }],"
  }
  lappend lines "\]"
}

set handle [open $::env(OUT) w]
puts $handle [format "# Written by scripts/bump_sources.tcl from %s: %s bumps, %g um pitch, %g um pads" \
  [file tail $::env(INPUT_DB)] [join $summary " and "] $bump_pitch $pad_size]
puts $handle "# make bump-sources writes it again from the grid; the copy here is what sign-off reads.\n"
puts $handle "\[power\]"
puts $handle [join $lines \n]
close $handle
puts "written $::env(OUT)"
