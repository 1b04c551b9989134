Release 3.0
===========

Run release-3.0 was ``make signoff`` in a fresh clone of commit 179c10a
with an empty build folder, next to the project's locked limits and with
an empty HOME. The flow's code in that commit is that of fa47776; the
commit between them records the sign-off figures (runs/signoff.csv) of
whole runs with ``--record`` on a clean clone of fa47776. The run
synthesized both levels at 6.25 ns, laid out the partition, ran its two
whole sign-off runs side by side with the release bars (epc_pin_160 at
6.25 ns and epc_pin at 7.27 ns), wrote its timing views one corner a
session, laid out the top and ran its two whole sign-off runs with the
release bars (epc_top_160, then epc_top). The own checks followed: those
whose figures move with the period at each grade (flat timing with the
clock goal report, idle ratio with its power bounds and split, IR drop,
the SRAM report, the near paths and the cross-tap report), the rest once
on the layout (scan shift, four-state reset, utilization with and
without the spares and gated share, the gate check, the antenna check,
the check of the partition abstract's gate areas and the floorplan and
spare checks of both routed levels), then the trunk plan, and the
hand-off views, constraints and spare lists at 6.25 ns and at 7.27 ns.
It exited with status 0 after 64 minutes of wall time, on six threads
for each partition run and five for the top's runs.

::

   SIGNOFF PASS epc_pin_160: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS epc_pin: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS epc_top_160: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS epc_top: 32 passed; not applicable: frozen, rebuilt
   flat timing: PASS, every target met                  (6.25 ns, then 7.27 ns)
   clock goals: 4 of 4 goals met                        (both periods, the same clock tree)
   idle ratio: PASS, 5.05% at the slow corner is at most 15%      (6.25 ns)
   idle ratio: PASS, workload standard-cell power 52.3356 mW at the slow corner is within the bound 55.5 mW (SRAMs 27.213 mW, outside the bound)
   idle ratio: PASS, idle standard-cell power 2.6432 mW at the slow corner is within the bound 3.28 mW (SRAMs 0.006 mW, outside the bound)
   idle ratio: PASS, 5.10% at the slow corner is at most 15%      (7.27 ns)
   idle ratio: PASS, workload standard-cell power 44.9939 mW at the slow corner is within the bound 47.7 mW (SRAMs 23.373 mW, outside the bound)
   ir drop: VDD sum of the levels: 0.3545%, at most 3% (pass)     (6.25 ns)
   ir drop: VSS sum of the levels: 0.1502%, at most 3% (pass)     (6.25 ns)
   Cross-tap: MISSED, 271 of 3060 cross-tap paths take more than 3.750 ns (reported, not enforced)
   Cross-tap: MISSED, 12 of 3060 cross-tap paths take more than 4.362 ns (reported, not enforced)
   scan: 1607 of 1607 scan flops on the chains, 0 twice, 24 spare flops left off: passed
   scan: 9158 of 9158 scan flops on the chains, 0 twice, 138 spare flops left off: passed
   xprop: netlist_seed4 19 passed, 0 failed in 2 s      (the last of six runs; 114 passed, 0 failed in all)
   utilization: PASS                                    (52.7% with the spares, 52.1% without, gated share 98.5%)
   gates: 76 checks passed
   antenna: worst ratio: 178.64 (limit 200)
   abstract antenna: PASS, all 110 input pins of epc_pin give at least the gate area behind them
   spare check: 0 failed on the routed partition (179.0 um) and the top (173.1 um)

Power
-----

The figure is the block's standard-cell power over the workload run's
window at the slow corner (make idle-ratio). Release 2.2's split was
taken from its own final netlists and parasitics with the same script.

.. list-table:: Standard-cell power by part, slow corner, workload window (mW)
   :header-rows: 1

   * - Part
     - Release 2.2, 6.25 ns
     - Release 3.0, 6.25 ns
     - Release 2.2, 7.27 ns
     - Release 3.0, 7.27 ns
   * - Partition registers, four partitions
     - 25.28
     - 20.85
     - 21.73
     - 17.92
   * - of which write data, read-back and deskew banks
     - 2.93
     - 0.28
     - 2.52
     - 0.24
   * - of which the age matrix
     - 4.72
     - 3.08
     - 4.06
     - 2.65
   * - Partition clock trees, four partitions
     - 11.45
     - 9.53
     - 9.83
     - 8.19
   * - Partition logic, four partitions
     - 12.30
     - 11.59
     - 10.57
     - 9.96
   * - Top registers
     - 5.82
     - 4.77
     - 5.01
     - 4.11
   * - of which the time-set rows
     - 1.26
     - 0.05
     - 1.08
     - 0.04
   * - Top clock tree
     - 4.86
     - 4.12
     - 4.19
     - 3.55
   * - Top logic
     - 2.02
     - 1.48
     - 1.73
     - 1.27
   * - Block standard cells
     - 61.72
     - 52.34
     - 53.07
     - 44.99
   * - Idle run, block standard cells
     - 3.28
     - 2.64
     - 2.85
     - 2.29
   * - SRAMs, beside the figure
     - 27.22
     - 27.21
     - 23.38
     - 23.37

.. list-table:: Each measure's saving at 6.25 ns (block standard cells, slow corner, workload)
   :header-rows: 1

   * - Measure
     - Run
     - Block before and after
     - Part that moved
   * - Folded sources, before any change
     - power-base
     - 61.72 (release 2.2) and 61.67 mW
     - none
   * - 1, write data, read-back and deskew registers load with their valids
     - power-1
     - 61.67 to 58.11 mW
     - the three banks 2.93 to 0.33 mW, partition logic 12.30 to 11.63 mW
   * - 2, time-set write data still unless the request writes the table
     - power-2
     - 58.11 to 56.79 mW
     - time-set rows 1.249 to 0.059 mW
   * - 3, partition clock tree rebuilt
     - power-4, pinC
     - 56.79 to 54.87 mW
     - partition trees 2.94 to 2.43 mW each
   * - 3, age matrix in groups of six entries
     - power-3b
     - 54.87 to 53.11 mW (the top placed anew)
     - age matrix 4.72 to 3.08 mW
   * - 4, top trees from the centre cluster, buf_2 padding
     - power-4 (topA, padA), power-4a
     - 53.11 to 52.05 mW
     - top clock tree 4.90 to 3.95 mW, idle 3.33 to 2.62 mW
   * - Top setup margin 0.4 ns, SRAM taps on the global routes
     - power-4b, power-4c, release-3.0
     - 52.05 to 52.34 mW
     - top logic and clock tree, a few sized cells

The savings do not add exactly, because the top is placed anew for every
partition view and its figures move by up to 0.5 mW with its placement
alone (power-base against power-1).

Before and after
----------------

.. list-table:: Release 2.2 (run release-2.2) against release 3.0 (run release-3.0), slow corner unless stated
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 3.0
   * - Worst setup at 6.25 ns, epc_pin / epc_top / flat
     - +0.408 / +0.100 / +0.219 ns
     - +0.395 / +0.232 / +0.224 ns
   * - Worst setup at 7.27 ns, epc_pin / epc_top / flat
     - +1.428 / +1.120 / +1.239 ns
     - +1.415 / +1.252 / +1.244 ns
   * - Worst hold, epc_pin / epc_top / flat (func, fast)
     - +0.115 / +0.050 / +0.047 ns
     - +0.106 / +0.060 / +0.078 ns
   * - Insertion delay, slow / fast
     - 3.928 / 1.608 ns
     - 3.116 / 1.335 ns
   * - core_clk skew, slow / fast (goal 0.6 ns)
     - 0.705 / 0.273 ns
     - 0.538 / 0.217 ns
   * - Top's latest sink after the partitions' mean (goal 0.3 ns)
     - 0.358 ns
     - 0.217 ns
   * - Vernier spread, slow / fast
     - 0.136 / 0.049 ns
     - 0.058 / 0.019 ns
   * - Segment SRAM clock leads (plan 0.2 to 0.3 ns)
     - 0.348 / 0.309 ns
     - 0.326 / 0.331 ns
   * - Capture SRAM B_CLK lead
     - 0.225 ns
     - 0.193 ns
   * - Latency aim of the top's trees
     - 4.271 ns (centre cluster)
     - 3.426 ns (partitions)
   * - Delay buffers at the top, at each regional gate
     - 269, 1
     - 193, 0
   * - Idle ratio, 6.25 / 7.27 ns
     - 5.31% / 5.37%
     - 5.05% / 5.10%
   * - Workload standard cells, block, 6.25 / 7.27 ns
     - 61.72 / 53.07 mW
     - 52.34 / 44.99 mW
   * - Workload standard cells, four partitions / top, 6.25 ns
     - 49.03 / 12.69 mW
     - 41.97 / 10.37 mW
   * - Idle standard cells, 6.25 ns
     - 3.28 mW
     - 2.64 mW
   * - IR drop, VDD, both levels, 6.25 / 7.27 ns
     - 0.531% / 0.457%
     - 0.355% / 0.305%
   * - IR drop, VSS, both levels, 6.25 / 7.27 ns
     - 0.181% / 0.156%
     - 0.150% / 0.130%
   * - Partition utilization, with / without spares
     - 52.89% / 52.28%
     - 52.71% / 52.10%
   * - Gated core_clk flops
     - 98.5%
     - 98.5% (9,080 of 9,217)
   * - Strict antenna check, worst ratio
     - 178.91
     - 178.64
   * - Placed cells without fill
     - about 59,470
     - about 58,190
   * - Cross-tap paths over 60% of 6.25 / 7.27 ns
     - 343 / 43 of 2,247
     - 271 / 12 of 3,060

Second mutant seed
------------------

The mutant draws of both levels ran once more with ``--seed 2`` on the
release 3.0 RTL, outside CI: epc_pin_160 caught 26 of 30 and 17 of 20,
epc_top_160 28 of 30 and 17 of 20, both over the bars. Each survivor is
in tb/pending with what shows it. The four in the age matrix and the
pick trees each fail the window comparison test in a copy of the window
with the mutation (run by hand with WINDOW_UNDER_TEST); the others change
only the busy term of a regional gate, a counter's gate enable, or a
reset that a reset of the minimum length reloads.

What is open
------------

The segment SRAMs' clock leads are 0.326 and 0.331 ns, 0.03 ns over the
plan's window, because the partition's setup margin needs at least
0.27 ns and the taps step by about 0.06 ns (runs/power_4.rst). 271 of
3,060 cross-tap paths take more than 60% of 6.25 ns, reported and not
enforced. The DRC's extra rules were not run on the top.

The routed top of run release-3.0, and below it the routed partition:

.. image:: images/epc_top_routed.png

.. image:: images/epc_pin_routed.png
