name,figure,value
flufftail,bench_fma_per_cycle,7.111
flufftail,bench_fma_per_cycle_end_ns,3471
flufftail,bench_fma_per_cycle_start_ns,2920.6
flufftail,bench_idle_end_ns,4846.9
flufftail,bench_idle_start_ns,1320
flufftail,bench_onepipe_fma_per_cycle,3.556
flufftail,bench_onepipe_fma_per_cycle_end_ns,2531.3
flufftail,bench_onepipe_fma_per_cycle_start_ns,1981
flufftail,cell_area_um2,2807.13
flufftail,core_area_um2,39948.7
flufftail,die_area_um2,40208.1
flufftail,excepted_endpoints,5838
flufftail,exceptions,16
flufftail,hold_slack_ns,0.007689
flufftail,max_delays_ns,11.176
flufftail,period_ns,1.176
flufftail,power_mw,62.2542
flufftail,setup_slack_ns,0.0138
flufftail,synth_cells,17019
flufftail,timed_endpoints,16732
flufftail,wire_length_um,212344
fma_lane,bench_fma_per_cycle,7.111
fma_lane,bench_fma_per_cycle_end_ns,3471
fma_lane,bench_fma_per_cycle_start_ns,2920.6
fma_lane,bench_idle_end_ns,4846.9
fma_lane,bench_idle_start_ns,1320
fma_lane,bench_onepipe_fma_per_cycle,3.556
fma_lane,bench_onepipe_fma_per_cycle_end_ns,2531.3
fma_lane,bench_onepipe_fma_per_cycle_start_ns,1981
fma_lane,cell_area_um2,2778.38
fma_lane,core_area_um2,6781.45
fma_lane,die_area_um2,7035.72
fma_lane,excepted_endpoints,0
fma_lane,exceptions,3
fma_lane,hold_slack_ns,0.012678
fma_lane,period_ns,1.176
fma_lane,power_mw,13.1627
fma_lane,setup_slack_ns,0.048845
fma_lane,synth_cells,17179
fma_lane,timed_endpoints,13014
fma_lane,wire_length_um,137232
