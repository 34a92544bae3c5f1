name,figure,value
msl_lane,bench_cycles,217952
msl_lane,bench_latency_cycles,9
msl_lane,bench_lookups_per_kcycle,3875
msl_lane,cell_area_um2,6563.92
msl_lane,core_area_um2,43336.9
msl_lane,die_area_um2,43791.4
msl_lane,excepted_endpoints,0
msl_lane,exceptions,2
msl_lane,hold_slack_ns,0.002703
msl_lane,period_ns,0.678
msl_lane,power_mw,261.173
msl_lane,setup_slack_ns,0.008891
msl_lane,synth_cells,24981
msl_lane,timed_endpoints,43560
msl_lane,wire_length_um,471681
msl_lane_eco,bench_cycles,217952
msl_lane_eco,bench_latency_cycles,9
msl_lane_eco,bench_lookups_per_kcycle,3875
msl_lane_eco,cell_area_um2,6734.01
msl_lane_eco,core_area_um2,43336.9
msl_lane_eco,die_area_um2,43791.4
msl_lane_eco,excepted_endpoints,0
msl_lane_eco,exceptions,2
msl_lane_eco,hold_slack_ns,0.00293
msl_lane_eco,period_ns,0.678
msl_lane_eco,power_mw,261.477
msl_lane_eco,setup_slack_ns,0.008109
msl_lane_eco,synth_cells,26185
msl_lane_eco,timed_endpoints,43582
msl_lane_eco,wire_length_um,476547
msl_top,bench_cycles,217952
msl_top,bench_latency_cycles,9
msl_top,bench_lookups_per_kcycle,3875
msl_top,cell_area_um2,8045.59
msl_top,core_area_um2,259597
msl_top,die_area_um2,260928
msl_top,excepted_endpoints,2072
msl_top,exceptions,16
msl_top,hold_slack_ns,0.000446
msl_top,max_delays_ns,0.678
msl_top,multicycles,3
msl_top,period_ns,0.678
msl_top,power_mw,1205.68
msl_top,setup_slack_ns,0.007594
msl_top,synth_cells,29642
msl_top,timed_endpoints,54972
msl_top,wire_length_um,840969
msl_top_eco,bench_cycles,217952
msl_top_eco,bench_latency_cycles,9
msl_top_eco,bench_lookups_per_kcycle,3875
msl_top_eco,cell_area_um2,8045.59
msl_top_eco,core_area_um2,259597
msl_top_eco,die_area_um2,260928
msl_top_eco,excepted_endpoints,2072
msl_top_eco,exceptions,16
msl_top_eco,hold_slack_ns,0.000441
msl_top_eco,max_delays_ns,0.678
msl_top_eco,multicycles,3
msl_top_eco,period_ns,0.678
msl_top_eco,power_mw,1209.99
msl_top_eco,setup_slack_ns,0.007596
msl_top_eco,synth_cells,29642
msl_top_eco,timed_endpoints,54972
msl_top_eco,wire_length_um,840969
