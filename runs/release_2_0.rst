Release 2.0
===========

Run release-2.0 was ``make signoff`` in a fresh clone of commit 5cd3624
with an empty build folder, next to the project's locked limits and with
an empty HOME. It synthesized both levels at 6.25 ns, laid out the
partition, ran its two whole sign-off runs side by side with the release
bars (epc_pin_160 at 6.25 ns and epc_pin at 7.27 ns), wrote its timing
views, laid out the top and ran its two whole sign-off runs with the
release bars (epc_top_160, then epc_top). It then ran the own checks
whose figures move with the period at each grade (flat timing, idle
ratio, IR drop, the SRAM report and the near paths), the rest once on
the layout (scan shift, four-state reset, utilization and gated share,
the gate check, the antenna check), the trunk plan, and the hand-off
views and constraints at 6.25 ns and at 7.27 ns. It exited with status
0 after 66 minutes 11 seconds of wall time, on six threads for each partition run and five for the top.

::

   SIGNOFF PASS epc_pin_160: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS epc_pin: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS epc_top_160: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS epc_top: 32 passed; not applicable: frozen, rebuilt
   flat timing: PASS, every target met                  (6.25 ns, then 7.27 ns)
   idle ratio: PASS, 3.68% at the slow corner is at most 15%      (6.25 ns)
   idle ratio: PASS, 3.72% at the slow corner is at most 15%      (7.27 ns)
   ir drop: PASS, every rail's sum within 3%            (both grades)
   scan: epc_pin 5 passed, 0 failed; epc_top 23 passed, 0 failed
   xprop: 114 passed, 0 failed                          (RTL, and both routed netlists from an unknown and four random starts)
   utilization: PASS                                    (52.2%, gated share 99.0%)
   gates: 76 checks passed
   antenna: worst ratio: 198.22 (limit 200), PASS
   compare ports: PASS: every port arc within 50 ps of flat timing (largest 11.9 ps slow, 4.3 fast, 5.6 typical; both sets)

Each whole run includes the lock check against the locked limits and the
record check against runs/signoff.csv, whose rows of the four
configurations come from run grade-top-2. Every figure of this run equals
that run's: the layouts are the same. At this size the top's release
runs the kit's main DRC rules without its extra rules. tb/pending lists
the mutant survivors of the default draws, each with what shows it; the
release bars of the mutant check are met in every configuration.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - epc_pin_160
     - epc_top_160
     - epc_pin
     - epc_top
   * - Period (ns)
     - 6.25
     - 6.25
     - 7.27
     - 7.27
   * - Setup slack, slow corner (ns)
     - +0.390
     - +0.206
     - +1.410
     - +1.226
   * - Hold slack, worst corner and mode (ns)
     - +0.098
     - +0.066
     - +0.098
     - +0.066
   * - Static IR drop, VDD and VSS
     - 0.199% and 0.088%
     - 0.299% and 0.109%
     - 0.172% and 0.076%
     - 0.258% and 0.094%
   * - Power of the workload (mW)
     - 15.59
     - 74.33
     - 13.43
     - 64.05
   * - Mutants caught, all and control
     - 28 of 30, 15 of 20
     - 29 of 30, 18 of 20
     - 28 of 30, 15 of 20
     - 29 of 30, 18 of 20
   * - Cell area (um2)
     - 193,422
     - 271,866
     - 193,422
     - 271,866

.. list-table:: Own checks of the block
   :header-rows: 1

   * - Check
     - At 6.25 ns
     - At 7.27 ns
   * - Flat timing, setup at the slow corner (func)
     - +0.315 ns
     - +1.335 ns
   * - Flat timing, hold (func, fast)
     - +0.066 ns
     - +0.066 ns
   * - Insertion, slow and fast
     - 4.193 and 1.800 ns
     - the same
   * - core_clk skew, slow and fast
     - 0.768 and 0.341 ns
     - the same
   * - Vernier spread, slow and fast
     - 0.198 and 0.104 ns
     - the same
   * - Idle ratio, slow (typical, fast)
     - 3.68% (3.79%, 3.91%)
     - 3.72%
   * - IR drop summed, VDD and VSS
     - 0.498% and 0.197%
     - 0.429% and 0.170%
   * - Worst near path (rsp_ready into the T1 read admission)
     - +0.206 ns
     - +1.226 ns

The per-macro SRAM report, at 6.25 ns: the segment SRAMs lead their read
registers by 0.266 and 0.279 ns at the slow corner (0.117 and 0.111 ns
fast) with read data at +0.390 and +0.420 ns; the capture read data
registers lag B_CLK by 0.466 ns with read data at +0.528 ns and B_MEN and
B_REN at +0.894 ns. Excerpts of the sign-off runs, flat timing, idle
ratio, IR drop, utilization, SRAM report, trunk plan and hand-off
comparisons are in runs/excerpts (release_2_0_*).

.. list-table:: Hand-off files (build/handoff at 6.25 ns; build/handoff_7p27 at 7.27 ns)
   :header-rows: 1

   * - File
     - Bytes
   * - epc_top.gds
     - 32,094,204
   * - epc_top.lef
     - 242,136
   * - epc_top.v
     - 2,798,758
   * - epc_top_slow.lib, _typ.lib, _fast.lib
     - 1,281,146, 1,313,292, 1,314,024
   * - epc_top_slow.spef, _typ.spef, _fast.spef
     - 13,366,664, 13,366,661, 13,366,664
   * - epc_top_func_CORNER.sdc, epc_top_shift_CORNER.sdc
     - 4,982 to 5,000 and 2,984 to 2,986

Both sets were read back in sta and the router without the sign-off
command's helper, and the resolved constraints time the block as the
committed ones do to within 0.006 ps. The two sets' Liberty views are
identical, and their constraints differ only in the line that sets the
core period. The excerpts of the four sign-off runs are written from
each run's report.json: one line per check and the run's figures.

Not run: the DRC's extra rules on the top, and a second seed of the
mutant draws.
