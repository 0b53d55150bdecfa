name,figure,value
fma_lane,bench_fma_per_cycle,7.111
fma_lane,bench_fma_per_cycle_end_ns,3471
fma_lane,bench_fma_per_cycle_start_ns,2920.6
fma_lane,bench_idle_end_ns,4846.9
fma_lane,bench_idle_start_ns,1320
fma_lane,bench_onepipe_fma_per_cycle,3.556
fma_lane,bench_onepipe_fma_per_cycle_end_ns,2531.3
fma_lane,bench_onepipe_fma_per_cycle_start_ns,1981
fma_lane,cell_area_um2,2763.9
fma_lane,core_area_um2,6781.45
fma_lane,die_area_um2,7035.72
fma_lane,excepted_endpoints,0
fma_lane,exceptions,3
fma_lane,hold_slack_ns,0.010311
fma_lane,period_ns,1.176
fma_lane,power_mw,13.2651
fma_lane,setup_slack_ns,0.013809
fma_lane,synth_cells,17179
fma_lane,timed_endpoints,13014
fma_lane,wire_length_um,134413
