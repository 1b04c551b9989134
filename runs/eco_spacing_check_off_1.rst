ECO: spacing_check_off on the release 2.1 top
==============================================

Runs eco-1 to eco-5 took release 2.2's change, CONTROL bit 5
spacing_check_off, through ``make eco-plan`` to ``make eco-final`` on the
routed top of release 2.1 (commit f2f70de, flow variant base). Each
layout was judged with ``signoff --only frozen,slack,electrical,antenna,equiv``
on signoff/epc_top_eco_160.toml at 6.25 ns. Run base-160-slack gives the
same checks on the release 2.1 layout. The ECO stages of eco-5 took
about 100 s from the routed base, on 4 threads. eco-3 and eco-5 were
also timed flat (``make flat-timing`` on their sign-off parasitics) and
compared region by region with the base (run base-160-flat, the same
target on base-160-slack).

The plan
--------

The planner found the nets of the change in the routed netlist by
simulation and took the register group nearest the STATUS register, the
read group nearest response stage 2 and a repeater group nearest the
lane 0 register of request bit 5. The inverted spacing violation that it
cuts is _01605_, whose only loads are the STATUS register's D logic and
its clock gate's enable::

   eco_plan: 11720 instances, 42419 placed components
   eco_plan: group g08 at 1056.1, 176.4 is nearest u_config.status_sticky[0]$_SDFF_PP0_
   eco_plan: group g11 at 1506.3, 184.0 is nearest u_response.stage2_data[5]$_DFF_P_
   eco_plan: group g03 at 349.5, 176.4 is nearest g_lane[0].u_lane.t1_edges[5]$_DFF_P_
   eco_plan: spacing violation, inverted: _01605_, loads [('_05076_', 'A'), ('_07037_', 'A1')]
   eco_plan: stitch spare_g08_sdfrbp_0 between u_response.g_stage[5].data[20]$_DFF_P_ and u_response.g_stage[4].data[24]$_DFF_P_ on scan_out[2]
   eco_plan: stitch spare_g11_sdfrbp_0 between u_response.stage3_data[6]$_DFF_P_ and u_response.g_stage[4].data[14]$_DFF_P_ on scan_out[3]
   eco_plan: check STATUS bit 0 next state, check off, violation: equal on 1699 patterns
   eco_plan: 39 connections, 12 spare cells, 29 nets touched; PASS

Bit 5 is ORed in at response stage 2, which had +3.442 ns into
stage2_data[5] on the base, far more than 5% of the period (0.3125 ns)
and the added gates need. The integration notes (section Release 2.2)
list the 12 cells and their uses.

Cause and fix
-------------

eco-1 routed its 27 changed nets with only the held clock rules' spacing.
Setup stayed at the release path, but the top's worst hold path,
g_lane[1].u_lane.t2_edges[5] into u_request.t2_deskew/SCD, lost 11 ps.
The 700 um net eco_request_bit5 ran 0.64 um from the gated clock nets
_00233_ and clknet_0__00233_ of u_request.u_t2_config_gate's tree on
Metal5 and added 0.8 fF to the capture clock's first net. The wire kept
the clock rule's spacing (0.44 um on Metal5), so eco_def.py compare,
which listed 6 intrusions into clock non-default spacing elsewhere, did
not flag it.

eco-2 gave the changed nets a scratch rule with a spacing of at least
2 um from every held wire on every layer. The release 2.1 paths came
back to within 0.1 ps of the base. The top's worst hold was then the new
stitched scan path, u_response.stage3_data[6] into spare_g11_sdfrbp_0/SCD,
with +0.043 ns at the fast corner (g08's had +0.055 ns), below the
release's +0.0505 ns.

eco-3 put each stitched group's buf_4 into its flop's scan input as a
shift hold delay, which adds two nets. The worst hold is release 2.1's
path again, and the new paths' worst hold rose to +0.107 ns. Setup moved
by 0.9 ps on the same path, whose data path is unchanged to 0.1 ps. The
port budget's reference moved instead: rsp_ready's input delay is taken
against the mean of the core_clk register arrivals, which the two used
spare flops now join.

eco-3's flat timing showed what the worst paths did not. Every region's
clock arrivals were within 1.5 ps of the base except tap 0's, whose
sinks arrived 3.4 to 6.2 ps later at the slow corner (3.3 ps at the fast
one), so that the block's skew went from 0.705 to 0.708 ns. Tap 0's
leaf net clknet_leaf_0_clock_local_0_clk had gained 6.1 fF (4.4%) in the
sign-off parasitics. u_response.stage3_data[6], rerouted because it now
feeds g11's scan input, ran beside it on Metal5 for 67 um at 0.22 um,
and the control write decode _01322_ for 22 um at 0.64 um: the router
had kept the 2 um rule against most held wires but not all of them.
About a fifth of the changed wire lay within 1 um of another net.

eco-4 ringed every held clock wire on Metal4 and Metal5 with blockages
reaching 1.5 um from it and stopping 1.0 um from every held shape.
The router left the ring's inside open, though: stage3_data[6] entered
the 1 um corridor next to the clock wire from its pin end and still ran
60 um there, and tap 0's sinks still came 2.8 to 5.3 ps late.

eco-5 moved the ring's inner edge to 0.5 um from every held shape, too
narrow for a wire and its two spacings. The router routed the 29 nets
with no violation, the changed nets came inside a clock rule's spacing
at 4 places (25 in eco-3), and every region's clock arrivals are within
0.7 ps of the base.

.. list-table:: Worst slack at 6.25 ns, slow corner unless stated (ns)
   :header-rows: 1

   * - Figure
     - Base
     - eco-1
     - eco-2
     - eco-3
     - eco-5
   * - Nets rerouted
     - none
     - 27
     - 27
     - 29
     - 29
   * - Setup, rsp_ready into u_response.queue_count[4]
     - +0.1006
     - +0.0996
     - +0.1002
     - +0.0997
     - +0.1002
   * - Hold, t2_edges[5] into u_request.t2_deskew/SCD
     - +0.0505
     - +0.0393
     - +0.0504
     - +0.0502
     - +0.0503
   * - Hold, worst new path, fast corner
     - none
     - +0.049 (g11 scan input)
     - +0.043 (g11 scan input)
     - +0.107 (g08 scan input)
     - +0.107 (g08 scan input, run release-2.2)
   * - Setup, worst new path
     - none
     - not recorded
     - not recorded
     - +1.537
     - +1.321 (run release-2.2)
   * - Largest change of a region's clock arrival (flat, slow)
     - none
     - not timed flat
     - not timed flat
     - 6.2 ps (tap 0)
     - 0.7 ps (tap 0)
   * - core_clk skew, flat, slow
     - 0.705
     - not timed flat
     - not timed flat
     - 0.708
     - 0.705

The new paths of eco-3 from ``make eco-paths`` on eco-3's sign-off
layout and parasitics at 6.25 ns, worst over the 27 rewired pins:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +1.537 (g_lane[0].u_lane.t1_edges[35] into spare_g11_sdfrbp_0/D)
     - +0.149
   * - func, fast
     - +4.420
     - +0.107 (u_response.g_stage[5].data[20] into spare_g08_sdfrbp_0/SCD)
   * - shift, slow
     - +35.287
     - +0.149
   * - shift, fast
     - +38.170
     - +0.107

Reports of eco-3
----------------

Router, splice and whole-layout check::

   eco_def: 29 changed nets keep the held nets' rule spacing Metal1 2000, Metal2 2000, Metal3 2000, Metal4 2000, Metal5 2000, TopMetal1 2000, TopMetal2 4000
   ECO route: global route in 3.16 s
   ECO route: detailed route in 14.667 s, 0 violations
   ECO route: worst antenna ratio 54.7% of its rule on net4084, limit 90.0%
   ECO route: 29 nets routed, 0 violations
   eco_def: 29 nets whose wiring differs, 0 listed nets with their old wiring, 29 in the list, 25 rule spacing intrusions
   eco_def: compare spliced.def against 6_final.def: PASS
   ECO database: 0 rule violations, 0 wiring faults, 0 antenna violations
   eco: 29 changed nets, sign-off bounds [29, 29]

Sign-off checks::

   PASS  antenna      1 of 1 items passed, 19 s
   PASS  frozen       11 of 11 items passed, 25 s
   PASS  equiv        6 of 6 items passed, 30 s
   PASS  electrical   19 of 19 items passed, 36 s
   PASS  slack        45 of 45 items passed, 36 s
   figures: period_ns=6.25 setup_slack_ns=0.099694 hold_slack_ns=0.050205

The frozen figures were cells_added, cells_moved, cells_removed and
cells_resized 0 and nets_rerouted 29 (27 in eco-1 and eco-2), with
TopMetal1, TopMetal2, TopVia1 and TopVia2 unchanged and the placement,
base layers, clock tree, ports, pins, pin order and outline kept. The
detailed route took 14.7 s with the 2 um rule and 2.2 s without it.

Not run or open
---------------

These runs checked only 6.25 ns, the five checks above and, for eco-3
and eco-5, flat timing at 6.25 ns. The
7.27 ns configuration (signoff/epc_top_eco.toml), the RTL proof (rtl),
the whole sign-off with the release bars, ``make eco-paths`` at 7.27 ns
and the own checks on the ECO's top (flat timing and its clock
arrivals, idle ratio with its split, IR drop, scan shift with the used
list, spare check) were not run. They belong to the release run. eco-1
also asked for the goals check, which has no bench or die-area figure
in a partial run and ended in error.

eco_def.py compare lists 4 places in eco-5 (25 in eco-3, 20 in eco-2)
where a changed net comes inside a clock net's non-default spacing. They are
listed as MISSED and do not fail the stage. The worst paths above show
their effect. The scan enable pins of the two new flops are unconstrained
in both modes. The nets_rerouted bound step was seen to fail once, with
a bound of 30 against 29 nets, and ``make eco-paths`` once on a table
with a negative slack.

Clock spacing check after the release
-------------------------------------

eco_def.py compare now fails where a changed net comes inside a held
net's non-default spacing. For each place it names the changed net, the
clock net, the layer, the distance found, the spacing that the rule asks
and the point between the two closest shapes, in um. The rest of its
report is unchanged. It was run with eco-route's command on the layout
of release 2.2 in that release's build folder::

   python3 scripts/eco_def.py compare build/top/results/ihp-sg13g2/epc_top/base/6_final.def \
     build/eco/spacing_check_off/spliced.def --nets build/eco/spacing_check_off/changed_nets.txt \
     --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

It failed with exit status 1 on the 4 places that eco-5 had listed as
MISSED::

   eco_def: FAIL net _01605_ lies inside the rule spacing of clock net clknet_3_0_0_clock_local_centre_clk on Metal3: 0.235 um where the rule asks 0.440 um, at (960.217, 141.537) um
   eco_def: FAIL net eco_request_bit5 lies inside the rule spacing of clock net clknet_4_1__f__00262_ on Metal5: 0.220 um where the rule asks 0.440 um, at (705.600, 13.650) um
   eco_def: FAIL net net4084 lies inside the rule spacing of clock net clknet_2_1__f__00298_ on Metal5: 0.220 um where the rule asks 0.440 um, at (1370.400, 43.470) um
   eco_def: FAIL net spare_g08_low_1 lies inside the rule spacing of clock net clknet_2_0__f__00303_ on Metal5: 0.220 um where the rule asks 0.440 um, at (1057.920, 182.910) um
   eco_def: 29 nets whose wiring differs, 0 listed nets with their old wiring, 29 in the list, 4 rule spacing intrusions
   eco_def: compare spliced.def against 6_final.def: FAIL

Release 2.2's eco-route stage (flow/eco.mk at e272b4b) piped compare
into tee without pipefail, so that stage would go on after such a
failure; the stage left the build with release 3.0, and the next
metal-only change runs compare as a step of its own (integration notes,
Making a metal-only change). Release 2.2's layout was not routed again,
so its 4 places stand. Release 3.0 routes every net afresh.
