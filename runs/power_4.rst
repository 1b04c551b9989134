Power 4: the clock trees
========================

The clock trees took 16.4 mW of the block's 56.8 mW after measures 1 and
2, and 2.65 of the idle run's 3.14 mW. The trees were rebuilt from their
own figures, first the partition's, then the top's local trees, and the
top's latency padding was given smaller cells. Layouts baseline to padA
carry the RTL of measures 1 and 2 only. Each was built to GDS, judged by
``--only slack,electrical`` runs at 6.25 ns and measured with make
flat-timing, idle-ratio and sram-report on those runs.

Partition tree
--------------

The partition's tree had 17 levels from the clk port (release 2.2: 18),
with 91 cells that drove a single cell, and a chain of five or six
inverters from the port before it split. The tree builder puts a cell
wherever two cells of the tree would stand more than
-distance_between_buffers apart, and the flow gave 160 um. The clock wire
is priced at 2.5 ohm and 0.145 fF per um, so a buf_8 stage is fastest
near 500 um, and at 160 um nearly every branch got a cell of its own. At
450 um the builder kept to buffers alone and reported 18% more latency,
so the flow now lists the inverters with the buffers. The leaves were
already bounded by the fanout limit of 8 and the gated groups, not by a
diameter.

.. list-table:: Partition trees at the tree step, from one placement
   :header-rows: 1

   * - Try
     - Cells
     - Levels
     - Registers' mean
     - Setup estimate
     - Verdict
   * - 160 um, the builder's cells (baseline)
     - 457
     - 17
     - 1.340 ns
     - +0.431 ns
     -
   * - 160 um, buffers only
     - 483
     - 15
     - 2.125 ns
     - +0.340 ns
     - deeper and later
   * - 450 um, the builder's cells
     - 358
     - 8
     - 1.501 ns
     - +0.273 ns
     - buffers only, late
   * - 450 um, inverters listed
     - 386
     - 11
     - 1.214 ns
     - +0.347 ns
     - kept
   * - The same with 100 um clusters
     - 442
     - 11
     - 1.420 ns
     - +0.407 ns
     - 306 leaves of 5.3 sinks

The kept tree takes 2.43 mW per partition instead of 2.94 mW and frees
1,300 um2 (utilization 52.98% to 52.75%). Its SRAM read path first came
out at +0.34 ns, because the first tap within the lead window put a weak
buffer on a long wire, so the tap script now tries every tap and keeps the
least lead that leaves the read data 0.36 ns, without buf_8 (see SRAM
leads below).

Top trees and padding
---------------------

The top's local trees had the same spacing (100 um), which made the
centre cluster's tree to its 65 gates a chain of inv_1 stages, 18 buffers
and 7 levels deep. With the partition's settings it has 15 buffers and 4
levels. The latency aim, set in release 2.2 by the centre cluster, is now
set by the partitions, 0.07 ns after the latest top group, so the regional
gates get no padding and the 25 tap padding buffers stay ahead of the
local roots. The padding stages are buf_2 (0.100 ns a stage against
0.129 ns for buf_4, a fifth less power per ns of delay).

.. list-table:: Full layouts, slow corner, 6.25 ns
   :header-rows: 1

   * - Figure
     - baseline
     - pinC (b05ec26)
     - topA (99afa53)
     - padA (aefae7e)
   * - Top tree cells (buffers, delay, gates)
     - 1,365 (1,016, 254, 95)
     - 1,450
     - 971
     - 1,052 (750, 207, 95)
   * - Partitions' latency, latest top group, aim
     - 3.191, 3.616, 3.616 ns
     - 3.715, 4.326, 4.326 ns
     - 3.715, 3.605, 3.715 ns
     - 3.088, 3.015, 3.088 ns
   * - Buffers at each regional gate
     - 3
     - 5
     - 0
     - 0
   * - Clock trees, workload and idle
     - 16.38, 2.65 mW
     - 14.47, 2.77 mW
     - 13.63, 2.18 mW
     - 13.65, 2.28 mW
   * - Block standard cells, workload and idle
     - 56.79, 3.14 mW
     - 54.87, 3.25 mW
     - 53.88, 2.66 mW
     - 53.88, 2.76 mW
   * - epc_pin setup, hold
     - +0.480, +0.102 ns
     - +0.381, +0.084 ns
     - +0.381, +0.084 ns
     - +0.395, +0.102 ns
   * - epc_top setup, hold
     - -0.053, +0.083 ns
     - +0.035, +0.040 ns
     - +0.225, +0.066 ns
     - +0.203, +0.101 ns
   * - Skew, insertion
     - 0.686, 3.800 ns
     - 0.761, 3.986 ns
     - 0.598, 3.130 ns
     - 0.482, 3.068 ns
   * - SRAM leads, routed
     - 0.324, 0.312 ns
     - 0.283, 0.409 ns
     - 0.283, 0.409 ns
     - 0.287, 0.364 ns

pinC shows the plan's warning: the shorter partition tree alone raised
the top's aim and its regional gate padding, and the idle run rose. Three
tries failed: the best read slack for the SRAM taps (slot 0's lead 0.403 ns
and the top's setup -0.084 ns), leads of at most 0.26 ns first (epc_pin
setup +0.343 ns), and the SRAM buffer at the SRAM's clock pin (no tap gave
a lead within 0.2 to 0.3 ns). The top is placed anew for every partition
view, so its figures move with its placement too: the same trees gave 124
and 211 delay buffers in two placements.

With measure 3
--------------

Run power-4a puts measures 1 to 3 on padA's flow. It met every power bound
(52.05 mW, idle 2.62 mW) but the top missed setup by 0.020 ns on lane 0's
T1 register into response stage 1, through cells that drove 136 to 225 fF,
after +0.272 ns at global route. The top's repairs kept 0.2 ns of setup in
hand then. With 0.4 ns (run power-4b) the top came out at +0.249 ns, for
0.12 mW more.

SRAM leads
----------

The tree step's placement estimate prices the SRAM's long clock wire at
about four times the resistance of the Metal4 and Metal5 it is routed on.
On power-4b's partition the placement estimate gave leads of 0.211 and
0.239 ns, the global routes' estimate 0.345 and 0.337 ns, and the
extracted wires 0.338 and 0.357 ns. The partition therefore chooses its
SRAM taps again after global routing (flow/scripts/sram_clock_trim.tcl).
In run power-4c the step kept 0.297 and 0.278 ns with 0.419 and 0.374 ns
of read slack, and the extracted leads came out at 0.326 and 0.331 ns,
with +0.447 and +0.421 ns of read slack.

The leads stay 0.03 ns over the window. At the extracted wires the read
slack is the lead plus 0.09 to 0.12 ns, so the partition's +0.358 ns
margin asks at least 0.27 ns, and the taps of the leaner tree with buf_2
to buf_4 step the lead by about 0.06 ns, with buf_2 losing read slack to
its slower edge. Four choices of tap were tried (the release 2.2 rule,
the least lead with 0.36 ns of read slack, the same without buf_8, and the
choice on the global routes), and none put both leads in the window with
the margin kept.

.. list-table:: Runs power-4a to power-4c, slow corner, 6.25 ns
   :header-rows: 1

   * - Figure
     - power-4a
     - power-4b
     - power-4c
   * - Block standard cells, workload and idle
     - 52.05, 2.62 mW
     - 52.17, 2.74 mW
     - 52.34, 2.64 mW
   * - epc_pin setup, hold
     - +0.396, +0.129 ns
     - +0.396, +0.129 ns
     - +0.395, +0.106 ns
   * - epc_top setup, hold
     - -0.020, +0.061 ns
     - +0.249, +0.085 ns
     - +0.232, +0.060 ns
   * - Skew, insertion, vernier spread
     - not run
     - 0.627, 3.117, 0.062 ns
     - 0.538, 3.116, 0.058 ns
   * - Top's latest sink after the partitions' mean
     - not run
     - 0.254 ns
     - 0.217 ns
   * - SRAM leads, extracted
     - 0.339, 0.357 ns
     - 0.339, 0.357 ns
     - 0.326, 0.331 ns
   * - Partition utilization
     - 52.71%
     - 52.71%
     - 52.71%

Not checked in these runs: the 7.27 ns grade and the whole sign-off run,
which the release run covers.
