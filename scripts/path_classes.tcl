# ============================================================================
# path_classes.tcl  Setup misses at SS sorted by path class
# ============================================================================

source [file dirname [info script]]/../flow/libs.tcl

set database $::env(PATH_DB)
set spef     $::env(PATH_SPEF)
set table    $::env(PATH_TABLE)

read_views SS {LVT RVT SLVT}
read_db $database

# The parasitics come before the constraints, so that the reference register
# of the port budgets is chosen on them, as sign-off does. Before the tree
# the clocks are ideal and port delays count from the edge.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {$spef ne ""} {
  read_spef $spef
}

set tree_built [expr {$::env(PATH_CLOCKS) eq "propagated"}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$spef eq ""} {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# A path takes the first class whose start and end patterns both match the
# full names of its start and end instances, or ports.
set classes {
  ports          {^port:}                                   {.}
  ports          {.}                                        {^port:}
  header_read    {^u_header_cache/.*/u_ram$}                {.}
  macros         {/u_ram$}                                  {.}
  macros         {.}                                        {/u_ram$}
  tile_to_lanes  {^u_tile_buffer/}                          {^u_lanes/}
  lanes          {^u_lanes/|^u_compare/}                    {.}
  lanes          {.}                                        {^u_lanes/|^u_compare/}
  fifo           {^u_quad_fifo/}                            {.}
  fifo           {.}                                        {^u_quad_fifo/}
  tile_control   {^u_tile_buffer/|^u_tile_ctrl/}            {.}
  tile_control   {.}                                        {^u_tile_buffer/|^u_tile_ctrl/}
  memory_port    {^u_mem_port/}                             {.}
  pipe_control   {^u_pipe_ctrl/|^u_mask_out/|^u_replay}     {.}
  other          {.}                                        {.}
}

proc object_name {pin} {
  if {[$pin is_top_level_port]} {
    return port:[get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

proc class_of {start end} {
  global classes
  foreach {class start_pattern end_pattern} $classes {
    if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
      return $class
    }
  }
  return other
}

# ----------------------------------------------------------------------------
# Violating endpoints
# ----------------------------------------------------------------------------
# Endpoints within 100 ps of missing are listed, so that every class shows
# its worst path, met or not.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 100.0 -sort_by_slack]
set handle [open $table w]
puts $handle "slack_ps\tclass\tstages\tstart\tend"
array set count {}
set violating 0
array set worst {}
array set tns {}
set cells [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set start [object_name [get_property $path startpoint]]
  set end   [object_name [get_property $path endpoint]]
  set class [class_of $start $end]
  set stages 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set instance [get_full_name [$pin instance]]
    if {[sta::pin_direction $pin] eq "output"} {
      incr stages
      if {$slack < 0} {
        dict set cells $instance 1
      }
    }
  }
  puts $handle [format "%.1f\t%s\t%d\t%s\t%s" $slack $class $stages $start $end]
  if {![info exists count($class)]} {
    set count($class) 0
    set tns($class) 0.0
    set worst($class) $slack
    set worst_path($class) "$start -> $end"
  }
  if {$slack < 0} {
    incr count($class)
    incr violating
    set tns($class) [expr {$tns($class) + $slack}]
  }
  if {$slack < $worst($class)} {
    set worst($class) $slack
    set worst_path($class) "$start -> $end"
  }
}
close $handle

puts [format "violating endpoints %d, endpoints within 100 ps %d, cells on their worst paths %d" \
  $violating [llength $paths] [dict size $cells]]
report_tns -digits 1
report_worst_slack -max
foreach class [lsort [array names count]] {
  puts [format "class %-14s violating %5d  worst %7.1f ps  tns %9.1f ps  %s" \
    $class $count($class) $worst($class) $tns($class) $worst_path($class)]
}

# ----------------------------------------------------------------------------
# Cells on any violating path
# ----------------------------------------------------------------------------
# A cell lies on a violating path when the worst setup slack at one of its
# outputs is negative. Clock buffers and gates carry the slack of the paths
# that they clock, so cells that drive a clock net are left out.
set short 0
set short_flavors [dict create L 0 R 0 SL 0]
foreach instance [get_cells -hierarchical *] {
  set master [get_property $instance ref_name]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
    continue
  }
  set clock_driver 0
  foreach iterm [[sta::sta_to_db_inst $instance] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {$clock_driver} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < 0} {
      incr short
      dict incr short_flavors $flavor
      break
    }
  }
}
puts "cells with a negative setup slack at an output: $short ($short_flavors)"
