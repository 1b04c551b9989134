Release 3.2
===========

Run release-3.2 was ``make signoff`` in a fresh clone of commit 5813a5b
with an empty build folder, next to the project's locked limits and with
an empty HOME. Later commits change documents and records, and add
scripts/report_excerpt.py, which the build does not run. The run
synthesized both levels at 6.25 ns, laid them out, ran the four whole
sign-off runs with the release bars and then every own check at both
periods, the trunk plan and the hand-off views, as in release 3.1. It
exited with status 0 after 44 minutes 57 seconds of wall time.

::

   SIGNOFF PASS epc_pin_160: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS epc_pin: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS epc_top_160: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS epc_top: 32 passed; not applicable: frozen, rebuilt
   flat timing: PASS, every target met                  (6.25 ns, then 7.27 ns)
   clock goals: 4 of 4 goals met, table in build/measure/160/clock_goals.tsv
   idle ratio: PASS, workload standard-cell power 52.0812 mW at the slow corner is within the bound 55.5 mW (SRAMs 27.213 mW, outside the bound)
   idle ratio: PASS, idle standard-cell power 2.5842 mW at the slow corner is within the bound 3.28 mW (SRAMs 0.006 mW, outside the bound)
   idle ratio: PASS, workload standard-cell power 44.7765 mW at the slow corner is within the bound 47.7 mW (SRAMs 23.373 mW, outside the bound)
   ir drop: VDD sum of the levels: 0.3289%, at most 3% (pass)     (6.25 ns)
   ir drop: VSS sum of the levels: 0.1411%, at most 3% (pass)     (6.25 ns)
   Cross-tap: MISSED, 421 of 3058 cross-tap paths take more than 3.750 ns (reported, not enforced)
   scan: 9158 of 9158 scan flops on the chains, 0 twice, 138 spare flops left off: passed
   utilization: gated share: 9080 of 9217 core_clk flops behind a clock gate, 98.5% (at least 90%)
   gates: rtl: 24 runs passed in 9.3 s
   gates: synth: 24 runs passed in 56.8 s
   gates: final: 24 runs passed in 71.0 s
   antenna: worst ratio: 179.42 (limit 200)

runs/excerpts/release_3_2_*.txt hold each configuration's summary with
its mutant notes, planted faults and figures, written from the reports
by scripts/report_excerpt.py.

The recorded figures
--------------------

The top's figures moved with its new netlist, so runs/signoff.csv was
written first by whole sign-off runs with ``--record`` (not with the
release bars, which compare against the record) in a fresh clone of
09b6a86, the commit with the mended RTL (run release-3.2-record). That
run passed all four configurations and every own check in 57 minutes.
Its sign-off figures, routed DEF files of both levels and flat timing,
clock goal, idle ratio, IR drop and cross-tap reports equal
release-3.2's. Run release-3.2 then passed the record check with 20 of 20
items at each configuration.

Layout figures against release 3.1
----------------------------------

The partition's sources and flow are unchanged and its layout came out
the same: its DEF, routed picture, slacks, areas and power equal release
3.1's. The top's netlist changed by the pending register's third term,
and synthesis gave 6,281 top cells against 6,365, so the top's placement,
tree and routing are new.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3.1
     - release-3.2
   * - Setup, epc_pin and epc_top at 6.25 ns
     - +0.395 / +0.232 ns
     - +0.395 / +0.300 ns
   * - Setup, epc_pin and epc_top at 7.27 ns
     - +1.415 / +1.252 ns
     - +1.415 / +1.320 ns
   * - Setup, flat, at 6.25 and 7.27 ns
     - +0.224 / +1.244 ns
     - +0.275 / +1.295 ns
   * - Hold, epc_pin, epc_top and flat
     - +0.106 / +0.060 / +0.078 ns
     - +0.106 / +0.086 / +0.086 ns
   * - Cell area, epc_pin and epc_top
     - 196,494 / 264,877 um2
     - 196,494 / 269,642 um2
   * - Placed cells of the top, antenna diodes among them
     - 11,806, 757
     - 12,314, 752
   * - Wire length, epc_pin and epc_top
     - 566,681 / 1,140,326 um
     - 566,681 / 1,144,543 um
   * - Skew, insertion, latest top sink, vernier spread (slow)
     - 0.538, 3.116, 0.217, 0.058 ns
     - 0.519, 3.077, 0.194, 0.066 ns
   * - tmu_clk skew (slow and fast)
     - 0.061 and 0.014 ns
     - 0.130 and 0.082 ns
   * - Workload and idle power at 6.25 ns, slow corner
     - 52.34 and 2.64 mW (5.05%)
     - 52.08 and 2.58 mW (4.96%)
   * - Workload and idle power at 7.27 ns, slow corner
     - 44.99 and 2.29 mW (5.10%)
     - 44.78 and 2.25 mW (5.01%)
   * - IR drop, VDD and VSS, both levels at 6.25 ns
     - 0.355% and 0.150%
     - 0.329% and 0.141%
   * - Utilization with and without spares, gated share
     - 52.7%, 52.1%, 98.5%
     - 52.7%, 52.1%, 98.5%
   * - Antenna, worst ratio on the merged top
     - 178.64
     - 179.42
   * - Spare distance, partition and top
     - 179.0 and 173.1 um
     - 179.0 and 173.1 um
   * - Cross-tap paths over 60% of 6.25 and 7.27 ns
     - 271 and 12
     - 421 and 16

tmu_clk reaches its registers about 0.5 ns later than in release 3.1
(the hand-off constraints give 1.820 ns late at the slow corner against
1.320 ns), and the port budgets count from that arrival. The tree step
balanced the capture write side's gated registers against its ungated
ones with eight buffers at the ungated root, by its log. Release 3.1's
count was not kept. More cross-tap paths now take over 60% of 6.25 ns; every
one meets setup, and the rule is reported, not enforced.

The bench's workload and idle windows are unchanged (6,921.88 to
10,121.88 ns and 1,037.5 to 23,587.5 ns at 6.25 ns), because the new case
is in the capture run.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3.1
     - release-3.2
   * - Bench simulation, 12 runs, epc_top_160 (Verilator)
     - 4.71 s
     - 2.98 s
   * - Coverage of lines and branches, design's own bench
     - 100% and 100%
     - 100% and 100%
   * - Mutants, epc_pin (own bench, binding at a release)
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - Mutants, epc_top (own bench, binding at a release)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Faults planted by the sign-off command
     - 4 (top), 1 (partition)
     - 5 (top), 1 (partition)

The default draws leave the same survivors as in release 3.1 (tb/pending).
The seed-2 draw of epc_top_160 ran again on the release 3.2 sources
(``signoff run signoff/epc_top_160.toml --only mutants --seed 2 -j 8``,
126 s) and gave release 3.1's figures and survivors: 30 of 30 and 17 of
20 by the design's own bench, 30 of 30 and 19 of 20 with the gate
probes, survivor 107 (lane 1's collision counter gate enable stuck
open). The partition's RTL is unchanged, so its seed-2 draw is release
3.1's.
The new fault, the capture write side's old pending term, fails the
bench's capture run at 7.27 and 6.25 ns::

   pass capture_reset_take: caught by bench:run/test=capture: BENCH FAIL, after: MISMATCH capture: core reset of 4 core periods and 0.1 ns at 7.27 ns: CAPTURE_COUNT read in cycle 2473 (first accepted 2466) returned 00000001, expected 0

What was not run
----------------

The DRC's extra rules on the top, as in release 3.1. The gate check and
the window coverage monitor do not run in the sign-off command's own
bench or gate-level runs, which reject a bench that reaches inside the
design; make gate-check runs them instead (tb/pending, row
gates-in-signoff-bench).
