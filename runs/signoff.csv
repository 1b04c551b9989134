name,figure,value
epc_pin,bench_edges_per_pin_cycle,2
epc_pin,bench_idle_end_ns,27415.2
epc_pin,bench_idle_start_ns,1185.01
epc_pin,bench_workload_end_ns,11752
epc_pin,bench_workload_start_ns,8029.72
epc_pin,cell_area_um2,196494
epc_pin,core_area_um2,560573
epc_pin,die_area_um2,583783
epc_pin,excepted_endpoints,16
epc_pin,exceptions,8
epc_pin,hold_slack_ns,0.106355
epc_pin,max_delays_ns,40
epc_pin,period_ns,7.27
epc_pin,power_mw,11.9392
epc_pin,setup_slack_ns,1.41484
epc_pin,synth_cells,9419
epc_pin,timed_endpoints,9802
epc_pin,wire_length_um,566681
epc_pin_160,bench_edges_per_pin_cycle,2
epc_pin_160,bench_idle_end_ns,23587.5
epc_pin_160,bench_idle_start_ns,1037.5
epc_pin_160,bench_workload_end_ns,10121.9
epc_pin_160,bench_workload_start_ns,6921.88
epc_pin_160,cell_area_um2,196494
epc_pin_160,core_area_um2,560573
epc_pin_160,die_area_um2,583783
epc_pin_160,excepted_endpoints,16
epc_pin_160,exceptions,8
epc_pin_160,hold_slack_ns,0.106355
epc_pin_160,max_delays_ns,40
epc_pin_160,period_ns,6.25
epc_pin_160,power_mw,13.8567
epc_pin_160,setup_slack_ns,0.394841
epc_pin_160,synth_cells,9419
epc_pin_160,timed_endpoints,9802
epc_pin_160,wire_length_um,566681
epc_top,bench_edges_per_pin_cycle,2
epc_top,bench_idle_end_ns,27415.2
epc_top,bench_idle_start_ns,1185.01
epc_top,bench_workload_end_ns,11752
epc_top,bench_workload_start_ns,8029.72
epc_top,cell_area_um2,269642
epc_top,core_area_um2,3.13967e+06
epc_top,die_area_um2,3.19427e+06
epc_top,excepted_endpoints,254
epc_top,exceptions,16
epc_top,hold_slack_ns,0.086074
epc_top,max_delays_ns,47.27
epc_top,period_ns,7.27
epc_top,power_mw,56.2568
epc_top,setup_slack_ns,1.32026
epc_top,synth_cells,6281
epc_top,timed_endpoints,12349
epc_top,wire_length_um,1.14454e+06
epc_top_160,bench_edges_per_pin_cycle,2
epc_top_160,bench_idle_end_ns,23587.5
epc_top_160,bench_idle_start_ns,1037.5
epc_top_160,bench_workload_end_ns,10121.9
epc_top_160,bench_workload_start_ns,6921.88
epc_top_160,cell_area_um2,269642
epc_top_160,core_area_um2,3.13967e+06
epc_top_160,die_area_um2,3.19427e+06
epc_top_160,excepted_endpoints,254
epc_top_160,exceptions,16
epc_top_160,hold_slack_ns,0.086074
epc_top_160,max_delays_ns,46.25
epc_top_160,period_ns,6.25
epc_top_160,power_mw,65.2731
epc_top_160,setup_slack_ns,0.300261
epc_top_160,synth_cells,6281
epc_top_160,timed_endpoints,12349
epc_top_160,wire_length_um,1.14454e+06
