# ============================================================================
# pdn.tcl  Power grid from M1 rails to M9 straps
# ============================================================================

source [file dirname [info script]]/libs.tcl
source $::env(TECH_DIR)/reserved_tracks.tcl

read_views SS $cell_vts
read_db $::env(INPUT_DB)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap placement
# ----------------------------------------------------------------------------
# Via stacks cross M7 only at the middle of the gap between two reserved
# tracks, so every strap that a stack lands on is centred there. A strap
# centre is then reserved_first_track + step / 2 plus a whole number of steps.
set gap_centre [expr {$reserved_first_track + $reserved_step / 2.0}]

# pdngen takes the offset of a strap to its centre line.
proc strap_offset {periods} {
  global gap_centre reserved_step
  return [format %.4f [expr {$gap_centre + $periods * $reserved_step}]]
}

# M8 and M9 carry no signals, so they are as dense everywhere as the tile
# buffer and the header cache need. M9 straps are 1.6 um wide, a VDD and
# VSS pair every 20 steps (5.12 um). M8 pairs repeat every 5.4 um, so that
# both nets also cross the 3.6 um strip of rows above the FIFO column.
set top_width    1.600
set top_pair     [expr {10 * $reserved_step}]
set top_pitch    [expr {20 * $reserved_step}]
set top_spacing  [format %.4f [expr {$top_pair - $top_width}]]

# The rails cannot carry a stack of M7 and M8 cuts, so narrow M5 straps
# between reserved tracks take them up to M8. A single column of cuts keeps
# each M7 pad at the minimum width on the kept track in the middle of the gap.
set rail_strap_width   0.120
set rail_strap_pitch   [expr {16 * $reserved_step}]
set rail_strap_spacing [format %.4f [expr {8 * $reserved_step - $rail_strap_width}]]

# pdngen packs V6 at a 66 nm pitch, and the deck wants 45 nm between cuts,
# so every stack is drawn at a 78 nm pitch. Its M6 pad is as tall as the
# cut column, and M6 may be at most 640 nm wide across its direction:
# eight rows make a 600 nm pad under each 1.2 um M8 strap.
set stack_cut_pitch {0.078 0.078}
set stack_rows      8

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -spacing $rail_strap_spacing \
  -pitch $rail_strap_pitch -offset [strap_offset 0]
add_pdn_stripe -grid core -layer M8 -width 1.20 -spacing 0.42 -pitch 5.40 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset [strap_offset 2]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows $stack_rows -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# Every macro joins through M5 straps over its M4 rails, taken up by single
# cut stacks to the M8 straps of the core grid above it. The stacks keep at
# most two cut rows, because a stack as tall as the M8 strap cut every M6
# track under it, and M6 is the only horizontal layer over a macro.
set macro_width 0.120

define_pdn_grid -name macro -macro -cells $macro_masters -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid macro -layer M5 -width $macro_width -spacing \
  [format %.4f [expr {8 * $reserved_step - $macro_width}]] -pitch [expr {16 * $reserved_step}] \
  -offset [strap_offset 0]
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M8} -max_columns 1 -max_rows 2 -cut_pitch $stack_cut_pitch

pdngen

write_db $::env(STAGE_DB)
