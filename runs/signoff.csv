name,figure,value
dps_lane,bench_solve_cycles,2040
dps_lane,cell_area_um2,4283.31
dps_lane,core_area_um2,6824.84
dps_lane,die_area_um2,6942.41
dps_lane,excepted_endpoints,109
dps_lane,exceptions,13
dps_lane,hold_slack_ns,0.004234
dps_lane,max_delays_ns,0.8
dps_lane,period_ns,1
dps_lane,power_mw,12.3595
dps_lane,setup_slack_ns,0.032831
dps_lane,synth_cells,25028
dps_lane,timed_endpoints,21900
dps_lane,wire_length_um,134518
horcajo_dps,bench_lane_skew_words,12
horcajo_dps,bench_lane_words_lost,0
horcajo_dps,bench_solve_cycles,2047
horcajo_dps,cell_area_um2,2479.39
horcajo_dps,core_area_um2,129532
horcajo_dps,die_area_um2,130297
horcajo_dps,excepted_endpoints,1734
horcajo_dps,exceptions,14
horcajo_dps,hold_slack_ns,0.005963
horcajo_dps,max_delays_ns,0.8
horcajo_dps,period_ns,1
horcajo_dps,power_mw,150.819
horcajo_dps,setup_slack_ns,0.01386
horcajo_dps,synth_cells,9319
horcajo_dps,timed_endpoints,18886
horcajo_dps,wire_length_um,548102
