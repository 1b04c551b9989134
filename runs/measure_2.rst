Own checks on the signed-off layouts
====================================

Run measure-2 ran the project's own scripts on the layouts that signed
off (pin-signoff-3 and top-route-2), with the netlists and parasitics of
those sign-off runs. Every script passed. Tables are in runs/excerpts
(flat_timing_2.tsv, idle_ratio_2.tsv, utilization_2.tsv and the trunk
plan reports).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - Flat setup and hold slack, func (ns)
     - +0.688 / +0.166
     - +2.740 / +0.110
     - 0
   * - Flat setup and hold slack, shift (ns)
     - +17.592 / +0.166
     - +18.911 / +0.044
     - 0
   * - Largest core_clk insertion, port to flop or SRAM (ns)
     - 3.529
     - 1.436
     - 4.6
   * - Block-wide core_clk skew, 8,798 pins (ns)
     - 0.503
     - 0.122
     - 0.8
   * - Spread of the 112 vernier registers (ns)
     - 0.056
     - 0.041
     - 0.5

Standard-cell power at the typical corner, from gate-level runs of the
testbench's idle and workload runs on the final netlists, is 60.13 mW
under load and 2.12 mW idle, a ratio of 3.53% against the limit of 15%.
Partition utilization is 51.09% and 98.94% of core_clk flops sit behind
a clock gate. The scan shift simulation passed every chain (28 passed)
and the four-state reset run passed on the RTL and the synthesized
netlists (32 passed).
