# ============================================================================
# liberty.tcl  Late and early timing models of the routed block
# ============================================================================

source [file dirname [info script]]/../libs.tcl

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

sta::suppress_msg 1212
foreach lib [concat [cell_libs $corner $cell_vts] $macro_libs] {
  read_liberty $lib
}
sta::unsuppress_msg 1212

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
set clocks  [list clk $::env(CORE_PERIOD_PS) reg_clk 4000]
set handle  [open $::env(PIN_ORDER)]
set inputs  {}
set outputs {}
set buses   {}
foreach line [split [read $handle] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line edge index name direction
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  }
  if {[dict exists $clocks $name]} {
    continue
  }
  lappend ${direction}s $name
}
close $handle

# ----------------------------------------------------------------------------
# Paths at a port
# ----------------------------------------------------------------------------
# {clock arrival slack} of each path tag, in ps
proc port_paths {port min_max rf} {
  set port_object [get_ports $port]
  set vertex [lindex [[sta::get_port_pin_error port $port_object] vertices] 0]
  set found {}

  # An input with no load inside the block keeps a required time of zero,
  # and an undriven output has no arrival.
  set edges [expr {[get_property $port_object direction] eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
  set connected [$edges has_next]
  $edges finish
  if {!$connected} {
    return {}
  }

  set paths [$vertex path_iterator $rf $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge]} {
      error "unread tag [$path tag] at $port"
    }
    if {$edge ne "^"} {
      error "$port has a path from the falling edge of $clock"
    }
    lappend found $clock [expr {[$path arrival] * 1e12}] [expr {[$path slack] * 1e12}]
  }
  $paths finish
  return $found
}

# ----------------------------------------------------------------------------
# Table points
# ----------------------------------------------------------------------------
# Each point is timed on a freshly read block. OpenSTA keeps the reduced
# parasitics of an output's driver when set_load changes, so a point reached
# by changing the load of the one before it reads a stale delay.
#
# The data slews and loads are timed with the base clock ramp, the other
# clock ramps at the base data slew and load only. A clock ramp moves the
# latency of the clock's port buffer alone, the same for every port, so its
# shift at the base point is carried to the whole row.
#
# Every input is launched by both clocks and the clocks are asynchronous, so
# each input's paths are sorted by the clock that captures them. scan_en is
# left free, which times its paths and keeps every clock gate's arcs.
set clock_slews {5 10 20 40 80}
set data_slews  {5 10 20 40 80}
set loads       {1 5 10 20 40}
set base_clock  10
set base_slew   10
set base_load   5

# The base row goes last, as the clock tree is read on the last point.
set points {}
foreach clock_slew $clock_slews {
  if {$clock_slew != $base_clock} {
    lappend points [list $clock_slew $base_slew $base_load]
  }
}
foreach slew $data_slews load $loads {
  lappend points [list $base_clock $slew $load]
}

set related {}
foreach point $points {
  lassign $point clock_slew slew load
  read_verilog $view_dir/zrop.v
  link_design zrop
  read_spef $view_dir/zrop_$corner.spef

  dict for {clock period} $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous -group clk -group reg_clk

  set_timing_derate -early 0.95 -cell_delay -net_delay
  set_timing_derate -late  1.05 -cell_delay -net_delay
  foreach macro $macro_masters {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
  }

  set data_inputs [get_ports $inputs]
  set_input_delay 0 -clock clk $data_inputs
  set_input_delay 0 -clock reg_clk -add_delay $data_inputs
  set_input_transition $clock_slew [get_ports [dict keys $clocks]]
  set_input_transition $slew $data_inputs
  set_load $load [all_outputs]
  sta::find_requireds

  foreach port $inputs {
    foreach rf {rise fall} {
      foreach {min_max kind} {max setup min hold} {
        set worst {}
        foreach {clock arrival slack} [port_paths $port $min_max $rf] {
          if {abs($slack) > 1e9} {
            continue
          }
          set value [expr {$kind eq "setup" ? [dict get $clocks $clock] - $slack : -$slack}]
          if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
            dict set worst $clock $value
          }
        }
        dict for {clock value} $worst {
          lappend figure($port,$clock,$kind,$rf) $value
          dict set related $port $clock 1
        }
      }
    }
  }

  foreach port $outputs {
    foreach rf {rise fall} {
      foreach {min_max kind} {max late min early} {
        set worst {}
        foreach {clock arrival slack} [port_paths $port $min_max $rf] {
          if {![dict exists $worst $clock]
              || ($kind eq "late" && $arrival > [dict get $worst $clock])
              || ($kind eq "early" && $arrival < [dict get $worst $clock])} {
            dict set worst $clock $arrival
          }
        }
        set transition [get_property [get_ports $port] slew_${min_max}_$rf]
        dict for {clock value} $worst {
          lappend figure($port,$clock,$kind,$rf) $value
          lappend figure($port,$clock,${kind}_transition,$rf) $transition
          dict set related $port $clock 1
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Clock tree and pin loads
# ----------------------------------------------------------------------------
# Earliest and latest register clock pin, for the top's clock balancing.
# OpenSTA reads these arcs only for latency and skew reports, so they do not
# add to the latency that the constraint and output arcs already hold.
set tree {}
dict for {clock period} $clocks {
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
      foreach min_max {min max} {
        set paths [$vertex path_iterator $rf $min_max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> from edge] || $from ne $clock} {
            continue
          }
          set latency [expr {[$path arrival] * 1e12 - ($edge eq "^" ? 0 : $period / 2.0)}]
          if {![dict exists $tree $clock $rf $min_max]
              || ($min_max eq "min" && $latency < [dict get $tree $clock $rf $min_max])
              || ($min_max eq "max" && $latency > [dict get $tree $clock $rf $min_max])} {
            dict set tree $clock $rf $min_max $latency
          }
        }
        $paths finish
      }
    }
  }
}

# Pins plus the port's wire, as the top's driver sees them
set loading {}
foreach port [concat [dict keys $clocks] $inputs] {
  set net [get_nets $port]
  dict set loading $port [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
}

# ----------------------------------------------------------------------------
# Library data
# ----------------------------------------------------------------------------
# Nominal conditions as the kit's sequential library states them
foreach lib [cell_libs $corner RVT] {
  if {[file extension $lib] eq ".lib"} {
    set handle [open $lib]
    set text [read $handle 20000]
    close $handle
    regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> nominal_voltage
    regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> nominal_temperature
  }
}
if {![info exists nominal_voltage] || ![info exists nominal_temperature]} {
  error "no nominal conditions in the $corner cell libraries"
}

# Area of the L: the box less the notch, from the frozen outline
set box_width    279.700
set box_height   215.100
set notch_width  125.854
set notch_height  86.040
set area [expr {$box_width * $box_height - $notch_width * $notch_height}]

# ----------------------------------------------------------------------------
# Liberty files
# ----------------------------------------------------------------------------
# Two files a corner, as OpenSTA times parallel arcs of one library alike:
# the late model carries the latest clock-to-output, the early model the
# earliest, and both carry the same setup and hold arcs.
#
# Setup, hold and latest clock-to-output are rounded up to the next 0.01 ps
# and the earliest down, so that no rounding makes the model optimistic.
proc values {key} {
  global figure clock_slews data_slews base_clock base_slew
  set extra [expr {[llength $clock_slews] - 1}]
  if {![info exists figure($key)] || [llength $figure($key)] != $extra + [llength $data_slews]} {
    error "incomplete figures for $key"
  }
  set shifted [lrange $figure($key) 0 [expr {$extra - 1}]]
  set row     [lrange $figure($key) $extra end]
  set base    [lindex $row [lsearch $data_slews $base_slew]]
  set lines {}
  foreach clock_slew $clock_slews {
    set shift 0
    if {$clock_slew != $base_clock} {
      set shifted [lassign $shifted value]
      set shift [expr {$value - $base}]
    }
    set numbers {}
    foreach value $row {
      set value [expr {$value + $shift}]
      switch [lindex [split $key ,] 2] {
        setup - hold - late {lappend numbers [format %.2f [expr {ceil($value * 100 + 0.1) / 100}]]}
        early               {lappend numbers [format %.2f [expr {floor($value * 100 - 0.1) / 100}]]}
        default             {lappend numbers [format %.2f $value]}
      }
    }
    lappend lines "        \"[join $numbers {, }]\""
  }
  set lines [lreplace $lines 0 0 "values ([string trimleft [lindex $lines 0]]"]
  return [split "[join $lines ", \\\n"]);" \n]
}

proc port_text {port direction side} {
  global related loading tree clocks
  set text {}
  if {[dict exists $clocks $port]} {
    lappend text "clock : true;" "capacitance : [format %.4f [dict get $loading $port]];"
    foreach {type min_max} {min_clock_tree_path min max_clock_tree_path max} {
      lappend text "timing () \{" "  timing_type : $type;" "  timing_sense : positive_unate;"
      foreach rf {rise fall} {
        lappend text "  cell_$rf (scalar) \{" \
          "    values (\"[format %.3f [dict get $tree $port $rf $min_max]]\");" "  \}"
      }
      lappend text "\}"
    }
    return $text
  }
  if {$direction eq "input"} {
    lappend text "capacitance : [format %.4f [dict get $loading $port]];"
  }
  if {![dict exists $related $port]} {
    return $text
  }
  foreach clock [lsort [dict keys [dict get $related $port]]] {
    if {$direction eq "input"} {
      foreach kind {setup hold} {
        lappend text "timing () \{" "  related_pin : \"$clock\";" "  timing_type : ${kind}_rising;"
        foreach rf {rise fall} {
          lappend text "  ${rf}_constraint (constraint_template) \{"
          foreach line [values $port,$clock,$kind,$rf] {
            lappend text "    $line"
          }
          lappend text "  \}"
        }
        lappend text "\}"
      }
    } else {
      lappend text "timing () \{" "  related_pin : \"$clock\";" "  timing_type : rising_edge;"
      foreach rf {rise fall} {
        foreach {group kind} [list cell_$rf $side ${rf}_transition ${side}_transition] {
          lappend text "  $group (delay_template) \{"
          foreach line [values $port,$clock,$kind,$rf] {
            lappend text "    $line"
          }
          lappend text "  \}"
        }
      }
      lappend text "\}"
    }
  }
  return $text
}

proc write_model {file library side} {
  global corner clocks inputs outputs buses clock_slews data_slews loads base_clock area \
         nominal_voltage nominal_temperature
  set handle [open $file w]
  puts $handle "/*"
  puts $handle " * ============================================================================"
  puts $handle " * [file tail $file]  [string totitle $side] timing model of the routed zrop block at $corner"
  puts $handle " * ============================================================================"
  puts $handle " * Generated by flow/views/liberty.tcl from zrop.v and zrop_$corner.spef (make views)."
  puts $handle " * Times the block's derates in: cell and net 0.95 early, 1.05 late, fakeram"
  puts $handle " * cells 0.90 and 1.10. The top sets a derate of 1.0 on the block's instance."
  puts $handle " * Read with read_liberty -max for the late model, -min for the early one."
  puts $handle " * Tables run over the clock pin's ramp and the data pin's ramp or the output"
  puts $handle " * load. The clock tree paths are those of a $base_clock ps clock ramp. scan_en is free."
  puts $handle " */"
  puts $handle ""
  puts $handle "library ($library) \{"
  foreach line [list \
      "delay_model : table_lookup;" \
      "time_unit : \"1ps\";" \
      "capacitive_load_unit (1, fF);" \
      "voltage_unit : \"1V\";" \
      "current_unit : \"1mA\";" \
      "pulling_resistance_unit : \"1kohm\";" \
      "leakage_power_unit : \"1pW\";" \
      "nom_process : 1.0;" \
      "nom_voltage : $nominal_voltage;" \
      "nom_temperature : $nominal_temperature;" \
      "voltage_map (VDD, $nominal_voltage);" \
      "voltage_map (VSS, 0);" \
      "input_threshold_pct_rise : 50;" \
      "input_threshold_pct_fall : 50;" \
      "output_threshold_pct_rise : 50;" \
      "output_threshold_pct_fall : 50;" \
      "slew_lower_threshold_pct_rise : 10;" \
      "slew_lower_threshold_pct_fall : 10;" \
      "slew_upper_threshold_pct_rise : 90;" \
      "slew_upper_threshold_pct_fall : 90;" \
      "slew_derate_from_library : 1.0;"] {
    puts $handle "  $line"
  }
  puts $handle ""
  puts $handle "  lu_table_template (constraint_template) \{"
  puts $handle "    variable_1 : related_pin_transition;"
  puts $handle "    variable_2 : constrained_pin_transition;"
  puts $handle "    index_1 (\"[join $clock_slews {, }]\");"
  puts $handle "    index_2 (\"[join $data_slews {, }]\");"
  puts $handle "  \}"
  puts $handle "  lu_table_template (delay_template) \{"
  puts $handle "    variable_1 : input_net_transition;"
  puts $handle "    variable_2 : total_output_net_capacitance;"
  puts $handle "    index_1 (\"[join $clock_slews {, }]\");"
  puts $handle "    index_2 (\"[join $loads {, }]\");"
  puts $handle "  \}"
  dict for {base bits} $buses {
    set high [tcl::mathfunc::max {*}$bits]
    set low  [tcl::mathfunc::min {*}$bits]
    puts $handle "  type ($base) \{"
    puts $handle "    base_type : array;"
    puts $handle "    data_type : bit;"
    puts $handle "    bit_width : [expr {$high - $low + 1}];"
    puts $handle "    bit_from : $high;"
    puts $handle "    bit_to : $low;"
    puts $handle "  \}"
  }
  puts $handle ""
  puts $handle "  cell (zrop) \{"
  puts $handle "    area : [format %.3f $area];"
  puts $handle "    is_macro_cell : true;"
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    puts $handle "    pg_pin ($supply) \{"
    puts $handle "      pg_type : $type;"
    puts $handle "      voltage_name : $supply;"
    puts $handle "    \}"
  }

  set ports {}
  foreach port [concat [dict keys $clocks] $inputs] {
    lappend ports $port input
  }
  foreach port $outputs {
    lappend ports $port output
  }
  set singles {}
  set members {}
  foreach {port direction} $ports {
    if {[regexp {^(.*)\[[0-9]+\]$} $port -> base]} {
      dict lappend members $base $port
      dict set directions $base $direction
    } else {
      lappend singles $port $direction
    }
  }
  foreach {port direction} $singles {
    puts $handle "    pin ($port) \{"
    puts $handle "      direction : $direction;"
    foreach line [port_text $port $direction $side] {
      puts $handle "      $line"
    }
    puts $handle "    \}"
  }
  dict for {base ports} $members {
    set direction [dict get $directions $base]
    puts $handle "    bus ($base) \{"
    puts $handle "      bus_type : $base;"
    puts $handle "      direction : $direction;"
    foreach port $ports {
      puts $handle "      pin (\"$port\") \{"
      foreach line [port_text $port $direction $side] {
        puts $handle "        $line"
      }
      puts $handle "      \}"
    }
    puts $handle "    \}"
  }
  puts $handle "  \}"
  puts $handle "\}"
  close $handle
}

write_model $view_dir/zrop_$corner.lib       zrop_$corner       late
write_model $view_dir/zrop_${corner}_early.lib zrop_${corner}_early early

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set unrelated {}
foreach port [concat $inputs $outputs] {
  if {![dict exists $related $port]} {
    lappend unrelated $port
  }
}
puts "model $corner: [llength $inputs] inputs, [llength $outputs] outputs, [llength $unrelated] without a path: $unrelated"
dict for {port clocks_of} $related {
  if {[dict size $clocks_of] > 1} {
    puts "model $corner: $port related to [join [dict keys $clocks_of] { and }]"
  }
}
