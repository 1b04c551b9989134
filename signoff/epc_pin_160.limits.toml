# Tonga-EPC pin partition (epc_pin), 160 MHz grade: limits from the requirements with core_clk at 6.25 ns
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # twice the partition's 15,000-cell estimate

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the top takes the other half

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # the partition's grid is on Metal5 and TopMetal1

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.25                   # 160 MHz grade
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]      # setup as core_clk, whose trunk it shares

[[goal]]
figure = "bench_edges_per_pin_cycle"   # corrected edges per pin per cycle, workload run
min = 2.0

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 686.40 x 850.50 um, for 52% utilization
max = 583800
