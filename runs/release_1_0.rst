Release 1.0
===========

Run release-1.0 was ``make signoff`` in a fresh clone of commit decd60f
with an empty build folder, next to the project's locked limits. It
synthesized both levels, laid out the partition, ran its whole sign-off
with the release bars (``signoff run --release``), wrote its timing views
from that run's parasitics, laid out the top and ran its whole sign-off
with the release bars, then the project's own checks, the trunk plan and
the hand-off views. It exited with status 0 after 38 minutes 33 seconds
of wall time, on six threads for the partition and five for the top.

::

   SIGNOFF PASS epc_pin: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS epc_top: 32 passed; not applicable: frozen, rebuilt
   scan: epc_top 23 passed, 0 failed in 13 s          (and epc_pin 5 passed)
   xprop: 114 passed, 0 failed                         (RTL, and both routed netlists from an unknown and four random starts)
   flat timing: PASS, every target met
   idle ratio: workload 60.553 mW, idle 2.159 mW (standard cells, typ_1p20V_25C), ratio 3.57%
   utilization: PASS                                   (51.1%, gated share 98.9%)
   gates: 76 passed, 0 failed
   antenna: worst ratio: 195.74 (limit 200), PASS
   compare ports: every port arc within 50 ps of flat timing (largest 9.8 ps)

Both sign-off runs include the lock check against the locked limits and
the record check against runs/signoff.csv, which rc-5 had written; every
figure lay within 2% of it, so the file was not renewed. At this size the
release runs the kit's main DRC rules without its extra rules, on both
levels. Each level's faults (the gate check's planted mutants) passed.
The routed DEFs of both levels are identical to those of rc-5, and every
figure of the own checks and the trunk plan came out the same.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - epc_pin
     - epc_top
     - Flat
   * - Setup slack, slow corner (ns)
     - +0.843
     - +0.842
     - +0.834 (func), +17.360 (shift)
   * - Hold slack, worst corner and mode (ns)
     - +0.028
     - +0.107
     - +0.093 (shift, fast)
   * - Static IR drop, VDD
     - 0.107%
     - 0.107%
     -
   * - Die area (um2)
     - 583,783
     - 3,194,273
     -
   * - Insertion, slow and fast (ns)
     -
     -
     - 3.583 and 1.457
   * - Block skew, core_clk and tmu_clk, slow (ns)
     -
     -
     - 0.542 and 0.130
   * - Vernier spread, slow and fast (ns)
     -
     -
     - 0.060 and 0.042

.. list-table:: Hand-off files (build/handoff)
   :header-rows: 1

   * - File
     - Bytes
   * - epc_top.gds
     - 31,473,914
   * - epc_top.lef
     - 241,098
   * - epc_top.v
     - 2,718,640
   * - epc_top_slow.lib, epc_top_typ.lib, epc_top_fast.lib
     - 1,281,950, 1,316,709, 1,311,012
   * - epc_top_slow.spef, epc_top_typ.spef, epc_top_fast.spef
     - 12,787,379, 12,787,376, 12,787,379
   * - epc_top_func_slow.sdc, _typ.sdc, _fast.sdc
     - 4,706, 4,702, 4,714
   * - epc_top_shift_slow.sdc, _typ.sdc, _fast.sdc
     - 2,992, 2,978, 2,995

Every view was read back without the sign-off helper: the netlist with
its parasitics and resolved constraints in the timer at each mode and
corner, each Liberty view alone, and the LEF with each Liberty in the
router. The resolved constraints time the block as the committed ones do
to within 0.004 ps. Excerpts of the run are in runs/excerpts/release_1_0_*.

Not run in the release: the kit's extra DRC rules (see above), the
typical corner's Liberty view against flat timing, and the stricter
antenna deck on the partition alone (the partitions' GDS is checked
merged into the top's, and each level's sign-off runs the kit's own
antenna deck).
