# ============================================================================
# flow_checks.tcl  Constraint, placement and supply gates for CI
# ============================================================================

source [file dirname [info script]]/libs.tcl

read_views SS $cell_vts
read_db $::env(CHECK_DB)
set failures 0

# Constraints that name nothing
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {not found} $line]} {
    puts "FAIL  constraint matches nothing: $line"
    incr failures
  }
}

# Unconstrained endpoints, unclocked registers, missing port delays, loops
utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  puts "FAIL  check_setup is not clean"
  incr failures
}

# Legal placement, macros included
if {[catch {check_placement -verbose} message]} {
  puts "FAIL  check_placement: $message"
  incr failures
}

# Every supply pin on a connected grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL  check_power_grid $net: $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "flow_checks: $failures failed"
  exit 1
}
puts "flow_checks: all passed"
