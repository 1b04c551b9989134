Runs
====

Each row is one run of the flow that decided something. Slack figures are
at the slow corner (1.08 V, 125 C) with the 5% derates and the clock
uncertainties in, from the flow's own timing at the stage reached, not
from the sign-off command unless the row says so. Area is standard-cell
area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - epc_pin
     - synthesis, depth 8, 16, 24
     - +0.45, +0.26, +0.19
     - 0
     - not run
     - not run
     - not run
     - 80,434 / 108,059 / 142,297
     - window_depth.rst
   * - synth-2
     - epc_pin, epc_top
     - synthesis
     - +0.287, -0.556
     - 0, -45.8
     - not run
     - not run
     - not run
     - 144,473 / 168,969
     - window_depth.rst
   * - place-pin-1
     - epc_pin
     - global placement
     - 0 (worst +0.990)
     - 0
     - -0.419 (ideal clock)
     - not run
     - not run
     - see record
     - pin_place_1.rst
   * - place-top-1
     - epc_top
     - global placement
     - -5.645 (func paths +0.214)
     - -7.957
     - -0.501 (ideal clock)
     - not run
     - not run
     - 168,969 at synthesis
     - top_place_1.rst
   * - pin-signoff-1
     - epc_pin
     - GDS, whole sign-off run
     - +0.843
     - 0
     - +0.028 (shift, fast)
     - 0
     - 0
     - 187,418
     - pin_signoff_1.rst
   * - bench-1
     - epc_top RTL
     - bench, coverage, mutants
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - none
     - bench_1.rst
   * - measure-1
     - both, routed
     - flat timing, idle power
     - +0.842 (flat)
     - 0
     - +0.071 (fast)
     - not run
     - not run
     - none
     - measure_1.rst
   * - pin-signoff-2
     - epc_pin
     - GDS, whole sign-off run
     - +0.843
     - 0
     - +0.028 (shift, fast)
     - 0
     - 0
     - 187,418
     - pin_signoff_2.rst
   * - top-route-1
     - epc_top
     - GDS, two whole sign-off runs
     - +0.882
     - 0
     - +0.069
     - 0
     - 4,096 (inside the partitions)
     - 260,787 at global route
     - top_signoff_1.rst
   * - pin-signoff-3
     - epc_pin
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.843
     - 0
     - +0.028 (shift, fast)
     - 0
     - 0
     - 187,418
     - pin_signoff_3.rst
   * - top-route-2
     - epc_top
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.691
     - 0
     - +0.093
     - 0
     - 0
     - 259,004
     - top_signoff_2.rst
   * - measure-2
     - both, signed off
     - flat timing, idle power, scan, four-state
     - +0.688 (flat)
     - 0
     - +0.044 (shift, fast)
     - not run
     - not run
     - none
     - measure_2.rst
   * - signoff-clean-1
     - both, clean checkout
     - make signoff, SIGNOFF PASS at both levels
     - +0.843 / +0.691
     - 0
     - +0.028 / +0.093
     - 0
     - 0
     - as pin-signoff-3 and top-route-2
     - signoff_clean_1.rst
   * - top-route-3
     - epc_top
     - GDS, slack, electrical and clocks checks (--only)
     - +0.637
     - 0
     - +0.094
     - 0
     - not run
     - see record
     - top_route_3.rst
   * - xprop-1
     - both, netlists
     - four-state runs, diagnosis of an unknown STATUS read
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - none
     - xprop_1.rst
   * - antenna-1
     - epc_top, merged GDS
     - stricter antenna deck, with and without the edge diodes
     - not timed
     - not timed
     - not timed
     - not run
     - 0 antenna markers (43 without the diodes)
     - none
     - antenna_1.rst
   * - handoff-1
     - epc_top
     - hand-off views, read back and compared with flat timing
     - +0.732 (resolved constraints)
     - 0
     - +0.0003 (shift, fast)
     - not run
     - not run
     - none
     - handoff_1.rst
   * - gates-1
     - RTL
     - own gate check and three planted faults
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - none
     - gates_1.rst
   * - rc-2, rc-3
     - both
     - GDS, whole sign-off runs, SIGNOFF PASS; own checks
     - +0.948, +0.914
     - 0
     - +0.078, +0.084 (flat shift fast -0.00002, +0.0001)
     - 0
     - 0
     - 265,795 / 265,891
     - rc_2_3.rst
   * - rc-4
     - both
     - GDS, epc_pin whole sign-off run (SIGNOFF PASS), then stopped
     - +1.021 (epc_pin)
     - 0
     - +0.080 (epc_pin)
     - 0
     - 0
     - 185,893 (epc_pin, 50.8% utilization)
     - rc_2_3.rst
   * - stamps-1
     - both
     - content stamps shown on a scratch build
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - none
     - stamps_1.rst
   * - rc-5
     - both
     - GDS, whole sign-off runs with --record, SIGNOFF PASS; own checks
     - +0.843 / +0.842 (flat +0.834)
     - 0
     - +0.028 / +0.107 (flat +0.093, shift, fast)
     - 0
     - 0
     - 187,418 / 262,665
     - rc_2_3.rst, release_1_0.rst
   * - release-1.0
     - both, clean checkout of decd60f
     - make signoff with the release bars, SIGNOFF PASS at both levels, every own check passed
     - +0.843 / +0.842 (flat +0.834)
     - 0
     - +0.028 / +0.107 (flat +0.093, shift, fast)
     - 0
     - 0
     - as rc-5
     - release_1_0.rst
   * - measure-3
     - both, release-1.0 layout
     - idle ratio at three corners, IR drop per rail over both levels
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - none
     - measure_3.rst
   * - handoff-2
     - epc_top, release-1.0 layout
     - typical Liberty view compared with flat timing
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - none
     - handoff_2.rst
   * - stamps-2
     - both, copy of the release-1.0 build at 6899625
     - tool version lines and kit sums in every stamp, shown with dry runs and two real stages
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - none
     - stamps_2.rst
   * - mutants-2
     - both, release 1.0 sources, then with the 1.1 answers
     - second mutant draw (seed 2) of both levels and an answer to every survivor
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - none
     - mutants_2.rst
   * - tb-1.1
     - epc_top_eco bench
     - release 1.1 testbench on the patched RTL, with wrong copies of the RTL
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - none
     - tb_1_1.rst
   * - eco-1
     - epc_top, ECO on the release-1.0 layout
     - capture_overflow ECO to GDS, whole sign-off run of signoff/epc_top_eco.toml
     - +0.842 (sign-off)
     - 0
     - +0.108 (sign-off, shift, fast)
     - 0
     - 0
     - 262,870
     - eco_capture_overflow_1.rst
   * - release-1.1
     - both and the ECO, clean checkout of d739fe8
     - make signoff with the release bars, SIGNOFF PASS for epc_pin, epc_top and epc_top_eco, every own check passed on the ECO's layout
     - +0.843 / +0.842 / +0.842 (flat +0.834)
     - 0
     - +0.028 / +0.107 / +0.108 (flat +0.110, func, fast)
     - 0
     - 0
     - 187,418 / 262,665 / 262,870
     - release_1_1.rst
   * - grade-place-1
     - both, release 1.1 sources at 6.25 ns
     - global placement, ideal clocks
     - +0.181 (pin, recovery) / +0.008 (top, capture read)
     - 0
     - -0.419 / -0.514 (ideal clock)
     - not run
     - not run
     - 143,967 / 171,245 at synthesis
     - grade_place_1.rst
   * - grade-route-1
     - epc_pin at 6.25 ns, own reset tree
     - GDS, sign-off slack and electrical only
     - -0.109 (window issue)
     - -0.382
     - +0.017 (shift, fast)
     - 0
     - not run
     - see record
     - grade_window_1.rst
   * - grade-reset-1
     - epc_pin at 6.25 ns
     - three reset trees on one global placement, placement repair
     - +0.181 / +0.29 / +1.15 (recovery)
     - 0
     - not timed
     - not run
     - not run
     - none
     - grade_reset_1.rst
   * - grade-route-2
     - epc_pin at 6.25 ns, reset tree by the repair, SRAM leads, scan_in padded
     - GDS, sign-off slack and electrical only
     - +0.038 (window issue)
     - 0
     - +0.096 (func, fast)
     - 0
     - not run
     - see record
     - grade_sram_1.rst
   * - grade-top-1
     - epc_top at 6.25 ns around grade-route-1
     - GDS, sign-off slack and electrical only
     - +0.335 (partition minimum period -0.525)
     - 0
     - +0.091 (shift, fast)
     - 0
     - not run
     - see record
     - grade_top_1.rst
   * - grade-window-1
     - epc_pin at 6.25 ns with registered window picks
     - GDS, sign-off slack and electrical only
     - +0.360 (SRAM read)
     - 0
     - +0.105 (func, fast)
     - 0
     - not run
     - see record
     - grade_window_1.rst
   * - grade-top-2
     - both at 6.25 ns, window and response count changed
     - GDS, whole sign-off runs of all four configurations (recorded figures)
     - +0.390 / +0.206 at 6.25 ns, +1.410 / +1.226 at 7.27 ns
     - 0
     - +0.098 / +0.066
     - 0
     - 0
     - 193,422 / 271,866
     - grade_top_1.rst
   * - grade-near-1
     - epc_top at 6.25 ns, layout of grade-top-2
     - the review's near paths, timed from the sign-off database
     - +0.206 (rsp_ready to t1_read)
     - 0
     - not timed
     - not run
     - not run
     - none
     - grade_near_1.rst
   * - grade-gate-1
     - both, layout of grade-top-2
     - placement (both) and global route (top), planned SRAM clock offsets
     - +0.435 / +0.355 at placement, +0.442 at global route
     - 0
     - ideal clocks at placement
     - not reported
     - not run
     - none
     - grade_gate_1.rst
   * - release-2.0
     - both, clean checkout of 5cd3624
     - make signoff with the release bars, SIGNOFF PASS for epc_pin_160, epc_top_160, epc_pin and epc_top, every own check passed
     - +0.390 / +0.206 at 6.25 ns (flat +0.315), +1.410 / +1.226 at 7.27 ns (flat +1.335)
     - 0
     - +0.098 / +0.066 (flat +0.066, func, fast)
     - 0
     - 0
     - 193,422 / 271,866
     - release_2_0.rst
   * - spares-1 to spares-5
     - epc_pin (1, 2, 5), epc_top (3, 4), floorplan to routing
     - spare groups placed and checked; largest row-to-group distance 206.9, 179.0, 199.6 and 173.1 um; spares-5 bounded the partition tree's skew
     - +0.413 (epc_pin, spares-1, sign-off)
     - 0
     - +0.097
     - not reported
     - not run
     - 198,170 (epc_pin with spares, spares-1)
     - spares_1.rst
   * - grade-tap-1 to grade-tap-3
     - epc_top at 6.25 ns, release 2.0's partition views
     - clock tree (tap by logic group, centre tap, lane regions), grade-tap-2 stopped in placement
     - not routed
     - not routed
     - not routed
     - not run
     - not run
     - not compared
     - grade_tap_1.rst
   * - grade-tap-4 to grade-tap-8
     - epc_top at 6.25 ns, release 2.0's partition views
     - GDS, sign-off slack and flat timing
     - +0.006, +0.089, +0.041, +0.090, +0.078 (sign-off)
     - 0
     - +0.074, +0.080, +0.075, +0.066, +0.067
     - not reported
     - not run
     - not compared
     - grade_tap_1.rst
   * - release-2.1
     - both, clean checkout of f2f70de
     - make signoff with the release bars, SIGNOFF PASS for epc_pin_160, epc_top_160, epc_pin and epc_top, every own check passed
     - +0.408 / +0.101 at 6.25 ns (flat +0.220), +1.428 / +1.121 at 7.27 ns (flat +1.240)
     - 0
     - +0.115 / +0.051 (flat +0.047, func, fast)
     - 0
     - 0
     - 197,487 / 276,462
     - release_2_1.rst
   * - antenna-2 to antenna-4
     - epc_top trial grade-tap-4, epc_pin with spares, release layout
     - strict antenna check with the repairs' 10% margin (20% on the partition in antenna-3)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - none
     - antenna_2.rst
   * - eco-1 to eco-5
     - epc_top, spacing_check_off ECO on the release-2.1 layout
     - rewired, changed nets routed and spliced, final layout; sign-off frozen, slack, electrical, antenna and equivalence at 6.25 ns; flat clock arrivals of eco-3 and eco-5
     - +0.0996, +0.1002, +0.0997, +0.1000, +0.1002 (sign-off)
     - 0
     - +0.039, +0.043 (new scan path, fast), +0.050, +0.051, +0.050
     - not reported
     - 0 (whole-layout check)
     - 276,462 (no cell added)
     - eco_spacing_check_off_1.rst
   * - release-2.2
     - both, clean checkout of e272b4b; ECO top on the release 2.1 layout
     - make signoff with the release bars, SIGNOFF PASS for epc_pin_160, epc_pin, epc_top_eco_160 and epc_top_eco with the frozen goals met, every own check passed
     - +0.408 / +0.1002 at 6.25 ns (flat +0.219), +1.428 / +1.120 at 7.27 ns (flat +1.239)
     - 0
     - +0.115 / +0.0503 (flat +0.047, func, fast)
     - 0
     - 0
     - 197,487 / 276,462 (no cell added)
     - release_2_2.rst
   * - power-base
     - both, folded release 2.2 sources at 6.25 ns
     - routed; slack and electrical runs; make idle-ratio and utilization
     - +0.408 / -0.181
     - not recorded
     - +0.115 / +0.035
     - not reported
     - 0
     - partition 296,464 of 560,573 with macros
     - power_1.rst
   * - power-1, power-2
     - both, measure 1, then measure 2
     - routed; slack and electrical runs; make idle-ratio and utilization
     - +0.480 / +0.094, +0.480 / -0.053
     - not recorded
     - +0.102 / +0.072, +0.102 / +0.083
     - not reported
     - 0
     - partition 296,999 with macros (both)
     - power_1.rst, power_2.rst
   * - power-3a, power-3b
     - both, measure 3 on release 2.2's partition tree, then on the rebuilt one
     - routed; slack and electrical runs; make idle-ratio and utilization
     - +0.345 / -0.146, +0.396 / +0.286
     - not recorded
     - +0.099 / +0.010, +0.129 / -0.038
     - not reported
     - 0
     - partition 297,939 and 295,460 with macros
     - power_3.rst
   * - power-4 (baseline, pinA to pinC, topA, sramA, padA)
     - both, measures 1 and 2, clock trees rebuilt
     - routed; slack and electrical runs; flat timing, idle ratio, SRAM report
     - +0.480 / -0.053 (baseline) to +0.395 / +0.203 (padA)
     - not recorded
     - +0.102 / +0.083 to +0.102 / +0.101
     - not reported
     - 0
     - partition 52.98% to 52.75%
     - power_4.rst
   * - power-4a to power-4c
     - both, measures 1 to 3 with the rebuilt trees; top setup margin 0.2 and 0.4 ns; SRAM taps on the global routes
     - routed; slack and electrical runs; flat timing, idle ratio, SRAM report, utilization
     - +0.396 / -0.020, +0.396 / +0.249, +0.395 / +0.232
     - not recorded
     - +0.129 / +0.061, +0.129 / +0.085, +0.106 / +0.060
     - not reported
     - 0
     - partition 295,460 and 295,471 with macros
     - power_4.rst
   * - release-3.0
     - both, clean checkout of 179c10a
     - make signoff with the release bars, SIGNOFF PASS for epc_pin_160, epc_pin, epc_top_160 and epc_top, every own check passed, power bounds met at both periods
     - +0.395 / +0.232 at 6.25 ns (flat +0.224), +1.415 / +1.252 at 7.27 ns (flat +1.244)
     - 0
     - +0.106 / +0.060 (flat +0.078, func, fast)
     - not reported
     - 0
     - 196,494 / 264,877
     - release_3_0.rst
   * - release-3.1-layout
     - both, clean checkout of 97ac95f (release 3.0's sources, the bench reading tests/cases)
     - make signoff with the release bars from an empty build folder, SIGNOFF PASS for all four configurations, every own check passed, in 71 minutes
     - +0.395 / +0.232 at 6.25 ns, +1.415 / +1.252 at 7.27 ns, equal to release-3.0
     - 0
     - +0.106 / +0.060
     - not reported
     - 0
     - 196,494 / 264,877
     - release_3_1.rst
   * - gates-2
     - both, bench only
     - make gate-check: all 12 bench runs with the gate probes at 7.27 and 6.25 ns on the RTL and the synthesized and final netlists; five gate faults
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - gates_2.rst
   * - window-order-1
     - epc_pin, bench only
     - window run with the age order case and the coverage monitor, 100% of 276 pairs, 24 picks, 528 pair nodes and 576 any nodes on all four pins
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - window_order_1.rst
   * - mutants-3
     - both, bench only
     - default and seed-2 draws of epc_pin_160 and epc_top_160 on the release 3.1 bench, with and without the gate probes
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - mutants_3.rst
   * - release-3.1
     - both, clean checkout of b91c604
     - make signoff with the release bars from an empty build folder, SIGNOFF PASS for epc_pin_160, epc_pin, epc_top_160 and epc_top, every own check passed with the gate check on the RTL and both netlists, power bounds met at both periods, in 65 minutes
     - +0.395 / +0.232 at 6.25 ns (flat +0.224), +1.415 / +1.252 at 7.27 ns (flat +1.244), equal to release-3.0
     - 0
     - +0.106 / +0.060 (flat +0.078, func, fast)
     - not reported
     - 0
     - 196,494 / 264,877
     - release_3_1.rst
   * - capture-reset-1
     - epc_top, bench only
     - make gate-check with the short core reset case: fails on the release 3.1 RTL at both periods, passes on the mended RTL; the old term planted as a fault fails the sign-off bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - capture_reset_1.rst
   * - release-3.2-record
     - both, clean checkout of 09b6a86
     - make signoff with --record in place of the release bars, SIGNOFF PASS for all four configurations, every own check passed, in 57 minutes; wrote runs/signoff.csv
     - +0.395 / +0.300 at 6.25 ns (flat +0.275), +1.415 / +1.320 at 7.27 ns (flat +1.295)
     - 0
     - +0.106 / +0.086 (flat +0.086, func, fast)
     - not reported
     - 0
     - 196,494 / 269,642
     - release_3_2.rst
   * - release-3.2
     - both, clean checkout of 5813a5b
     - make signoff with the release bars from an empty build folder, SIGNOFF PASS for epc_pin_160, epc_pin, epc_top_160 and epc_top, every own check passed with the gate check on the RTL and both netlists, power bounds met at both periods, in 45 minutes
     - +0.395 / +0.300 at 6.25 ns (flat +0.275), +1.415 / +1.320 at 7.27 ns (flat +1.295)
     - 0
     - +0.106 / +0.086 (flat +0.086, func, fast)
     - not reported
     - 0
     - 196,494 / 269,642
     - release_3_2.rst
   * - mutants-4
     - epc_top, bench only
     - seed-2 draw of epc_top_160 on the release 3.2 sources: 30 of 30 and 17 of 20 by the own bench, 19 of 20 with the gate probes, release 3.1's survivors
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release_3_2.rst
