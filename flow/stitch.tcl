# ============================================================================
# stitch.tcl  Scan chains stitched by clock leaf and placement
# ============================================================================

source [file dirname [info script]]/libs.tcl

read_views SS $cell_vts
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 16

source $::env(TECH_DIR)/padding.tcl

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# The clock pin is traced back through clock gates and buffers to a port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The driver of a flop's clock pin, a leaf buffer or a clock gate
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Stitching units
# ----------------------------------------------------------------------------
# A synchronizer's stages form one unit in stage order, so that no chain
# ends on a first stage and its output feeds only the next stage.
set units(clk)     {}
set units(reg_clk) {}
set flop_total 0
set synchronizer_tail {}

foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk reg_clk}} {
    error "scan flop $name is clocked from no port ($port)"
  }
  set domain($name) $port
  incr flop_total
  if {[regexp {^(.*)/stage2_q(.*)$} $name -> prefix suffix]} {
    lappend synchronizer_tail $name
    continue
  }
  if {[regexp {^(.*)/stage1_q(.*)$} $name -> prefix suffix]} {
    set unit [list $name]
    set next [$block findInst ${prefix}/stage2_q${suffix}]
    if {$next eq "NULL"} {
      error "synchronizer $prefix has no second stage"
    }
    lappend unit [$next getName]
  } else {
    set unit [list $name]
  }
  set leaf [clock_leaf $inst]
  if {$leaf eq ""} {
    error "scan flop $name has no clock driver"
  }
  lappend units($port) [concat [location $leaf] [list [$leaf getName]] [location $inst] [list $unit]]
}

foreach name $synchronizer_tail {
  regexp {^(.*)/stage2_q(.*)$} $name -> prefix suffix
  if {[$block findInst ${prefix}/stage1_q${suffix}] eq "NULL"} {
    error "synchronizer stage $name has no first stage"
  }
}

# ----------------------------------------------------------------------------
# Placement order
# ----------------------------------------------------------------------------
# Flops that share a clock leaf follow each other, so that a scan input
# sees almost no skew and shift needs few hold buffers. The leaves, and the
# flops of each leaf, are taken along a serpentine over bands of eight rows,
# left to right in even bands and right to left in odd ones.
set band_height [expr {round(8 * 0.270 * [$block getDbUnitsPerMicron])}]

proc serpentine_key {x y} {
  global band_height
  set band [expr {$y / $band_height}]
  set along [expr {($band % 2) ? -$x : $x}]
  return [format "%06d %012d" $band [expr {$along + 500000000}]]
}

proc serpentine {unit_list} {
  set keyed {}
  foreach unit $unit_list {
    lassign $unit leaf_x leaf_y leaf_name x y flops
    set key "[serpentine_key $leaf_x $leaf_y] $leaf_name [serpentine_key $x $y]"
    lappend keyed [list $key $flops]
  }
  set ordered {}
  foreach entry [lsort -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Chain assignment
# ----------------------------------------------------------------------------
# Chain 0 starts with the reg_clk flops. Chains differ by at most one flop.
# A unit that overflows a chain is carried to the start of the next one and
# the gap is filled by the following single flops.
set base  [expr {$flop_total / $chain_count}]
set extra [expr {$flop_total % $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set capacity($chain) [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members($chain) {}
}

set register_flops [concat {*}[serpentine $units(reg_clk)]]
set members(0) $register_flops
set lockup_after [lindex $register_flops end]

set chain   0
set carried {}
foreach unit [serpentine $units(clk)] {
  while {$chain < $chain_count && [llength $members($chain)] >= $capacity($chain)} {
    incr chain
    foreach held $carried {
      lappend members($chain) {*}$held
    }
    set carried {}
  }
  if {$chain >= $chain_count} {
    error "scan flops left over after the last chain"
  }
  if {[llength $members($chain)] + [llength $unit] > $capacity($chain)} {
    lappend carried $unit
    continue
  }
  lappend members($chain) {*}$unit
}
if {[llength $carried] > 0} {
  error "[llength $carried] units were never placed in a chain"
}

# ----------------------------------------------------------------------------
# Tie removal
# ----------------------------------------------------------------------------
set tie_net [$block findNet scan_tie_lo]
$tie_net setDoNotTouch 0

# ----------------------------------------------------------------------------
# Chain wiring
# ----------------------------------------------------------------------------
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst reference} {
  lassign [location $reference] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster $buffer_cell]
set latch_master  [$db findMaster DLLx1_ASAP7_75t_L]
set chain_report  {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops $members($chain)
  set first [$block findInst [lindex $flops 0]]

  # Scan input buffer at the port
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $buffered
  place_near $buffer $first
  set previous_net $buffered

  foreach name $flops {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [output_net $inst]

    # Lockup latch between the reg_clk head and the clk flops, on the
    # clock leaf of the last reg_clk flop
    if {$name eq $lockup_after} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_latch]
      set latched [odb::dbNet_create $block scan_lockup_q]
      [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latched
      place_near $latch $inst
      set previous_net $latched
    }
  }

  # Scan output through the port buffer left by synthesis
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer ""
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [$port_buffer findITerm A]
  set tie_output [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous_net

  set last [lindex $flops end]
  if {[regexp {/stage1_q} $last]} {
    error "chain $chain ends on synchronizer stage $last"
  }
  lappend chain_report [format "chain %2d  %4d flops  %-24s  ends %s" $chain [llength $flops] \
    $domain([lindex $flops 0]) $last]
}

# Ties with no load left are removed.
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# ----------------------------------------------------------------------------
# Checks and legalization
# ----------------------------------------------------------------------------
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [llength $members($chain)]
}
set longest  [tcl::mathfunc::max {*}$sizes]
set shortest [tcl::mathfunc::min {*}$sizes]
if {$longest - $shortest > 1} {
  error "chains are not balanced: $shortest to $longest flops"
}
set stitched [tcl::mathop::+ {*}$sizes]
if {$stitched != $flop_total} {
  error "$stitched of $flop_total scan flops stitched"
}

foreach line $chain_report {
  puts $line
}
puts "scan flops: $flop_total in $chain_count chains of $shortest to $longest"

global_connect
detailed_placement
check_placement -verbose

write_db $::env(STAGE_DB)
write_verilog $::env(STAGE_NETLIST)
