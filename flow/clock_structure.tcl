# ============================================================================
# clock_structure.tcl  Own clock structure for clk and reg_clk
# ============================================================================
# Sourced by cts.tcl once the placed database, the views and the constraints
# are read.

set block [ord::get_db_block]
set db    [ord::get_db]

set port_buffer     BUFx16f_ASAP7_75t_L
set level_buffers   {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_buffer     BUFx12f_ASAP7_75t_L
set sram_buffer     BUFx16f_ASAP7_75t_L
set far_sram_buffer BUFx24_ASAP7_75t_L
set gate_master     ICGx5_ASAP7_75t_L
set delay_buffer    BUFx4f_ASAP7_75t_L
set gate_sinks      32
set max_span        60000
set tap_loads       10

source [file dirname [info script]]/clock_geometry.tcl

# Groups of at most size sinks, each halved again while it spans more than
# max_span in x plus y
proc span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [sink_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc cluster_sinks {sinks size} {
  global max_span
  set parts [expr {max(1, int(ceil(double([llength $sinks]) / $size)))}]
  set pending [split_sinks $sinks $parts]
  set groups {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending group]
    if {[llength $group] > 1 && [span $group] > $max_span} {
      lappend pending {*}[split_sinks $group 2]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc place_buffer {master_name name x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A buffer at x, y that drives the loads on a new net, its input left open
proc drive {master_name name x y loads} {
  set buffer [place_buffer $master_name $name $x $y]
  set net [clock_net ${name}_net]
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

# One branch of the H-tree: a buffer at the centroid of its loads, which
# are split four ways until the taps drive the leaf drivers.
proc branch {loads depth levels name} {
  global level_buffers
  set master [lindex $level_buffers [expr {min($depth, [llength $level_buffers] - 1)}]]
  if {$depth < $levels} {
    set children {}
    set index 0
    foreach group [split_sinks $loads 4] {
      if {[llength $group] > 0} {
        set child [branch $group [expr {$depth + 1}] $levels ${name}_$index]
        lappend children [$child findITerm A]
      }
      incr index
    }
    set loads $children
  }
  lassign [centroid $loads] x y
  return [drive $master $name $x $y $loads]
}

# Loads of a net other than its driver
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------
# Every gate is sized to ICGx5 and stands at the centroid of its flops. A
# gate with more than gate_sinks flops is copied, and its flops are split
# among the copies by location.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
set gate_drivers {}
foreach gate $gates {
  $gate swapMaster [$db findMaster $gate_master]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [net_loads $gated_net]
  set groups [cluster_sinks $sinks $gate_sinks]
  lassign [centroid [lindex $groups 0]] x y
  $gate setLocation $x $y
  lappend gate_drivers [$gate findITerm CLK]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
    set net  [clock_net "[$gated_net getName]_copy$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centroid $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend gate_drivers [$copy findITerm CLK]
    incr copies
  }
}
puts "clock gates: [llength $gates], copies: $copies, leaf gates: [llength $gate_drivers]"

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer right at the pin, just outside the
# macro's 2 um halo, so that the 25 fF pin hangs on a short wire.
set macro_halo 2000
set clock_bterm [$block findBTerm clk]
set clock_port_net [$clock_bterm getNet]
# The channels between the tile-buffer columns hold no rows, so each SRAM
# buffer goes to the row site nearest its pin and is held FIRM through the
# first legalization, which moves the cells under it instead. The buffers
# of the inner columns then drive up to 55 um of wire across the columns
# west of them, so those are BUFx24.
proc row_site {x y width} {
  global block
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set site_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set site_x [expr {$origin + $site * (($site_x - $origin) / $site)}]
    set distance [expr {abs($site_x - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $site_x [$box yMin] [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "no row site for a clock buffer at ($x, $y)"
  }
  return [lrange $best 1 3]
}

set sram_drivers {}
set sram_buffers {}
set sram_index 0
foreach iterm [net_loads $clock_port_net] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin  [$iterm getBBox]
  set body [$inst getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$db findMaster $far_sram_buffer] getWidth]
  if {[$pin xMin] - [$body xMin] < [$body xMax] - [$pin xMax]} {
    set x [expr {[$body xMin] - $macro_halo - $width - 500}]
  } else {
    set x [expr {[$body xMax] + $macro_halo + 500}]
  }
  lassign [row_site $x $pin_y $width] site_x y orient
  set master [expr {abs($site_x - $x) > 20000 ? $far_sram_buffer : $sram_buffer}]
  set buffer [drive $master clkbuf_sram_$sram_index $site_x $y [list $iterm]]
  $buffer setOrient $orient
  $buffer setPlacementStatus FIRM
  lappend sram_buffers $buffer
  lappend sram_drivers [$buffer findITerm A]
  incr sram_index
}

# ----------------------------------------------------------------------------
# Ungated leaves
# ----------------------------------------------------------------------------
# The flops on the port net are clustered like the gated ones, one leaf
# buffer a cluster, so that every flop is one leaf driver below a tap.
set flops {}
foreach iterm [net_loads $clock_port_net] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend flops $iterm
  }
}
set leaf_drivers {}
set leaf_index 0
foreach group [cluster_sinks $flops $gate_sinks] {
  lassign [centroid $group] x y
  set buffer [drive $leaf_buffer clkbuf_leaf_$leaf_index $x $y $group]
  lappend leaf_drivers [$buffer findITerm A]
  incr leaf_index
}
puts "ungated flops: [llength $flops] on $leaf_index leaf buffers, SRAM buffers: $sram_index"

# ----------------------------------------------------------------------------
# H-tree of clk
# ----------------------------------------------------------------------------
# The port buffer stands at the clk pin and drives the trunk to the root,
# which stands at the centroid of the leaf drivers. Every leaf driver is
# exactly levels + 1 buffers below the port buffer.
set drivers [concat $gate_drivers $leaf_drivers $sram_drivers]
foreach iterm $drivers {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}
set levels [expr {max(1, int(ceil(log(double([llength $drivers]) / $tap_loads) / log(4))))}]
set root [branch $drivers 0 $levels clk_tree]

lassign [lrange [$clock_bterm getFirstPinLocation] 1 2] pin_x pin_y
set clock_port_buffer [drive $port_buffer clk_port_buffer [expr {$pin_x + 1000}] $pin_y \
  [list [$root findITerm A]]]
[$clock_port_buffer findITerm A] connect $clock_port_net
lassign [$root getLocation] root_x root_y
puts [format "clk H-tree: %d leaf drivers, %d levels below the root at (%.1f, %.1f) um" \
  [llength $drivers] $levels [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]]

# ----------------------------------------------------------------------------
# reg_clk tree
# ----------------------------------------------------------------------------
# The register port's flops get leaf buffers under one root at their
# centroid, and the port buffer feeds the root through a delay chain that
# is lengthened until reg_clk arrives with clk. In shift mode both clocks
# are in phase, and the chain that begins on reg_clk's flops goes on to
# clk's.
set register_bterm [$block findBTerm reg_clk]
set register_port_net [$register_bterm getNet]
set register_flops [net_loads $register_port_net]
set register_leaves {}
set index 0
foreach group [split_sinks $register_flops [expr {int(ceil(double([llength $register_flops]) / $gate_sinks))}]] {
  lassign [centroid $group] x y
  set buffer [drive $leaf_buffer reg_clk_leaf_$index $x $y $group]
  lappend register_leaves [$buffer findITerm A]
  incr index
}
lassign [centroid $register_leaves] x y
set register_root [drive [lindex $level_buffers 1] reg_clk_root $x $y $register_leaves]

lassign [lrange [$register_bterm getFirstPinLocation] 1 2] pin_x pin_y
set register_port_buffer [drive $port_buffer reg_clk_port_buffer [expr {$pin_x + 1000}] $pin_y \
  [list [$register_root findITerm A]]]
[$register_port_buffer findITerm A] connect $register_port_net

detailed_placement
foreach buffer $sram_buffers {
  $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Leaf trim
# ----------------------------------------------------------------------------
# Branches of the L differ in wire, and gates clock 8 to 32 flops, so the
# leaf drivers arrive over about 80 ps. Each tap and then each leaf driver
# whose sinks arrive early at SS is sized down one step at a time, which
# slows it toward the latest, and the tree is timed again. A driver whose
# sinks already see a slow edge is left alone to keep clock-pin slew low,
# and a step that takes its sinks' edge over upsize_slew is undone: from
# ICGx2 to ICGx1, gates of 8 flops went from under 45 to 85 ps at SS.
set buffer_steps {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
set gate_steps   {ICGx5 ICGx4 ICGx3 ICGx2 ICGx1}
set trim_margin  6.0
set trim_slew    45.0

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival and slew of the clk sinks, gathered by leaf driver and by tap
proc sink_timing {} {
  set by_driver {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set slew    [get_property $pin slew_max]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend by_driver [[$iterm getInst] getName] [list $arrival $slew]
      }
    }
  }
  return $by_driver
}

proc smaller_master {inst} {
  global buffer_steps gate_steps db
  set name [[$inst getMaster] getName]
  regexp {^([A-Za-z0-9]+)_ASAP7_75t_(.)$} $name -> base flavor
  set steps [expr {[string match ICG* $base] ? $gate_steps : $buffer_steps}]
  set index [lsearch -exact $steps $base]
  if {$index < 0 || $index + 1 >= [llength $steps]} {
    return ""
  }
  return [$db findMaster [lindex $steps [expr {$index + 1}]]_ASAP7_75t_$flavor]
}

# The input net's driver of a leaf driver is its tap
proc driver_of {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Mean arrival and worst slew of the sinks below each tap or leaf driver
proc driver_means {level} {
  global block
  set groups {}
  dict for {name timing} [sink_timing] {
    set inst [$block findInst $name]
    if {$level eq "tap"} {
      set inst [driver_of $inst]
    }
    dict lappend groups [$inst getName] {*}$timing
  }
  set means {}
  dict for {name timing} $groups {
    set sum 0.0
    set slowest 0.0
    foreach item $timing {
      lassign $item arrival slew
      set sum [expr {$sum + $arrival}]
      set slowest [expr {max($slowest, $slew)}]
    }
    dict set means $name [list [expr {$sum / [llength $timing]}] $slowest]
  }
  return $means
}

# ----------------------------------------------------------------------------
# Leaf driver strength
# ----------------------------------------------------------------------------
# Run 018 missed the clock-pin slew limit at TT (75.4 ps against 60 ps on
# 159 of 14,430 pins) under gate copies of up to 32 flops that were at
# ICGx5 already, and copies of 16 flops (run 019) cost skew and slack. A
# leaf driver whose sinks see an edge slower than upsize_slew at SS on
# placement parasitics gets the next stronger cell: ICGx8DC for a gate
# (45.5 against 74.4 ps of edge into 46 fF at TT, for 3.9 fF more on its
# clock pin) and BUFx16f for a buffer. SS edges are about 1.5 times the TT
# ones in these tables, and run 018's routed leaf wire read slower than the
# placement estimate, so the bar of 60 ps at SS stands near 40 ps at TT
# before routing. The stronger drivers arrive earlier, and the trim below
# balances the other branches to the new latest mean.
set upsize_slew 60.0
set stronger    {ICGx5 ICGx8DC BUFx12f BUFx16f}

proc leaf_slews {} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set name [[$iterm getInst] getName]
        if {![dict exists $slews $name] || [dict get $slews $name] < $slew} {
          dict set slews $name $slew
        }
      }
    }
  }
  return $slews
}

set upsized {}
dict for {name slew} [leaf_slews] {
  if {$slew <= $upsize_slew} {
    continue
  }
  set inst [$block findInst $name]
  regexp {^([A-Za-z0-9]+)_ASAP7_75t_(.)$} [[$inst getMaster] getName] -> base flavor
  if {[dict exists $stronger $base]} {
    $inst swapMaster [$db findMaster [dict get $stronger $base]_ASAP7_75t_$flavor]
    dict incr upsized $base
  }
}
puts "leaf drivers over [format %.0f $upsize_slew] ps at SS made stronger: $upsized"
estimate_parasitics -placement
set after [leaf_slews]
set worst 0.0
dict for {name slew} $after {
  set worst [expr {max($worst, $slew)}]
}
puts [format "worst leaf edge at SS after upsizing: %.1f ps" $worst]

# The target is the latest mean when a level starts. A step that takes a
# driver past it is undone, and that driver is not sized again.
foreach level {tap leaf} {
  set means [driver_means $level]
  set target 0.0
  dict for {name item} $means {
    set target [expr {max($target, [lindex $item 0])}]
  }
  set final {}
  for {set pass 0} {$pass < 8} {incr pass} {
    set resized {}
    dict for {name item} $means {
      lassign $item mean slowest
      if {[dict exists $final $name] || $mean >= $target - $trim_margin || $slowest >= $trim_slew} {
        continue
      }
      set inst [$block findInst $name]
      set master [smaller_master $inst]
      if {$master ne "" && $master ne "NULL"} {
        dict set resized $name [$inst getMaster]
        $inst swapMaster $master
      }
    }
    if {[dict size $resized] == 0} {
      break
    }
    estimate_parasitics -placement
    set means [driver_means $level]
    set undone 0
    dict for {name master} $resized {
      lassign [dict get $means $name] mean slowest
      if {$mean > $target + $trim_margin || $slowest > $upsize_slew} {
        [$block findInst $name] swapMaster $master
        dict set final $name 1
        incr undone
      }
    }
    if {$undone > 0} {
      estimate_parasitics -placement
      set means [driver_means $level]
    }
    puts [format "trim %s pass %d: target %.1f ps, %d resized, %d undone" \
      $level $pass $target [dict size $resized] $undone]
  }
}

# ----------------------------------------------------------------------------
# reg_clk balance
# ----------------------------------------------------------------------------
# Mean late arrival at the flops of one clock, in ps
proc mean_flop_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

proc add_delay_buffer {index} {
  global register_port_buffer delay_buffer
  set output [[$register_port_buffer findITerm Y] getNet]
  lassign [$register_port_buffer getLocation] x y
  set delay [drive $delay_buffer reg_clk_delay_$index [expr {$x + 2000 * ($index + 1)}] $y [net_loads $output]]
  [$delay findITerm A] connect $output
}

# The first delay buffer gives the step, the chain is then made up to the
# deficit at once and corrected by single buffers.
set clock_arrival [mean_flop_arrival clk]
set register_arrival [mean_flop_arrival reg_clk]
set chain 0
add_delay_buffer $chain
incr chain
estimate_parasitics -placement
set step [expr {[mean_flop_arrival reg_clk] - $register_arrival}]
set register_arrival [mean_flop_arrival reg_clk]
set more [expr {int(floor(($clock_arrival - $register_arrival) / $step))}]
for {set index 0} {$index < $more} {incr index} {
  add_delay_buffer $chain
  incr chain
}
estimate_parasitics -placement
while {$chain < 40} {
  set register_arrival [mean_flop_arrival reg_clk]
  if {$register_arrival >= $clock_arrival - $step / 2} {
    break
  }
  add_delay_buffer $chain
  incr chain
  estimate_parasitics -placement
}
puts [format "reg_clk %.1f ps against clk %.1f ps at SS with %d delay buffers of %.1f ps" \
  $register_arrival $clock_arrival $chain $step]
