Release 1.1
===========

Run release-1.1 was ``make signoff`` in a fresh clone of commit d739fe8
with an empty build folder, next to the project's locked limits. It
applied the release 1.1 patches and tested the patched model, synthesized
both levels, laid out the partition and ran its whole sign-off with the
release bars, wrote its timing views, laid out the top and ran the 1.0
top's whole sign-off with the release bars. It then resynthesized the
patched RTL as the ECO's equivalence reference, applied the ECO to the
routed 1.0 top, ran the ECO configuration's whole sign-off with the
release bars, and ran the own checks, the trunk plan and the hand-off
views on the ECO's layout. It exited with status 0 after 53 minutes 4
seconds of wall time, on six threads for the partition and five for the
top and the ECO.

::

   SIGNOFF PASS epc_pin: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS epc_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS epc_top_eco: 33 passed; not applicable: rebuilt
   scan: epc_top 23 passed, 0 failed in 12 s           (and epc_pin 5 passed; chain 2 two flops longer)
   xprop: 114 passed, 0 failed                          (patched RTL, and both routed netlists from an unknown and four random starts)
   flat timing: PASS, every target met
   idle ratio: PASS, 3.50% at the slow corner is at most 15%
   utilization: PASS                                    (51.1%, gated share 98.9%)
   gates: 76 passed, 0 failed
   antenna: worst ratio: 195.74 (limit 200), PASS
   ir drop: PASS, every rail's sum within 3%            (VDD 0.214%, VSS 0.163%)
   compare ports: PASS: every port arc within 50 ps of flat timing (largest 9.8 ps slow, 2.7 fast, 4.7 typical)

Each whole run includes the lock check against the locked limits and the
record check against runs/signoff.csv: the rows of epc_pin and epc_top
from rc-5, and those of epc_top_eco from a recording run on the same ECO
layout. At this size the release runs the kit's main DRC rules without
its extra rules. The partition's run used the release 1.1 top and
testbench around it. The ECO configuration's frozen check and goals::

   PASS  frozen       5 of 5 items passed            (ports, pins, pin order, outline, placement: 0 changes)
   PASS  goals        5 of 5 items passed            (cells_added 9 of at most 50, cells_moved 0, cells_removed 0)
   figures: cells_resized=0 nets_rerouted=26

Both levels' routed DEFs before the ECO are identical to those of the
working build, and the ECO's DEF is identical to the one judged in eco-1.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - epc_pin
     - epc_top (1.0)
     - epc_top_eco
     - Flat (ECO)
   * - Setup slack, slow corner (ns)
     - +0.843
     - +0.842
     - +0.842
     - +0.834 (func), +17.360 (shift)
   * - Hold slack, worst corner and mode (ns)
     - +0.028
     - +0.107
     - +0.108
     - +0.110 (func, fast)
   * - Static IR drop, VDD and VSS
     - 0.107% and 0.070%
     - 0.107% and 0.093%
     - 0.107% and 0.093%
     - sums 0.214% and 0.163%
   * - Mutants caught, all and control
     - 29 of 30, 15 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     -
   * - Insertion, slow and fast (ns)
     -
     -
     -
     - 3.580 and 1.456
   * - Block skew, core_clk and tmu_clk, slow (ns)
     -
     -
     -
     - 0.539 and 0.131
   * - Vernier spread, slow and fast (ns)
     -
     -
     -
     - 0.060 and 0.041
   * - Idle ratio, slow, typical, fast
     -
     -
     -
     - 3.50%, 3.58%, 3.63%

Flat timing of the ECO moved little against release 1.0. The block's
latest register arrival fell from 3.583 to 3.580 ns and the core_clk
skew from 0.542 to 0.539 ns, from the re-extraction around the rerouted
nets; the top's ungated region gained the two new flops (95 sinks). The
flat hold of the shift mode at the fast corner rose from +0.093 to
+0.112 ns. Its 1.0 worst path, a chain tail to scan_out[0], is untouched
and now has +0.114 ns: the output's hold is taken against the latest
register of the clock, two registers share that arrival, and the tie
went to another partition's register with a longer common clock path,
so 20 ps more pessimism was removed.

.. list-table:: Hand-off files (build/handoff, from the ECO's database)
   :header-rows: 1

   * - File
     - Bytes
   * - epc_top.gds
     - 31,507,876
   * - epc_top.lef
     - 241,098
   * - epc_top.v
     - 2,720,112
   * - epc_top_slow.lib, _typ.lib, _fast.lib
     - 1,282,116, 1,316,646, 1,311,287
   * - epc_top_slow.spef, _typ.spef, _fast.spef
     - 12,811,002, 12,810,999, 12,811,002
   * - epc_top_func_CORNER.sdc, epc_top_shift_CORNER.sdc
     - 4,730 to 4,734 and 3,006 to 3,009

Every view was read back in sta and the router without the sign-off
command's helper, and the resolved constraints time the block as the
committed ones do to within 0.004 ps. Excerpts are in runs/excerpts
(release_1_1_*).

Not run: the DRC's extra rules (their only markers, on the kit's SRAM
cells, are described in the README), and a second seed of the mutant
draws in this run (runs/mutants_2.rst has the seed-2 draws of the same
sources).

The release 1.1 testbench patch also created tb/epc_tb.sv.orig, a
3,310-line copy of an earlier 1.1 testbench that no target reads. It was
left out when release 2.0 took the patches into tb/.
