name,figure,value
swath_bp,bench_swath_cycles,3364
swath_bp,cell_area_um2,524848
swath_bp,core_area_um2,8.44982e+06
swath_bp,die_area_um2,8.51151e+06
swath_bp,excepted_endpoints,8075
swath_bp,exceptions,18
swath_bp,hold_slack_ns,0.113162
swath_bp,max_delays_ns,12.121
swath_bp,period_ns,12.121
swath_bp,power_mw,106.782
swath_bp,setup_slack_ns,0.47599
swath_bp,synth_cells,37485
swath_bp,timed_endpoints,31437
swath_bp,wire_length_um,3.27456e+06
