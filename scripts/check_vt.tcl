# ============================================================================
# check_vt.tcl  Threshold-voltage shares of the standard cells
# ============================================================================

read_db $::env(CHECK_DB)

source [file join [file dirname [info script]] check_common.tcl]

set slvt_limit 25.0

# ----------------------------------------------------------------------------
# Cell count by flavor
# ----------------------------------------------------------------------------
# Fill and decap (CORE SPACER), taps (CORE WELLTAP) and macros are left out.
# Every other cell counts, ties, clock buffers and clock gates included.
array set count {L 0 R 0 SL 0}
set unknown {}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr skipped
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    incr count($flavor)
  } else {
    lappend unknown [$master getName]
  }
}
set total [expr {$count(L) + $count(R) + $count(SL)}]
if {$total == 0} {
  error "no standard cells in $::env(CHECK_DB)"
}

proc share {flavor} {
  global count total
  return [expr {100.0 * $count($flavor) / $total}]
}

result vt_flavors [expr {[llength $unknown] == 0}] \
  [string trim "$total cells counted, $skipped fill, taps and macros left out, [llength $unknown] of no flavor [lrange [lsort -unique $unknown] 0 4]"]
puts [format "NOTE  vt_shares              LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%)" \
  $count(L) [share L] $count(R) [share R] $count(SL) [share SL]]
result slvt_share [expr {[share SL] <= $slvt_limit}] \
  [format "%.1f%% SLVT (%d of %d cells), limit %.0f%%" [share SL] $count(SL) $total $slvt_limit]

if {$failures > 0} {
  puts "check_vt: $failures failed"
  exit 1
}
puts "check_vt: all passed"
