name,figure,value
zrop,bench_refit_loop_cycles,35
zrop,bench_rewrite_cycles_per_kquad,1999
zrop,bench_test_cycles_per_kquad,1999
zrop,cell_area_um2,12860.7
zrop,core_area_um2,60105.8
zrop,die_area_um2,60163.5
zrop,excepted_endpoints,108
zrop,exceptions,14
zrop,hold_slack_ns,0.006995
zrop,max_delays_ns,1
zrop,period_ns,1
zrop,power_mw,83.7537
zrop,setup_slack_ns,0.005822
zrop,synth_cells,86641
zrop,timed_endpoints,63041
zrop,wire_length_um,858414
zrop_1100,bench_refit_loop_cycles,35
zrop_1100,bench_rewrite_cycles_per_kquad,1999
zrop_1100,bench_test_cycles_per_kquad,1999
zrop_1100,cell_area_um2,12859.2
zrop_1100,core_area_um2,60105.8
zrop_1100,die_area_um2,60163.5
zrop_1100,excepted_endpoints,108
zrop_1100,exceptions,14
zrop_1100,hold_slack_ns,0.008095
zrop_1100,max_delays_ns,1.909
zrop_1100,period_ns,0.909
zrop_1100,power_mw,89.3221
zrop_1100,setup_slack_ns,0.003219
zrop_1100,synth_cells,86641
zrop_1100,timed_endpoints,63026
zrop_1100,wire_length_um,857735
