Flat timing, idle power and utilization of the first routed block
=================================================================

Run measure-1 ran the project's own measurement scripts on the first
routed netlists of both levels, with the parasitics that the first whole
sign-off runs extracted (epc_pin at 06:12, epc_top at 07:05). The
partition's netlist is linked four times under the top, and every loaded
net is annotated. Insertion and skew use the late arrival with the 5%
derate. The full tables are in runs/excerpts.

.. list-table::
   :header-rows: 1

   * - Figure, func mode
     - Slow
     - Fast
     - Limit
   * - Setup and hold slack (ns)
     - +0.842 / +0.223
     - +2.680 / +0.071
     - 0
   * - Largest insertion, port to flop or SRAM (ns)
     - 3.894
     - 1.558
     - 4.6
   * - Block-wide core_clk skew, 8,798 pins (ns)
     - 0.614
     - 0.140
     - 0.8
   * - Spread of the 112 vernier registers (ns)
     - 0.054
     - 0.042
     - 0.5
   * - Partitions u_pin0 to u_pin3, insertion (ns)
     - 3.30 to 3.56
     - 1.43 to 1.54
     -
   * - Capture path, core_clk and tmu_clk insertion (ns)
     - 3.34 to 3.46, 0.58 to 1.86
     - 1.43 to 1.49, 0.23 to 0.75
     -

The latest register is g_lane[3].u_lane.in_edge_valid[0] at 3.894 ns,
about 0.25 ns later than anything else. Most of the top's lane registers
hang on taps 1 and 2 rather than under their own partition, so tap 1
carries 2,398 sinks and its spread of 0.53 ns sets most of the
block-wide skew.

Idle power was measured on the same netlists at the typical corner,
from gate-level runs of the testbench's idle and workload runs over the
windows that they print. Standard-cell power under load is 60.65 mW and
idle 2.336 mW, 85% of it in the clock tree, a ratio of 3.85% against the
limit of 15%. The SRAMs, excluded from the ratio, take 27.70 mW under
load. From an all-unknown start instead of a seeded random one, the idle
run's STATUS read returns bit 0 unknown in the gate-level simulation.
That was not diagnosed further and stands as an open weakness. (Run
xprop-1 later showed that the unknown bit was bit 3, capture_overflow,
from the four-state models, and that commit 9647be7 had removed it.)

Partition utilization at the final layout is 51.09% (11,155 cells and
macros, 286,395 of 560,573 um2), and 98.94% of core_clk flops are behind
a clock gate.

The capture path on tmu_clk spreads over 1.28 ns at the slow corner.
The requirement bounds only insertion there, and no path runs between
those registers and core_clk registers without a synchroniser, but the
spread is larger than the trees elsewhere.
