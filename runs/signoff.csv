name,figure,value
swath_bp,bench_swath_cycles,3364
swath_bp,cell_area_um2,498065
swath_bp,core_area_um2,8.44982e+06
swath_bp,die_area_um2,8.51151e+06
swath_bp,excepted_endpoints,8110
swath_bp,exceptions,18
swath_bp,hold_slack_ns,0.116951
swath_bp,max_delays_ns,12.121
swath_bp,period_ns,12.121
swath_bp,power_mw,98.2104
swath_bp,setup_slack_ns,0.535731
swath_bp,synth_cells,35016
swath_bp,timed_endpoints,31799
swath_bp,wire_length_um,3.21372e+06
swath_bp_eco2,bench_swath_cycles,3364
swath_bp_eco2,cell_area_um2,542226
swath_bp_eco2,core_area_um2,8.44982e+06
swath_bp_eco2,die_area_um2,8.51151e+06
swath_bp_eco2,excepted_endpoints,8118
swath_bp_eco2,exceptions,18
swath_bp_eco2,hold_slack_ns,0.090189
swath_bp_eco2,max_delays_ns,12.121
swath_bp_eco2,period_ns,12.121
swath_bp_eco2,power_mw,108.569
swath_bp_eco2,setup_slack_ns,0.597312
swath_bp_eco2,synth_cells,37051
swath_bp_eco2,timed_endpoints,31784
swath_bp_eco2,wire_length_um,3.30851e+06
