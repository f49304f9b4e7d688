name,figure,value
zrop,bench_refit_loop_cycles,35
zrop,bench_rewrite_cycles_per_kquad,1999
zrop,bench_test_cycles_per_kquad,1999
zrop,cell_area_um2,12916.3
zrop,core_area_um2,60105.8
zrop,die_area_um2,60163.5
zrop,excepted_endpoints,104
zrop,exceptions,14
zrop,hold_slack_ns,0.006314
zrop,max_delays_ns,1
zrop,period_ns,1
zrop,power_mw,83.7369
zrop,setup_slack_ns,0.008021
zrop,synth_cells,86607
zrop,timed_endpoints,63049
zrop,wire_length_um,863831
