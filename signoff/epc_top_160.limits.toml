# Tonga-EPC block (epc_top), 160 MHz grade: limits from the requirements with core_clk at 6.25 ns
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                      # twice the top's own 11,000-cell estimate

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the partitions take the other half

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # TopMetal1 and TopMetal2 carry power

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.25                   # 160 MHz grade
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "tmu_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]      # setup as core_clk, whose trunk it shares

[[timing.port]]
name = "req_*"                     # south: request bus from the sequencer
modes = ["func"]
input_ns = [0.0, 3.3]
against = "mean"

[[timing.port]]
name = "rsp_*"                     # south: response stream
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
against = "mean"

[[timing.port]]
name = "vern*"                     # north: vernier delay lines, which abut the block
modes = ["func"]
output_ns = [0.0, 2.6]
against = "mean"

[[timing.port]]
name = "meas_*"                    # east: measurement results on tmu_clk
modes = ["func"]
input_ns = [0.0, 10.0]
against = "mean"

[[goal]]
figure = "bench_edges_per_pin_cycle"   # corrected edges per pin per cycle, workload run
min = 2.0

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 2826.24 x 1130.22 um, 2.5:1, partitions at 52%
max = 3194300
