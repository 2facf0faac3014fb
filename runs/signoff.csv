name,figure,value
rawang_rpc,bench_lanes,2
rawang_rpc,bench_point_interval,155.97
rawang_rpc,cell_area_um2,764436
rawang_rpc,core_area_um2,2.18379e+06
rawang_rpc,die_area_um2,2.22992e+06
rawang_rpc,excepted_endpoints,44
rawang_rpc,exceptions,10
rawang_rpc,hold_slack_ns,0.078696
rawang_rpc,lane_cycles_per_point,311.94
rawang_rpc,max_delays_ns,20
rawang_rpc,period_ns,8.333
rawang_rpc,power_mw,33.5682
rawang_rpc,setup_slack_ns,0.941343
rawang_rpc,synth_cells,45100
rawang_rpc,timed_endpoints,25796
rawang_rpc,wire_length_um,2.62512e+06
