name,figure,value
rohcd_lane,bench_header_interval_cycles,4
rohcd_lane,bench_storm_header_interval_cycles,8
rohcd_lane,cell_area_um2,5592.36
rohcd_lane,core_area_um2,12745
rohcd_lane,die_area_um2,13241
rohcd_lane,excepted_endpoints,0
rohcd_lane,exceptions,2
rohcd_lane,hold_slack_ns,0.005442
rohcd_lane,period_ns,1.25
rohcd_lane,power_mw,17.7378
rohcd_lane,setup_slack_ns,0.000166
rohcd_lane,synth_cells,30057
rohcd_lane,timed_endpoints,44630
rohcd_lane,wire_length_um,224316
