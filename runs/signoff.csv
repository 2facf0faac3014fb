name,figure,value
rawang_rpc,bench_lanes,2
rawang_rpc,bench_point_interval,160
rawang_rpc,cell_area_um2,764131
rawang_rpc,core_area_um2,2.18379e+06
rawang_rpc,die_area_um2,2.22992e+06
rawang_rpc,excepted_endpoints,44
rawang_rpc,exceptions,10
rawang_rpc,hold_slack_ns,0.061904
rawang_rpc,lane_cycles_per_point,320
rawang_rpc,max_delays_ns,20
rawang_rpc,period_ns,8.333
rawang_rpc,power_mw,34.334
rawang_rpc,setup_slack_ns,1.03932
rawang_rpc,synth_cells,45265
rawang_rpc,timed_endpoints,25796
rawang_rpc,wire_length_um,2.61034e+06
rawang_rpc_compact,bench_lanes,2
rawang_rpc_compact,bench_point_interval,160
rawang_rpc_compact,cell_area_um2,767248
rawang_rpc_compact,core_area_um2,1.84791e+06
rawang_rpc_compact,die_area_um2,1.89038e+06
rawang_rpc_compact,excepted_endpoints,44
rawang_rpc_compact,exceptions,10
rawang_rpc_compact,hold_slack_ns,0.080542
rawang_rpc_compact,lane_cycles_per_point,320
rawang_rpc_compact,max_delays_ns,20
rawang_rpc_compact,period_ns,8.333
rawang_rpc_compact,power_mw,34.2313
rawang_rpc_compact,setup_slack_ns,0.685373
rawang_rpc_compact,synth_cells,45257
rawang_rpc_compact,timed_endpoints,25892
rawang_rpc_compact,wire_length_um,2.53666e+06
rawang_rpc_eco,bench_lanes,2
rawang_rpc_eco,bench_point_interval,160
rawang_rpc_eco,cell_area_um2,766012
rawang_rpc_eco,core_area_um2,2.18379e+06
rawang_rpc_eco,die_area_um2,2.22992e+06
rawang_rpc_eco,excepted_endpoints,44
rawang_rpc_eco,exceptions,10
rawang_rpc_eco,hold_slack_ns,0.061936
rawang_rpc_eco,lane_cycles_per_point,320
rawang_rpc_eco,max_delays_ns,20
rawang_rpc_eco,period_ns,8.333
rawang_rpc_eco,power_mw,34.4725
rawang_rpc_eco,setup_slack_ns,0.921044
rawang_rpc_eco,synth_cells,45257
rawang_rpc_eco,timed_endpoints,25892
rawang_rpc_eco,wire_length_um,2.62387e+06
rawang_rpc_fast,bench_lanes,2
rawang_rpc_fast,bench_point_interval,160
rawang_rpc_fast,cell_area_um2,794103
rawang_rpc_fast,core_area_um2,2.18379e+06
rawang_rpc_fast,die_area_um2,2.22992e+06
rawang_rpc_fast,excepted_endpoints,44
rawang_rpc_fast,exceptions,10
rawang_rpc_fast,hold_slack_ns,0.060429
rawang_rpc_fast,lane_cycles_per_point,320
rawang_rpc_fast,max_delays_ns,19.3
rawang_rpc_fast,period_ns,6.666
rawang_rpc_fast,power_mw,45.0156
rawang_rpc_fast,setup_slack_ns,0.134883
rawang_rpc_fast,synth_cells,46944
rawang_rpc_fast,timed_endpoints,26834
rawang_rpc_fast,wire_length_um,2.63418e+06
rawang_rpc_lp,bench_lanes,2
rawang_rpc_lp,bench_point_interval,160
rawang_rpc_lp,cell_area_um2,758661
rawang_rpc_lp,core_area_um2,2.18379e+06
rawang_rpc_lp,die_area_um2,2.22992e+06
rawang_rpc_lp,excepted_endpoints,44
rawang_rpc_lp,exceptions,10
rawang_rpc_lp,hold_slack_ns,0.064483
rawang_rpc_lp,lane_cycles_per_point,320
rawang_rpc_lp,max_delays_ns,20
rawang_rpc_lp,period_ns,8.333
rawang_rpc_lp,power_mw,17.5036
rawang_rpc_lp,setup_slack_ns,0.701136
rawang_rpc_lp,synth_cells,43346
rawang_rpc_lp,timed_endpoints,26176
rawang_rpc_lp,wire_length_um,2.74048e+06
