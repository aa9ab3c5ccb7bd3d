name,figure,value
swath_bp,bench_swath_cycles,3364
swath_bp,cell_area_um2,523660
swath_bp,core_area_um2,8.44982e+06
swath_bp,die_area_um2,8.51151e+06
swath_bp,excepted_endpoints,8081
swath_bp,exceptions,18
swath_bp,hold_slack_ns,0.116847
swath_bp,max_delays_ns,12.121
swath_bp,period_ns,12.121
swath_bp,power_mw,106.276
swath_bp,setup_slack_ns,1.04125
swath_bp,synth_cells,37572
swath_bp,timed_endpoints,31453
swath_bp,wire_length_um,3.21566e+06
swath_bp_eco1,bench_swath_cycles,3364
swath_bp_eco1,cell_area_um2,526917
swath_bp_eco1,core_area_um2,8.44982e+06
swath_bp_eco1,die_area_um2,8.51151e+06
swath_bp_eco1,excepted_endpoints,8103
swath_bp_eco1,exceptions,18
swath_bp_eco1,hold_slack_ns,0.119951
swath_bp_eco1,max_delays_ns,12.121
swath_bp_eco1,period_ns,12.121
swath_bp_eco1,power_mw,106.401
swath_bp_eco1,setup_slack_ns,1.04043
swath_bp_eco1,synth_cells,36857
swath_bp_eco1,timed_endpoints,31543
swath_bp_eco1,wire_length_um,3.28153e+06
