# ============================================================================
# clock_geometry.tcl  Sink locations and splits by location
# ============================================================================

proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [sink_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Halves a group by count along its longer side until it is in parts
proc split_sinks {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $sinks {
    lassign [sink_point $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted {}
  foreach entry [lsort -integer -index $axis $keyed] {
    lappend sorted [lindex $entry 2]
  }
  set low_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $low_parts / $parts)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
                 [split_sinks [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}
