name,figure,value
besra_tc,bench_vectors_per_cycle,1
besra_tc,cell_area_um2,7720.36
besra_tc,core_area_um2,60057.3
besra_tc,die_area_um2,60547.1
besra_tc,excepted_endpoints,8
besra_tc,exceptions,6
besra_tc,hold_slack_ns,0.001378
besra_tc,max_delays_ns,1
besra_tc,period_ns,1
besra_tc,power_mw,83.7113
besra_tc,setup_slack_ns,0.069776
besra_tc,synth_cells,26273
besra_tc,timed_endpoints,53124
besra_tc,wire_length_um,1.01327e+06
besra_tc_eco1,bench_vectors_per_cycle,1
besra_tc_eco1,cell_area_um2,7646.2
besra_tc_eco1,core_area_um2,60057.3
besra_tc_eco1,die_area_um2,60547.1
besra_tc_eco1,excepted_endpoints,8
besra_tc_eco1,exceptions,6
besra_tc_eco1,hold_slack_ns,0.00258
besra_tc_eco1,max_delays_ns,1
besra_tc_eco1,period_ns,1
besra_tc_eco1,power_mw,82.5892
besra_tc_eco1,setup_slack_ns,0.026183
besra_tc_eco1,synth_cells,26209
besra_tc_eco1,timed_endpoints,52536
besra_tc_eco1,wire_length_um,1.03313e+06
besra_tile,bench_vectors_per_cycle,1
besra_tile,cell_area_um2,2809.08
besra_tile,core_area_um2,4112
besra_tile,die_area_um2,4269.64
besra_tile,excepted_endpoints,0
besra_tile,exceptions,4
besra_tile,hold_slack_ns,0.009228
besra_tile,period_ns,1
besra_tile,power_mw,3.46362
besra_tile,setup_slack_ns,0.07095
besra_tile,synth_cells,15151
besra_tile,timed_endpoints,15900
besra_tile,wire_length_um,85234
