Release 2.1
===========

Run release-2.1 was ``make signoff`` in a fresh clone of commit f2f70de
with an empty build folder, next to the project's locked limits and with
an empty HOME. It synthesized both levels at 6.25 ns, laid out the
partition with its spare groups, ran its two whole sign-off runs side by
side with the release bars (epc_pin_160 at 6.25 ns and epc_pin at
7.27 ns), wrote its timing views, laid out the top and ran its two whole
sign-off runs with the release bars (epc_top_160, then epc_top). It then
ran the own checks whose figures move with the period at each grade
(flat timing with the clock goal report, idle ratio, IR drop, the SRAM
report, the near paths and the cross-tap report), the rest once on the
layout (scan shift, four-state reset, utilization with and without the
spares and gated share, the gate check, the antenna check, the check of
the partition abstract's gate areas and the spare check of both routed
levels), the trunk plan, and the hand-off views,
constraints and spare lists at 6.25 ns and at 7.27 ns. It exited with
status 0 after 55 minutes 60 seconds of wall time, on six threads for each partition run and five for the top.

::

   SIGNOFF PASS epc_pin_160: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS epc_pin: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS epc_top_160: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS epc_top: 32 passed; not applicable: frozen, rebuilt
   flat timing: PASS, every target met                  (6.25 ns, then 7.27 ns)
   clock goals: 2 of 4 goals met                        (both periods, the same clock tree)
   idle ratio: PASS, 5.31% at the slow corner is at most 15%      (6.25 ns)
   idle ratio: PASS, 5.37% at the slow corner is at most 15%      (7.27 ns)
   ir drop: PASS, every rail's sum within 3%            (both grades)
   Cross-tap: MISSED, 347 of 2237 cross-tap paths take more than 3.750 ns (reported, not enforced)
   Cross-tap: MISSED, 41 of 2237 cross-tap paths take more than 4.362 ns (reported, not enforced)
   scan: 1607 of 1607 scan flops on the chains, 0 twice, 24 spare flops left off: passed
   scan: 9156 of 9156 scan flops on the chains, 0 twice, 138 spare flops left off: passed
   scan: epc_pin 5 passed, 0 failed; epc_top 23 passed, 0 failed
   utilization: PASS                                    (52.9% with the spares, 52.3% without, gated share 98.5%)
   gates: 76 checks passed
   antenna: worst ratio: 178.91 (limit 200), PASS
   abstract antenna: PASS, all 110 input pins of epc_pin give at least the gate area behind them
   spare check: 0 failed on the routed partition (179.0 um) and the routed top (173.1 um)
   compare ports: PASS: every port arc within 50 ps of flat timing

The runs' figures equal those recorded in runs/signoff.csv from whole
runs with ``--record`` on a build of the same flow in the
working tree; the record check passed in each configuration. tb/pending
lists the mutant survivors of the default draws, as in release 2.0.

Before and after
----------------

Release 2.0 is run release-2.0 (commit 5cd3624); release 2.1 is this run.
Timing figures are at the slow corner unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - core_clk skew, slow and fast
     - 0.768 and 0.341 ns
     - 0.705 and 0.273 ns
   * - Latest sink (insertion), slow and fast
     - 4.193 and 1.800 ns
     - 3.927 and 1.608 ns
   * - Top's latest sink after the partition registers' mean
     - 0.538 ns
     - 0.358 ns
   * - Vernier spread, slow and fast
     - 0.198 and 0.104 ns
     - 0.136 and 0.049 ns
   * - Partition utilization, with and without spares
     - 52.2% (no spares)
     - 52.9% and 52.3%
   * - Placed cells without fill or macros, partition and top
     - 11,460 and 12,324 (58,164 in all)
     - 11,749 and 12,476 (59,472 in all), 216 and 378 of them spare cells
   * - Cell area, partition and top (um2)
     - 193,422 and 271,866
     - 197,487 and 276,462
   * - Worst antenna ratio, strict check on the merged top
     - 198.2
     - 178.9
   * - Worst setup, epc_pin_160 and epc_top_160 (6.25 ns)
     - +0.390 and +0.206 ns
     - +0.408 and +0.101 ns
   * - Worst setup, epc_pin and epc_top (7.27 ns)
     - +1.410 and +1.226 ns
     - +1.428 and +1.121 ns
   * - Worst hold, partition and top
     - +0.098 and +0.066 ns
     - +0.115 and +0.051 ns
   * - Flat setup at 6.25 and 7.27 ns
     - +0.315 and +1.335 ns
     - +0.220 and +1.240 ns
   * - Idle ratio at 6.25 and 7.27 ns
     - 3.68% and 3.72%
     - 5.31% and 5.37%
   * - IR drop summed, VDD and VSS, at 6.25 ns
     - 0.498% and 0.197%
     - 0.531% and 0.181%
   * - IR drop summed, VDD and VSS, at 7.27 ns
     - 0.429% and 0.170%
     - 0.457% and 0.156%
   * - Power of the workload, partition and top, at 6.25 ns (mW)
     - 15.59 and 74.33
     - 15.93 and 76.92
   * - Power of the workload, partition and top, at 7.27 ns (mW)
     - 13.43 and 64.05
     - 13.72 and 66.29

The worst top path at 6.25 ns is now rsp_ready into the response queue's
count (+0.101 ns); in release 2.0 it was rsp_ready into the T1 read
admission (+0.206 ns). The idle ratio rose because the 138 spare flops
and the delay buffers on the ungated roots keep switching when every
regional gate is closed.

Clock goals
-----------

::

   clock goals (6.25 ns): MISSED: core_clk skew over the block 0.705 ns at the slow corner, goal at most 0.600 (fast 0.273)
   clock goals (6.25 ns): met: latest core_clk sink 3.927 ns at the slow corner, goal at most 4.000 (fast 1.608)
   clock goals (6.25 ns): MISSED: latest top sink after the partition registers' mean 0.358 ns, goal at most 0.300 (fast 0.117)
   clock goals (6.25 ns): met: vernier register spread 0.136 ns at the slow corner, goal at most 0.198 (fast 0.049)
   earliest sink u_pin1/g_slot[0].u_sram.u_macro/A_CLK, latest g_lane[0].u_lane.t2_edges[1]$_DFF_P_/CLK at 3.927 ns,
   partitions' registers' mean 3.570 ns; the figures at 7.27 ns are the same clock tree's

Skew and the top's latest sink miss their goals. The eight trial layouts
of runs/grade_tap_1.rst, on release 2.0's partition, reached 0.540 to
0.644 ns of skew; with the spare flops the partition's tree came out two
levels deeper and its SRAM clock pins, the block's earliest sinks, 0.33 ns
before its registers' mean (runs/spares_1.rst). The latest sink is lane
0's second edge stage, whose tree reaches the lane's event counters in the
strip's middle.

Cross-tap paths
---------------

::

   Cross-tap: 4533 cross-tap endpoints from 2696 launching clock pins, limit 3.750 ns (0.6 of 6.25 ns)
   Cross-tap: 2296 port paths of u_pin0, u_pin1, u_pin2, u_pin3 reported, not judged: longest 5.744 ns
   Cross-tap: MISSED, 347 of 2237 cross-tap paths take more than 3.750 ns (reported, not enforced)
   Cross-tap: MISSED, 41 of 2237 cross-tap paths take more than 4.362 ns (reported, not enforced)   (7.27 ns)
   longest top path 4.972 ns, g_lane[0].u_lane.t1_edges[35] to u_response.stage1_data[2]

The rule of 60% of the period is reported and not met. Each lane's first
edge stage feeds the other lanes' collision counters, and the
configuration registers feed every lane's counters, so with each lane on
its own tap these paths cross taps and span the strip. Every one of them
meets setup at both periods.

SRAM clocks and antennas
------------------------

The per-macro SRAM report at 6.25 ns: B_CLK leads the capture read data
registers by 0.225 ns at the slow corner, with read data at +0.236 ns and
B_MEN and B_REN at +0.604 ns, so the read enables stay unregistered. The
segment SRAMs lead their read registers by 0.348 and 0.309 ns, with read
data at +0.450 and +0.408 ns. The strict antenna check of the merged top
found a worst ratio of 178.9 against the goal of 190 and the rule of 200.
The partition abstract gives each of its 110 input pins at least the gate
area that the pin's net reaches inside the partition, so it needed no
correction (make abstract-antenna).

At global route the top's worst endpoints were the capture read data
registers at +0.200 ns and the response queue's count at +0.262 ns,
under 5% of the period (0.31 ns); both close after routing (+0.236 and
+0.101 ns at sign-off). At placement both levels kept more than 5%
(+0.452 and +0.343 ns).

Spare cells
-----------

The spare check passed on both routed levels: 12 groups in the
partition with its largest row-to-group distance 179.0 um, 20 numbered
groups and the tmu group in the top at 173.1 um, every input tied to its
own group's tie cells, every output open, no spare flop in a chain, and
every spare flop on its intended clock. The hand-off holds the lists
(epc_pin_spares.tsv, epc_top_spares.tsv).

.. image:: images/epc_pin_routed.png

.. image:: images/epc_top_routed.png

The pictures are the routed partition and top of this run with each
spare group outlined in white. Excerpts of the sign-off runs and the own
checks are in runs/excerpts (release_2_1_*).
