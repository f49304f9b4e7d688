# ============================================================================
# floorplan.tcl  L outline, macros, pins, tracks and taps
# ============================================================================

source [file dirname [info script]]/libs.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Starting utilization 52% over the L, counted on the scan netlist of the
# frozen RTL: 13,598 um2 of macros and 12,058 um2 of cells and taps need
# 25,656 / 0.52 = 49,338 um2. The notch takes 0.45 x 0.40 = 18% of the box,
# so the box is 49,338 / 0.82 = 60,169 um2, and at 1.3:1 it is 279.7 x
# 215.1 um with a notch of 125.9 x 86.0 um. This is the frozen outline.
set die_width      279.7
set die_height     215.1
set notch_width    0.45
set notch_height   0.40

set site_width     0.054
set row_height     0.270

# The notch corner is snapped to the site grid and to a row boundary.
set notch_x [expr {$site_width * round((1.0 - $notch_width) * $die_width / $site_width)}]
set notch_y [expr {$row_height * round((1.0 - $notch_height) * $die_height / $row_height)}]

read_views SS $cell_vts
read_verilog $::env(SYNTH_NETLIST)
link_design zrop

source $::env(TECH_DIR)/reserved_tracks.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------
# The kit's tracks are kept on every layer but M7, where one track in four
# is left out and covered so that chip routing can pass over the block.
set handle [open $platform_dir/openRoad/make_tracks.tcl]
set track_lines [split [read $handle] \n]
close $handle
foreach line $track_lines {
  if {[regexp {^make_tracks M7 .*-y_offset ([0-9.]+) -y_pitch ([0-9.]+)} $line -> m7_y_offset m7_y_pitch]} {
    continue
  }
  if {[string match "make_tracks *" $line]} {
    eval $line
  }
}

set m7         [$tech findLayer $reserved_layer]
set m7_grid    [odb::dbTrackGrid_create $block $m7]
set die_x_dbu  [dbu $die_width]
set die_y_dbu  [dbu $die_height]
set step_dbu   [dbu $reserved_step]
foreach offset $reserved_kept_offsets {
  set count [expr {($die_x_dbu - [dbu $offset]) / $step_dbu + 1}]
  $m7_grid addGridPatternX [dbu $offset] $count $step_dbu
}
set m7_y_count [expr {($die_y_dbu - [dbu $m7_y_offset]) / [dbu $m7_y_pitch] + 1}]
$m7_grid addGridPatternY [dbu $m7_y_offset] $m7_y_count [dbu $m7_y_pitch]

set half_width [expr {[dbu $reserved_width] / 2}]
set reserved_count 0
for {set x [dbu $reserved_first_track]} {$x < $die_x_dbu} {incr x $step_dbu} {
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 \
    [expr {$x + $half_width}] $die_y_dbu
  incr reserved_count
}
puts "reserved M7 tracks: $reserved_count"

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
# Rows in the notch, and the row below it whose top rail would run along
# the notch edge, are cut back to its left edge. The bottom row goes too,
# since its ground rail lies on the die edge where no via can reach it.
set notch_x_dbu [dbu $notch_x]
set notch_y_dbu [dbu $notch_y]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0} {
    odb::dbRow_destroy $row
    continue
  }
  if {[$box yMax] < $notch_y_dbu || [$box xMax] <= $notch_x_dbu} {
    continue
  }
  set site    [$row getSite]
  set name    [$row getName]
  set origin  [$row getOrigin]
  set orient  [$row getOrient]
  set sites   [expr {($notch_x_dbu - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

odb::dbBlockage_create $block $notch_x_dbu $notch_y_dbu $die_x_dbu $die_y_dbu
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    $notch_x_dbu $notch_y_dbu $die_x_dbu $die_y_dbu
}
puts [format "notch: x %.3f to %.3f, y %.3f to %.3f" $notch_x $die_width $notch_y $die_height]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Macro pins sit on M4 tracks when the origin is on a multiple of 0.048 um
# in y. In x the origin is a whole number of reserved-track steps, so that
# the macro's M5 power straps and their stacks fall between reserved tracks.
set pin_grid 0.048

proc on_step {x direction} {
  global reserved_step
  set steps [expr {$x / $reserved_step}]
  if {$direction eq "ceil"} {
    set steps [expr {ceil($steps - 1e-9)}]
  } else {
    set steps [expr {floor($steps + 1e-9)}]
  }
  return [format %.4f [expr {$reserved_step * $steps}]]
}

proc macros_of {master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc put_macro {inst x y orient} {
  global pin_grid
  set y [expr {$pin_grid * round($y / $pin_grid)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set master [$inst getMaster]
  puts [format "  %-16s %-42s %8.3f %8.3f %s" [$master getName] [$inst getName] $x $y $orient]
}

proc macro_size {master} {
  global dbu
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

# Stacked macros stand 1.92 um apart. Abutted, the lowest pin of the upper
# macro lay within M4 spacing of the lower macro's top obstruction, and
# detailed routing left one spacing violation at each such pin (run 009).
# The gap is under the two tap halos, so it holds no rows.
set stack_gap 1.92

# Quad FIFO: one column of four at x 40, mirrored so that the pins face east.
set fifo_x [on_step 40.0 floor]
lassign [macro_size fakeram7_64x256] fifo_width fifo_height
set fifo [macros_of fakeram7_64x256]
set y 0.0
foreach inst $fifo {
  put_macro $inst $fifo_x $y MY
  set y [expr {$y + $fifo_height + $stack_gap}]
}

# Header cache: a pair on the bottom edge east of the FIFO, both mirrored so
# that the pins face east toward the units they serve, and the tag macro on
# the left one with its pins in line. The header logic sits in the 8.9 um
# channel between the pair (4.9 um of rows between the halos). Facing west,
# the left header's buses crossed both macros on M6. The right header keeps
# its place, and with it the clock pin, so the FIFO channel is 15.6 um. At
# 5.4 um the FIFO pins had to leave over the header macros, which overflowed.
set header_channel 8.64
lassign [macro_size fakeram_256x128] header_width header_height
lassign [macro_size fakeram7_256x32] tag_width tag_height
set headers [macros_of fakeram_256x128]
set right_x [on_step 114.4 ceil]
set header_x [on_step [expr {$right_x - $header_channel - $header_width}] floor]
put_macro [lindex $headers 0] $header_x 0.0 MY
put_macro [lindex $headers 1] $right_x 0.0 MY
foreach inst [macros_of fakeram7_256x32] {
  put_macro $inst [on_step [expr {$header_x + $header_width - $tag_width}] floor] \
    [expr {$header_height + $stack_gap}] MY
}

# Tile buffer: three columns of two under the notch, flush right and against
# the notch, pins west toward the lanes at the inner corner. The channels
# leave about 5 um of rows between the macro halos for pin buffers and the
# SRAM clock buffers. At 8.64 um the rows on the site grid came out under
# the taps' minimum width and were dropped, so the SRAM clock buffers of
# the two eastern columns stood 30 to 55 um from their pins, and the pins
# of g_column[4] and [5] read 87 and 96 ps of slew at SS on placement
# parasitics (73 ps at TT routed in run 019).
set tile_channel 9.18
lassign [macro_size fakeram_256x64] tile_width tile_height
set tiles [macros_of fakeram_256x64]
set tile_top   [expr {$pin_grid * floor($notch_y / $pin_grid)}]
set core_right [expr {double([[$block getCoreArea] xMax]) / $dbu}]
for {set index 0} {$index < [llength $tiles]} {incr index} {
  set column [expr {2 - $index / 2}]
  set level  [expr {$index % 2}]
  set x [on_step [expr {$core_right - $tile_width - $column * ($tile_width + $tile_channel)}] floor]
  set y [expr {$tile_top - (2 - $level) * $tile_height - (1 - $level) * $stack_gap}]
  put_macro [lindex $tiles $index] $x $y R0
}

set macro_count [llength [concat $fifo $headers $tiles [macros_of fakeram7_256x32]]]
if {$macro_count != 13} {
  error "expected 13 macros, found $macro_count"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows beside macros keep a 2 um halo, and every row end gets a tap, so the
# short rows beside the notch are covered too. Rows narrower than a pair of
# M5 rail straps (4.1 um) are dropped, which leaves the FIFO channel for
# routing only.
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x 2 -halo_width_y 2 \
  -row_min_width 4.5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin comes from the pin order file, which the abstract reads
# too. Pass-mask pins lie on the notch's inner edges, quad and memory pins
# are spread evenly over the left and bottom edges, and clk sits just east
# of the header cache under the clock root.
source [file dirname [info script]]/pins.tcl

# ----------------------------------------------------------------------------
# Clock trunk rule and report
# ----------------------------------------------------------------------------
source $::env(TECH_DIR)/clock_ndr.tcl

set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "utilization: macros %.0f um2, cells %.0f um2, L %.0f um2, %.1f%%" \
  $macro_area $cell_area $l_area [expr {100.0 * ($macro_area + $cell_area) / $l_area}]]

write_db $::env(STAGE_DB)
