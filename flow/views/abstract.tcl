# ============================================================================
# abstract.tcl  LEF abstract of the L-shaped block
# ============================================================================

source [file dirname [info script]]/../libs.tcl
source $::env(TECH_DIR)/reserved_tracks.tcl

read_views SS $cell_vts
read_db $::env(FINAL_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc rect {x1 y1 x2 y2} {
  return "      RECT [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
}

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "expected the notch as the only blockage, found [llength $blockages]"
}
set notch   [[lindex $blockages 0] getBBox]
set notch_x [$notch xMin]
set notch_y [$notch yMin]

# The L as two boxes: the full-width lower part and the upper left arm.
set l_boxes [list [list 0 0 $die_x $notch_y] [list 0 $notch_y $notch_x $die_y]]

# ----------------------------------------------------------------------------
# Signal pins from the pin order
# ----------------------------------------------------------------------------
# Each pin is drawn from the pin order file and must match the routed
# database's shape exactly, so the abstract and the layout cannot drift.
set handle [open $::env(PIN_ORDER)]
set pin_lines [split [read $handle] \n]
close $handle

set lef {}
set mismatches 0
set pin_count 0
foreach line $pin_lines {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line edge index name direction layer x y width height status
  set half_x [expr {round($width  * $dbu) / 2}]
  set half_y [expr {round($height * $dbu) / 2}]
  set x1 [expr {round($x * $dbu) - $half_x}]
  set y1 [expr {round($y * $dbu) - $half_y}]
  set x2 [expr {round($x * $dbu) + $half_x}]
  set y2 [expr {round($y * $dbu) + $half_y}]

  set bterm [$block findBTerm $name]
  set drawn {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$drawn ne [list [list $layer $x1 $y1 $x2 $y2]]} {
    puts "mismatch: $name is $layer $x1 $y1 $x2 $y2 in the pin order, $drawn in the database"
    incr mismatches
  }

  lappend lef "  PIN $name" "    DIRECTION [string toupper $direction] ;" "    USE SIGNAL ;" \
    "    PORT" "      LAYER $layer ;" [rect $x1 $y1 $x2 $y2] "    END" "  END $name"
  incr pin_count
}
if {$mismatches} {
  error "$mismatches pins of the pin order differ from the database"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# The M8 and M9 straps as the grid draws them. The top joins the block from
# M9 and above, so the lower rails are left out.
foreach {net use} {VDD POWER VSS GROUND} {
  set shapes {M8 {} M9 {}}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[dict exists $shapes $layer]} {
        dict lappend shapes $layer [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lappend lef "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  dict for {layer rects} $shapes {
    if {![llength $rects]} {
      error "$net has no strap on $layer"
    }
    lappend lef "      LAYER $layer ;" {*}[lsort -unique $rects]
  }
  lappend lef "    END" "  END $net"
  puts [format "supply pin %s: %d straps on M8, %d on M9" $net \
    [llength [dict get $shapes M8]] [llength [dict get $shapes M9]]]
}

# ----------------------------------------------------------------------------
# Obstructions over the L
# ----------------------------------------------------------------------------
# On M7 the reserved tracks stay open for chip routing. Each opening reaches
# the edges of the block's wires on the kept tracks beside it, so a top wire
# on the reserved track sees the same spacing as in the block.
set m7_pitch    [expr {round($reserved_track_pitch * $dbu)}]
set m7_half     [expr {round($reserved_width * $dbu) / 2}]
set opening     [expr {$m7_pitch - $m7_half}]
set step        [expr {round($reserved_step * $dbu)}]
set first_track [expr {round($reserved_first_track * $dbu)}]

lappend lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend lef "    LAYER $layer ;"
  foreach box $l_boxes {
    lassign $box x1 y1 x2 y2
    if {$layer ne $reserved_layer} {
      lappend lef [rect $x1 $y1 $x2 $y2]
      continue
    }
    set left $x1
    for {set track $first_track} {$track - $opening < $x2} {incr track $step} {
      if {$track - $opening > $left} {
        lappend lef [rect $left $y1 [expr {$track - $opening}] $y2]
      }
      set left [expr {$track + $opening}]
    }
    if {$left < $x2} {
      lappend lef [rect $left $y1 $x2 $y2]
    }
  }
}
lappend lef "  END"

# ----------------------------------------------------------------------------
# File
# ----------------------------------------------------------------------------
set handle [open $::env(VIEW_DIR)/zrop.lef w]
puts $handle "# ============================================================================"
puts $handle "# zrop.lef  LEF abstract of the routed zrop block"
puts $handle "# ============================================================================"
puts $handle "# Generated by flow/views/abstract.tcl from [file tail $::env(FINAL_DB)] (make views)."
puts $handle ""
puts $handle "VERSION 5.8 ;"
puts $handle "BUSBITCHARS \"\[\]\" ;"
puts $handle "DIVIDERCHAR \"/\" ;"
puts $handle ""
puts $handle "MACRO zrop"
puts $handle "  CLASS BLOCK ;"
puts $handle "  ORIGIN 0 0 ;"
puts $handle "  FOREIGN zrop 0 0 ;"
puts $handle "  SIZE [microns $die_x] BY [microns $die_y] ;"
puts $handle [join $lef \n]
puts $handle "END zrop"
puts $handle ""
puts $handle "END LIBRARY"
close $handle
puts "abstract: $pin_count signal pins, notch from ([microns $notch_x], [microns $notch_y])"
