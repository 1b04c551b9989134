Release 2.2
===========

Run release-2.2 was ``make signoff`` in a fresh clone of commit e272b4b
with an empty build folder, next to the project's locked limits and with
an empty HOME. The flow's code in that commit is that of 7515cb1; the
commits between change records and documents only. The run synthesized
both release 2.1 levels at 6.25 ns, laid out the partition with its spare
groups, ran its two whole sign-off runs side by side with the release
bars (epc_pin_160 at 6.25 ns and epc_pin at 7.27 ns), wrote its timing
views one corner a session, and laid out the release 2.1 top. It then
applied the release 2.2 patches to a copy under build/, synthesized the
patched RTL, ran the ECO on the routed top (plan, rewiring, routing of
the changed nets, splice, database, GDS) and ran the two whole sign-off
runs of the ECO's top with the release bars (epc_top_eco_160, then
epc_top_eco). The own checks followed: those whose figures move with
the period at each grade (flat timing with the clock goal report, idle
ratio with its split, IR drop, the SRAM report, the near paths, the
cross-tap report and the slack of every rewired pin), the rest once on
the layout (scan shift, four-state reset, utilization with and without
the spares and gated share, the gate check, the antenna check, the check
of the partition abstract's gate areas and the floorplan and spare checks
of both routed levels, with the ECO's list of used cells), then the trunk
plan, and the hand-off views, constraints and spare lists at 6.25 ns and
at 7.27 ns. It exited with status 0 after 58 minutes of wall time, on six
threads for each partition run, five for the top's runs and four for the
ECO's routing.

::

   SIGNOFF PASS epc_pin_160: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS epc_pin: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS epc_top_eco_160: 33 passed; not applicable: rebuilt
   SIGNOFF PASS epc_top_eco: 33 passed; not applicable: rebuilt
   eco: 29 changed nets, sign-off bounds [29, 29]
   flat timing: PASS, every target met                  (6.25 ns, then 7.27 ns)
   clock goals: 2 of 4 goals met                        (both periods, the same clock tree)
   idle ratio: PASS, 5.31% at the slow corner is at most 15%      (6.25 ns)
   idle ratio: PASS, 5.37% at the slow corner is at most 15%      (7.27 ns)
   ir drop: VDD sum of the levels: 0.5307%, at most 3% (pass)     (6.25 ns)
   ir drop: VSS sum of the levels: 0.1807%, at most 3% (pass)     (6.25 ns)
   Cross-tap: MISSED, 343 of 2247 cross-tap paths take more than 3.750 ns (reported, not enforced)
   Cross-tap: MISSED, 43 of 2247 cross-tap paths take more than 4.362 ns (reported, not enforced)
   func: ECO paths: slow, 27 rewired pins, worst setup +1.321 ns, worst hold +0.153 ns   (6.25 ns)
   func: ECO paths: fast, 27 rewired pins, worst setup +4.324 ns, worst hold +0.107 ns   (6.25 ns)
   scan: 1607 of 1607 scan flops on the chains, 0 twice, 24 spare flops left off: passed
   scan: 9158 of 9158 scan flops on the chains, 0 twice, 136 spare flops left off, 2 used spare flops stitched: passed
   scan: epc_pin 5 passed, 0 failed in 3 s
   scan: epc_top 23 passed, 0 failed in 10 s
   xprop: netlist_seed4 19 passed, 0 failed in 2 s      (the last of six runs; 114 passed, 0 failed in all)
   utilization: PASS                                    (52.9% with the spares, 52.3% without, gated share 98.5%)
   gates: 76 checks passed
   antenna: worst ratio: 178.91 (limit 200), PASS
   abstract antenna: PASS, all 110 input pins of epc_pin give at least the gate area behind them
   spare check: 0 failed on the routed partition (179.0 um) and the ECO's top (173.1 um), 18 of 21 top groups left complete
   compare ports: PASS: every port arc within 50 ps of flat timing   (6.25 ns, then 7.27 ns)

The sign-off figures of the ECO's top equal those recorded in
runs/signoff.csv from whole runs with ``--record`` on a build of the same
flow in the working tree (layout eco-5), and the record check passed in
each configuration. The mutant draw of epc_top_eco_160 on the patched RTL
caught 29 of 30 and 18 of 20 (one proved equivalent, one set aside by the
command); its three survivors are the release 2.1 draw's and stand in
tb/pending with what shows each. No mutant was drawn in the logic of
CONTROL bit 5. Excerpts of every sign-off run and own check named here
are in runs/excerpts (release_2_2_*).

Frozen figures
--------------

The frozen check of both ECO configurations compared the ECO's database
with the routed release 2.1 top that the same run built
(release_2_2_frozen.txt):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Goal
   * - Cells added, moved, removed, resized (filler included)
     - 0, 0, 0, 0
     - at most 0 each
   * - Nets rerouted
     - 29
     - at most 29, the ECO's list of changed nets
   * - Ports, pins, pin order, outline, placement, base layers, clock tree
     - 0 changes each
     - kept
   * - TopMetal1, TopMetal2, TopVia1, TopVia2
     - 0 changes each
     - kept

The changed nets were routed on Metal1 to Metal5 with every other net
held as special wiring: global route in 10.5 s, detailed route in 18.3 s
with 0 violations, and the worst antenna ratio of a changed net 55.8% of
its rule (net4084), with no diode (release_2_2_eco_stages.txt). The
whole-layout check of the written database found 0 rule violations, 0
wiring faults and 0 antenna violations. eco_def.py compare found 29 nets
whose wiring differs, all in the list, and 4 places where a changed net
comes inside a clock net's non-default spacing; they are listed as
MISSED and do not fail the stage (see Open below).

Used spare cells
----------------

The ECO used 12 of the top's 378 spare cells in groups g03, g08 and g11
(release_2_2_used_spares.tsv); 18 of the 21 groups are left complete, and
the partition's 216 spare cells are unused. The hand-off spare list
(epc_top_spares.tsv) gives the 12 cells the state used.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Use
     - Chain
   * - spare_g03_buf
     - sg13g2_buf_4
     - repeater of request bit 5
     - none
   * - spare_g08_sdfrbp_0
     - sg13g2_sdfrbp_1
     - u_config.spacing_check_off
     - scan_out[2]
   * - spare_g08_mux2
     - sg13g2_mux2_1
     - spacing_check_off load select
     - none
   * - spare_g08_nand2_0
     - sg13g2_nand2_1
     - spacing_check_off clear
     - none
   * - spare_g08_inv_0
     - sg13g2_inv_2
     - spacing_check_off next state
     - none
   * - spare_g08_nor2_0
     - sg13g2_nor2_1
     - spacing violation mask
     - none
   * - spare_g08_inv_1
     - sg13g2_inv_2
     - spacing violation mask, inverted
     - none
   * - spare_g08_buf
     - sg13g2_buf_4
     - shift hold delay of the stitched flop
     - none
   * - spare_g11_sdfrbp_0
     - sg13g2_sdfrbp_1
     - u_config.control_read
     - scan_out[3]
   * - spare_g11_a21oi
     - sg13g2_a21oi_1
     - stage 2 bit 5 OR
     - none
   * - spare_g11_inv_0
     - sg13g2_inv_2
     - stage 2 bit 5 OR, inverted
     - none
   * - spare_g11_buf
     - sg13g2_buf_4
     - shift hold delay of the stitched flop
     - none

New paths
---------

``make eco-paths`` timed every rewired pin at both corners, in both modes
and at both periods on the ECO's sign-off parasitics
(release_2_2_eco_paths_160.tsv and _137.tsv). The worst over the 27
rewired pins:

.. list-table:: Worst new paths (ns)
   :header-rows: 1

   * - Period, mode, corner
     - Setup
     - Hold
   * - 6.25, func, slow
     - +1.321 (g_lane[0].u_lane.t1_edges[35] into spare_g11_sdfrbp_0/D)
     - +0.153 (spare_g11_sdfrbp_0 into u_response.g_stage[4].data[14]/SCD)
   * - 6.25, func, fast
     - +4.324 (the same path)
     - +0.107 (u_response.g_stage[5].data[20] into spare_g08_sdfrbp_0/SCD)
   * - 6.25, shift, slow
     - +35.071
     - +0.153 (as in func)
   * - 6.25, shift, fast
     - +38.074
     - +0.107 (as in func)
   * - 7.27, func, slow
     - +2.341 (the same path as at 6.25 ns)
     - +0.153
   * - 7.27, func, fast
     - +5.344
     - +0.107
   * - 7.27, shift, slow and fast
     - +35.071 and +38.074
     - +0.153 and +0.107

Fast-corner hold into the new flops is +0.107 ns at the scan input of
spare_g08_sdfrbp_0 (behind its group's buffer) and +0.121 ns out of
spare_g11_sdfrbp_0 into its chain successor. The worst new setup path,
the address 0x0000 decode into the control_read flop, had +1.537 ns in
run eco-3, before the blockage ring round the held clock wires; with the
ring (eco-5 and this run) it has +1.321 ns, more than four times 5% of
the period. Which changed net's route takes the 0.216 ns was not traced;
the decode net net4084, which the ECO reroutes whole, has 1,759 um of
wire in this run. The scan enable pins of the two new
flops are held constant by case analysis in both modes, so they have no
timing path; the tool reports them as unconstrained.

Before and after
----------------

Release 2.1 is run release-2.1 (commit f2f70de); release 2.2 is this
run. Timing figures are at the slow corner unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Worst setup, epc_pin_160 and epc_top_160 / epc_top_eco_160 (6.25 ns)
     - +0.408 and +0.1006 ns
     - +0.408 and +0.1002 ns
   * - Worst setup, epc_pin and epc_top / epc_top_eco (7.27 ns)
     - +1.428 and +1.121 ns
     - +1.428 and +1.120 ns
   * - Worst hold, partition and top (both periods)
     - +0.115 and +0.0505 ns
     - +0.115 and +0.0503 ns
   * - Top's worst setup path
     - rsp_ready into u_response.queue_count[4]
     - the same path
   * - Top's worst hold path
     - g_lane[1].u_lane.t2_edges[5] into u_request.t2_deskew/SCD
     - the same path
   * - Flat setup at 6.25 and 7.27 ns
     - +0.220 and +1.240 ns
     - +0.219 and +1.239 ns
   * - Flat hold, func at the fast corner
     - +0.047 ns
     - +0.047 ns (shift, fast: +0.042 ns)
   * - core_clk skew, slow and fast
     - 0.705 and 0.273 ns
     - 0.705 and 0.273 ns
   * - Latest sink (insertion), slow and fast
     - 3.927 and 1.608 ns
     - 3.928 and 1.608 ns
   * - Top's latest sink after the partition registers' mean
     - 0.358 ns
     - 0.358 ns
   * - Vernier spread, slow and fast
     - 0.136 and 0.049 ns
     - 0.136 and 0.049 ns
   * - Largest change of a region's clock arrival, flat
     - -
     - 0.7 ps (top tap 0, earliest sink, slow)
   * - Idle ratio at 6.25 and 7.27 ns
     - 5.31% and 5.37%
     - 5.31% and 5.37%
   * - Idle standard-cell power at 6.25 ns, split
     - 3.28 mW, not split
     - 3.280 mW: spare flops 0.113, padding 0.141, rest 3.026 mW
   * - IR drop summed, VDD and VSS, at 6.25 ns
     - 0.531% and 0.181%
     - 0.531% and 0.181%
   * - IR drop summed, VDD and VSS, at 7.27 ns
     - 0.457% and 0.156%
     - 0.457% and 0.156%
   * - Power of the workload, partition and top, at 6.25 ns (mW)
     - 15.93 and 76.92
     - 15.93 and 76.93
   * - Power of the workload, partition and top, at 7.27 ns (mW)
     - 13.72 and 66.29
     - 13.72 and 66.30
   * - Worst antenna ratio, strict check on the merged top
     - 178.9
     - 178.9 (changed nets at most 55.8% of the rule in the router)
   * - Spare groups left complete, top
     - 21 of 21
     - 18 of 21 (12 cells used in g03, g08, g11)
   * - Flops on the top's chains
     - 9,156
     - 9,158 (two used spare flops stitched)
   * - Cross-tap paths over 60% of 6.25 ns
     - 347 of 2,237
     - 343 of 2,247
   * - Cross-tap paths over 60% of 7.27 ns
     - 41 of 2,237
     - 43 of 2,247
   * - Wire length of the top (um)
     - 1,133,330
     - 1,137,290

The top's worst setup moved by 0.4 ps and its worst hold by 0.2 ps, on
the same paths. In run eco-3 the data path of the setup path was
unchanged to 0.1 ps, and the change came from the port budget's
reference, the mean of the core_clk register arrivals, which the two used
spare flops joined. Every region's clock arrivals of the flat timing are
within 0.7 ps of release 2.1's (release_2_2_flat_timing_regions_160.tsv
against release_2_1_flat_timing_regions_160.tsv).

Idle power split
----------------

The idle run's standard-cell power at the slow corner and 6.25 ns,
split by instance (release_2_2_idle_split_160.tsv): the 138 spare flops
of both levels (96 in the partitions, 42 in the top, the two that
release 2.2 uses included) take 0.113 mW, the 25 latency padding buffers
ahead of the top's regional gates (clock_delay_tap_*) 0.141 mW, and the
rest 3.026 mW, of 3.280 mW. In the workload run the same groups take
0.374, 0.141 and 61.204 mW. At 7.27 ns the idle figures are 0.097,
0.122 and 2.630 mW of 2.849 mW. A base revision that moved the padding
below the gates would save at most the padding's 0.141 mW of idle power
at 6.25 ns, 4.3% of it.

Clock goals
-----------

::

   clock goals: MISSED: core_clk skew over the block 0.705 ns at the slow corner, goal at most 0.600 (fast 0.273)
   clock goals: met: latest core_clk sink 3.928 ns at the slow corner, goal at most 4.000 (fast 1.608)
   clock goals: MISSED: latest top sink after the partition registers' mean 0.358 ns at the slow corner, goal at most 0.300 (fast 0.117)
   clock goals: met: vernier register spread 0.136 ns at the slow corner, goal at most 0.198 (fast 0.049)

The two missed goals are release 2.1's and cannot move in a release that
keeps the clock tree and the placement (runs/release_2_1.rst).

Open
----

- eco_def.py compare lists 4 places where a changed net comes inside a
  clock net's non-default spacing: _01605_ beside
  clknet_3_0_0_clock_local_centre_clk on Metal3, and eco_request_bit5,
  net4084 and spare_g08_low_1 beside three gated leaf nets on Metal5. The
  flat clock arrivals above show no region moved by more than 0.7 ps.
- Test patterns written for release 2.1 must be generated again, since
  chains 2 and 3 are one flop longer.
- Not run: the DRC's extra rules on the top (the sign-off command runs
  the main rules at a release for a block of over 10,000 cells), and a
  second seed of the mutant draws.
- Still open from release 2.1: skew, the top's latest sink, the cross-tap
  paths, the partition's utilization of 52.9% (0.1 point inside its
  band), the thin setup at 6.25 ns and the SRAM clock leads (README).

.. image:: images/epc_top_routed.png

The picture is the routed top of this run with each spare group outlined
in white and the 12 used spare cells filled in red (make
top-routed-picture).
