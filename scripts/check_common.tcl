# ============================================================================
# check_common.tcl  Result lines and units shared by the own checks
# ============================================================================
# Sourced after the database is read. Each check prints one PASS, FAIL or
# NOTE line an item, counts its failures in ::failures and ends with an
# error when any item failed.

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set dbu      [$tech getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc note {name detail} {
  puts [format "NOTE  %-22s %s" $name $detail]
}

# Database units to microns
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
