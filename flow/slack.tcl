# ============================================================================
# slack.tcl  Worst slack of each corner
# ============================================================================

# Worst setup and hold slack of each corner, in ps
proc report_corner_slack {stage} {
  foreach corner {SS FF} {
    set setup [sta::worst_slack -max -scene $corner]
    set hold  [sta::worst_slack -min -scene $corner]
    puts [format "slack %-8s %s  setup %8.1f  hold %8.1f" $stage $corner $setup $hold]
  }
}

# Run a step in the caller's scope and print its run time
proc timed {step script} {
  set start [clock seconds]
  uplevel 1 $script
  puts [format "time %-16s %5d s" $step [expr {[clock seconds] - $start}]]
}

# Hold checks of shift across the clock crossings
# func drops hold between reg_clk and clk, while shift, with both clocks
# from one tester clock, checks it on the common edge at 0. func's clocks
# also both rise at 0, and OpenSTA checks hold between them on that edge
# where their periods have no common multiple (STA-1010, 909 and 4000 ps).
# Taking the exception off makes hold repair in func cover shift as well.
proc time_shift_crossings {} {
  unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}
