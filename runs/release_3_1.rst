Release 3.1
===========

Run release-3.1 was ``make signoff`` in a fresh clone of commit b91c604
with an empty build folder, next to the project's locked limits and with
an empty HOME. Later commits change documents, records and a project's
own row of tb/pending only. The run synthesized both levels at 6.25 ns,
laid them out, ran the four whole sign-off runs with the release bars and
then every own check at both periods, the trunk plan and the hand-off
views, as in release 3.0. The gate check now also runs all twelve bench
runs with the gate probes on the synthesized and final netlists. It
exited with status 0 after 64 minutes 34 seconds of wall time.

::

   SIGNOFF PASS epc_pin_160: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS epc_pin: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS epc_top_160: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS epc_top: 32 passed; not applicable: frozen, rebuilt
   flat timing: PASS, every target met                  (6.25 ns, then 7.27 ns)
   clock goals: 4 of 4 goals met, table in build/measure/160/clock_goals.tsv
   idle ratio: PASS, workload standard-cell power 52.3356 mW at the slow corner is within the bound 55.5 mW (SRAMs 27.213 mW, outside the bound)
   idle ratio: PASS, idle standard-cell power 2.6432 mW at the slow corner is within the bound 3.28 mW (SRAMs 0.006 mW, outside the bound)
   idle ratio: PASS, workload standard-cell power 44.9939 mW at the slow corner is within the bound 47.7 mW (SRAMs 23.373 mW, outside the bound)
   ir drop: VDD sum of the levels: 0.3545%, at most 3% (pass)     (6.25 ns)
   ir drop: VSS sum of the levels: 0.1502%, at most 3% (pass)     (6.25 ns)
   Cross-tap: MISSED, 271 of 3060 cross-tap paths take more than 3.750 ns (reported, not enforced)
   scan: 9158 of 9158 scan flops on the chains, 0 twice, 138 spare flops left off: passed
   utilization: gated share: 9080 of 9217 core_clk flops behind a clock gate, 98.5% (at least 90%)
   gates: rtl: 24 runs passed in 11.0 s
   gates: synth: 24 runs passed in 82.9 s
   gates: final: 24 runs passed in 123.8 s
   antenna: worst ratio: 178.64 (limit 200)

runs/excerpts/release_3_1_*.txt hold each configuration's summary with
its mutant notes, planted faults and figures.

Layout figures against release 3.0
----------------------------------

rtl/, the constraints, the floorplan and the flow are release 3.0's, and
the layout came out the same. Every figure compared below is equal to
the last digit printed, the recorded sign-off figures of runs/signoff.csv
included (item record, 20 of 20 at each configuration), and the routed
pictures of both levels are equal byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3.0
     - release-3.1
   * - Setup, epc_pin and epc_top at 6.25 ns
     - +0.395 / +0.232 ns
     - +0.395 / +0.232 ns
   * - Setup, epc_pin and epc_top at 7.27 ns
     - +1.415 / +1.252 ns
     - +1.415 / +1.252 ns
   * - Hold, epc_pin and epc_top
     - +0.106 / +0.060 ns
     - +0.106 / +0.060 ns
   * - Cell area, epc_pin and epc_top
     - 196,494 / 264,877 um2
     - 196,494 / 264,877 um2
   * - Wire length, epc_pin and epc_top
     - 566,681 / 1,140,326 um
     - 566,681 / 1,140,326 um
   * - Skew, insertion, latest top sink, vernier spread (slow)
     - 0.538, 3.116, 0.217, 0.058 ns
     - 0.538, 3.116, 0.217, 0.058 ns
   * - Workload and idle power at 6.25 ns, slow corner
     - 52.34 and 2.64 mW (5.05%)
     - 52.34 and 2.64 mW (5.05%)
   * - Workload and idle power at 7.27 ns, slow corner
     - 44.99 and 2.29 mW (5.10%)
     - 44.99 and 2.29 mW (5.10%)
   * - IR drop, VDD and VSS, both levels at 6.25 ns
     - 0.355% and 0.150%
     - 0.355% and 0.150%
   * - Utilization with and without spares, gated share
     - 52.7%, 52.1%, 98.5%
     - 52.7%, 52.1%, 98.5%
   * - Antenna, worst ratio on the merged top
     - 178.64
     - 178.64
   * - Spare distance, partition and top
     - 179.0 and 173.1 um
     - 179.0 and 173.1 um
   * - Cross-tap paths over 60% of 6.25 and 7.27 ns
     - 271 and 12
     - 271 and 12

The bench's workload and idle windows are unchanged (6,921.88 to
10,121.88 ns and 1,037.5 to 23,587.5 ns at 6.25 ns), because the new
checks add no stimulus and the new cases come after those phases, so
make idle-ratio simulated the same activity.

A first run, release-3.1-layout, was ``make signoff`` from an empty build
folder on commit 97ac95f, release 3.0's sources with the bench reading
tests/cases. It passed the same way in 71 minutes with the same figures.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3.0
     - release-3.1
   * - Bench simulation, 12 runs, epc_top_160 (Verilator)
     - 4.28 s
     - 4.71 s
   * - Coverage of lines and branches, design's own bench
     - 100% and 100%
     - 100% and 100%
   * - Mutants, epc_pin (own bench, binding at a release)
     - 27 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - Mutants, epc_top (own bench, binding at a release)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Faults planted by the sign-off command
     - 2 (top), 1 (partition)
     - 4 (top), 1 (partition)

At a release the sign-off command counts the design's own bench alone.
In CI the extra bench with the gate probes also counts, which gives
epc_pin 30 of 30 and 19 of 20 and epc_top 29 of 30 and 20 of 20
(runs/mutants_3.rst).

What was not run
----------------

The DRC's extra rules on the top, as in release 3.0. The gate check and
the window coverage monitor do not run in the sign-off command's own
bench or gate-level runs, which reject a bench that reaches inside the
design; make gate-check runs them instead (tb/pending, row
gates-in-signoff-bench).
