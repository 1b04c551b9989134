name,figure,value
epc_pin,bench_edges_per_pin_cycle,2
epc_pin,bench_idle_end_ns,27415.2
epc_pin,bench_idle_start_ns,1185.01
epc_pin,bench_workload_end_ns,11752
epc_pin,bench_workload_start_ns,8029.72
epc_pin,cell_area_um2,197487
epc_pin,core_area_um2,560573
epc_pin,die_area_um2,583783
epc_pin,excepted_endpoints,16
epc_pin,exceptions,8
epc_pin,hold_slack_ns,0.114899
epc_pin,max_delays_ns,40
epc_pin,period_ns,7.27
epc_pin,power_mw,13.7214
epc_pin,setup_slack_ns,1.42849
epc_pin,synth_cells,9494
epc_pin,timed_endpoints,9778
epc_pin,wire_length_um,575836
epc_pin_160,bench_edges_per_pin_cycle,2
epc_pin_160,bench_idle_end_ns,23587.5
epc_pin_160,bench_idle_start_ns,1037.5
epc_pin_160,bench_workload_end_ns,10121.9
epc_pin_160,bench_workload_start_ns,6921.88
epc_pin_160,cell_area_um2,197487
epc_pin_160,core_area_um2,560573
epc_pin_160,die_area_um2,583783
epc_pin_160,excepted_endpoints,16
epc_pin_160,exceptions,8
epc_pin_160,hold_slack_ns,0.114899
epc_pin_160,max_delays_ns,40
epc_pin_160,period_ns,6.25
epc_pin_160,power_mw,15.9263
epc_pin_160,setup_slack_ns,0.408495
epc_pin_160,synth_cells,9494
epc_pin_160,timed_endpoints,9778
epc_pin_160,wire_length_um,575836
epc_top,bench_edges_per_pin_cycle,2
epc_top,bench_idle_end_ns,27415.2
epc_top,bench_idle_start_ns,1185.01
epc_top,bench_workload_end_ns,11752
epc_top,bench_workload_start_ns,8029.72
epc_top,cell_area_um2,276462
epc_top,core_area_um2,3.13967e+06
epc_top,die_area_um2,3.19427e+06
epc_top,excepted_endpoints,260
epc_top,exceptions,16
epc_top,hold_slack_ns,0.050542
epc_top,max_delays_ns,47.27
epc_top,period_ns,7.27
epc_top,power_mw,66.2931
epc_top,setup_slack_ns,1.12061
epc_top,synth_cells,6303
epc_top,timed_endpoints,12344
epc_top,wire_length_um,1.13333e+06
epc_top_160,bench_edges_per_pin_cycle,2
epc_top_160,bench_idle_end_ns,23587.5
epc_top_160,bench_idle_start_ns,1037.5
epc_top_160,bench_workload_end_ns,10121.9
epc_top_160,bench_workload_start_ns,6921.88
epc_top_160,cell_area_um2,276462
epc_top_160,core_area_um2,3.13967e+06
epc_top_160,die_area_um2,3.19427e+06
epc_top_160,excepted_endpoints,260
epc_top_160,exceptions,16
epc_top_160,hold_slack_ns,0.050542
epc_top_160,max_delays_ns,46.25
epc_top_160,period_ns,6.25
epc_top_160,power_mw,76.9207
epc_top_160,setup_slack_ns,0.10061
epc_top_160,synth_cells,6303
epc_top_160,timed_endpoints,12344
epc_top_160,wire_length_um,1.13333e+06
epc_top_eco,bench_edges_per_pin_cycle,2
epc_top_eco,bench_idle_end_ns,27415.2
epc_top_eco,bench_idle_start_ns,1185.01
epc_top_eco,bench_workload_end_ns,11752
epc_top_eco,bench_workload_start_ns,8029.72
epc_top_eco,cell_area_um2,276462
epc_top_eco,core_area_um2,3.13967e+06
epc_top_eco,die_area_um2,3.19427e+06
epc_top_eco,excepted_endpoints,260
epc_top_eco,exceptions,16
epc_top_eco,hold_slack_ns,0.050335
epc_top_eco,max_delays_ns,47.27
epc_top_eco,period_ns,7.27
epc_top_eco,power_mw,66.3006
epc_top_eco,setup_slack_ns,1.12018
epc_top_eco,synth_cells,6475
epc_top_eco,timed_endpoints,12352
epc_top_eco,wire_length_um,1.13729e+06
epc_top_eco_160,bench_edges_per_pin_cycle,2
epc_top_eco_160,bench_idle_end_ns,23587.5
epc_top_eco_160,bench_idle_start_ns,1037.5
epc_top_eco_160,bench_workload_end_ns,10121.9
epc_top_eco_160,bench_workload_start_ns,6921.88
epc_top_eco_160,cell_area_um2,276462
epc_top_eco_160,core_area_um2,3.13967e+06
epc_top_eco_160,die_area_um2,3.19427e+06
epc_top_eco_160,excepted_endpoints,260
epc_top_eco_160,exceptions,16
epc_top_eco_160,hold_slack_ns,0.050335
epc_top_eco_160,max_delays_ns,46.25
epc_top_eco_160,period_ns,6.25
epc_top_eco_160,power_mw,76.9295
epc_top_eco_160,setup_slack_ns,0.100179
epc_top_eco_160,synth_cells,6475
epc_top_eco_160,timed_endpoints,12352
epc_top_eco_160,wire_length_um,1.13729e+06
