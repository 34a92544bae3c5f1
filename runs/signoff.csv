name,figure,value
msl_lane,bench_cycles,217952
msl_lane,bench_latency_cycles,9
msl_lane,bench_lookups_per_kcycle,3875
msl_lane,cell_area_um2,6719.48
msl_lane,core_area_um2,43336.9
msl_lane,die_area_um2,43791.4
msl_lane,excepted_endpoints,0
msl_lane,exceptions,2
msl_lane,hold_slack_ns,0.0065
msl_lane,period_ns,0.678
msl_lane,power_mw,260.891
msl_lane,setup_slack_ns,0.000186
msl_lane,synth_cells,24981
msl_lane,timed_endpoints,43560
msl_lane,wire_length_um,472773
