# ============================================================================
# scan.tcl  Swap every flop for its scan twin
# ============================================================================

source [file dirname [info script]]/libs.tcl

read_views SS $cell_vts
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable and the tied scan input
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# Until the chains are stitched by location, every scan input hangs on one
# tie cell. The net is dont_touch so that repair leaves it alone.
set tie_net  [odb::dbNet_create $block scan_tie_lo]
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_lo_cell] scan_tie_lo_cell]
[$tie_inst findITerm L] connect $tie_net

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# DFFHQN and DFFLQN become SDFH and SDFL of the same drive and flavor. Both
# have QN, so the data polarity is unchanged. A new instance takes the old
# one's name and connections, since the masters differ in pins.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavor}]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

$tie_net setDoNotTouch 1

# Every flop must now have a scan input.
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "no scan twin: [$inst getName] ([[$inst getMaster] getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}
puts "scan flops: $swapped"

global_connect

write_db $::env(STAGE_DB)
