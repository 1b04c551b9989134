name,figure,value
epc_pin,bench_edges_per_pin_cycle,2
epc_pin,bench_idle_end_ns,27415.2
epc_pin,bench_idle_start_ns,1185.01
epc_pin,bench_workload_end_ns,11752
epc_pin,bench_workload_start_ns,8029.72
epc_pin,cell_area_um2,187418
epc_pin,core_area_um2,560573
epc_pin,die_area_um2,583783
epc_pin,excepted_endpoints,16
epc_pin,exceptions,8
epc_pin,hold_slack_ns,0.028036
epc_pin,max_delays_ns,40
epc_pin,period_ns,7.27
epc_pin,power_mw,13.0262
epc_pin,setup_slack_ns,0.842697
epc_pin,synth_cells,8837
epc_pin,timed_endpoints,9346
epc_pin,wire_length_um,566428
epc_top,bench_edges_per_pin_cycle,2
epc_top,bench_idle_end_ns,27415.2
epc_top,bench_idle_start_ns,1185.01
epc_top,bench_workload_end_ns,11752
epc_top,bench_workload_start_ns,8029.72
epc_top,cell_area_um2,262665
epc_top,core_area_um2,3.13967e+06
epc_top,die_area_um2,3.19427e+06
epc_top,excepted_endpoints,258
epc_top,exceptions,16
epc_top,hold_slack_ns,0.107481
epc_top,max_delays_ns,47.27
epc_top,period_ns,7.27
epc_top,power_mw,62.025
epc_top,setup_slack_ns,0.842117
epc_top,synth_cells,6194
epc_top,timed_endpoints,12336
epc_top,wire_length_um,1.08484e+06
epc_top_eco,bench_edges_per_pin_cycle,2
epc_top_eco,bench_idle_end_ns,27415.2
epc_top_eco,bench_idle_start_ns,1185.01
epc_top_eco,bench_workload_end_ns,11752
epc_top_eco,bench_workload_start_ns,8029.72
epc_top_eco,cell_area_um2,262870
epc_top_eco,core_area_um2,3.13967e+06
epc_top_eco,die_area_um2,3.19427e+06
epc_top_eco,excepted_endpoints,258
epc_top_eco,exceptions,16
epc_top_eco,hold_slack_ns,0.107506
epc_top_eco,max_delays_ns,47.27
epc_top_eco,period_ns,7.27
epc_top_eco,power_mw,62.0422
epc_top_eco,setup_slack_ns,0.84208
epc_top_eco,synth_cells,6158
epc_top_eco,timed_endpoints,12344
epc_top_eco,wire_length_um,1.0881e+06
