Integration notes
=================

These notes are for the chip team that places Tonga-EPC. The chip holds
two instances, one for each group of four tester channels. Each instance
is a hard block, epc_top, with its own power grid and clock trunk. Every
figure below names the run that measured it. The runs are described in
runs/. Run release-3.2 is ``make signoff`` of release 3.2 from a clean
checkout of commit 5813a5b, and run release-3.0 that of release 3.0 from
commit 179c10a.

Speed grades
------------

One layout serves both grades of the chip: 137.5 MHz (core_clk at
7.27 ns) and 160 MHz (6.25 ns). The block was laid out at 6.25 ns and
signed off at both periods. The port budgets are the same in ns at both
grades, because the sequencer's and the delay lines' own delays do not
scale with the period. Time the block at your grade with the hand-off
constraints of that period (see Views).

The fine unit is 1/1024 of the core period, so offsets, deskews and the
delay lines' delays, which are fixed in ns, take more fine units on the
faster grade, and the segment tables of each grade must be calibrated in
its own fine unit. The reorder window sustains two edges per pin per
cycle while the corrected delay stays under 12 periods:

.. list-table:: Full-rate reach of the window
   :header-rows: 1

   * - Grade
     - Period
     - Fine unit
     - Corrected delay at full rate
   * - 137.5 MHz
     - 7.27 ns
     - 7.10 ps
     - under 87.2 ns
   * - 160 MHz
     - 6.25 ns
     - 6.10 ps
     - under 75.0 ns

A test program that corrects edges to between 75.0 and 87.2 ns runs at
full rate on the 137.5 MHz grade but drops edges as window overflows on
the 160 MHz grade, so the grade is a drop-in only for programs within
its reach.

Placement
---------

The block is 2826.24 x 1130.22 um, a 2.5:1 rectangle. Its north edge
faces the vernier delay lines, which abut it, and carries each pin's
vern ports above that pin's partition. The south edge faces the
sequencer and carries the request and response streams. core_clk,
scan_clk, core_rst_n, test_mode, scan_en and the scan ports enter at the
southwest corner, next to the chip's clock pad. tmu_clk, tmu_rst_n and
the meas ports enter at the south end of the east edge.

Signals route on Metal1 to Metal5 inside the block. TopMetal1 and
TopMetal2 carry power, and the block's supply pins are its TopMetal2
straps. Route nothing over the block on Metal1 to Metal5.

The static IR drop limit is 3% on each rail, shared as 1.5% per level.
Each level's sign-off run solves its own grid from its supply pins, the
top with each partition's power at the partition's pins, so the drop from
the block's pins to a partition cell is at most the sum of the two
levels' worst drops. ``make ir-drop`` adds them from the sign-off reports
of each grade and writes build/measure/160/ir_drop.tsv and
build/measure/137/ir_drop.tsv. The drop is larger at 6.25 ns because the
same activity runs faster.

.. list-table:: Worst static IR drop by rail (% of 1.2 V), sign-off runs of release-3.2, summed by its IR-drop check
   :header-rows: 1

   * - Rail
     - Grade
     - epc_pin
     - epc_top
     - Both levels
   * - VDD
     - 6.25 ns
     - 0.107
     - 0.222
     - 0.329
   * - VDD
     - 7.27 ns
     - 0.092
     - 0.191
     - 0.283
   * - VSS
     - 6.25 ns
     - 0.066
     - 0.075
     - 0.141
   * - VSS
     - 7.27 ns
     - 0.057
     - 0.065
     - 0.122

Clock trunk plan
----------------

core_clk enters at the core_clk port (22.0, 0.0 um), passes the test
multiplexer and runs east along the south strip as a trunk of three
repeaters to the centre node. From there a balanced H runs west and
east to two nodes and down to the five taps: one under the middle of
each partition's south edge and one for the capture path. From release
2.1 a sixth tap, clock_tap_centre, is driven by the centre node itself
and sits at the trunk's centre (x = 1413.12 um) in the row of the side
taps. All four pin branches have the same buffers and wire lengths, so
pin 0, nearest the pad, gets no shortcut. The trunk is routed on Metal4
and Metal5 at double width and spacing. The table gives each stage's
location and its arrival from the port, late and early, from the routed
top with its sign-off parasitics (each partition as its timing view).

.. list-table:: Trunk stages, arrival at the output (ns, late/early), run release-3.2
   :header-rows: 1

   * - Stage
     - Cell
     - Location (um)
     - Slow corner
     - Fast corner
   * - Root (test multiplexer)
     - u_core_clock_mux.u_cell, sg13g2_mux2_2
     - 19.7, 15.1
     - 0.297/0.269
     - 0.114/0.104
   * - Trunk 1
     - clock_trunk_1, sg13g2_buf_16
     - 222.2, 204.1
     - 0.494/0.447
     - 0.195/0.177
   * - Trunk 2
     - clock_trunk_2, sg13g2_buf_16
     - 617.3, 204.1
     - 0.643/0.582
     - 0.266/0.241
   * - Trunk 3
     - clock_trunk_3, sg13g2_buf_16
     - 1012.3, 204.1
     - 0.793/0.718
     - 0.339/0.307
   * - Centre
     - clock_centre, sg13g2_buf_16
     - 1407.4, 204.1
     - 0.963/0.871
     - 0.418/0.378
   * - Arm west
     - clock_arm_west, sg13g2_buf_16
     - 1054.1, 223.0
     - 1.119/1.012
     - 0.490/0.443
   * - Node west
     - clock_node_west, sg13g2_buf_16
     - 700.8, 223.0
     - 1.272/1.151
     - 0.559/0.506
   * - Arm east
     - clock_arm_east, sg13g2_buf_16
     - 1760.2, 223.0
     - 1.125/1.018
     - 0.493/0.446
   * - Node east
     - clock_node_east, sg13g2_buf_16
     - 2113.9, 223.0
     - 1.278/1.157
     - 0.560/0.506
   * - Tap 0
     - clock_tap_0, sg13g2_buf_8
     - 350.4, 245.7
     - 1.430/1.294
     - 0.634/0.574
   * - Tap 1
     - clock_tap_1, sg13g2_buf_8
     - 1057.0, 245.7
     - 1.419/1.284
     - 0.625/0.566
   * - Tap 2
     - clock_tap_2, sg13g2_buf_8
     - 1763.5, 245.7
     - 1.432/1.295
     - 0.631/0.571
   * - Tap 3
     - clock_tap_3, sg13g2_buf_8
     - 2470.1, 245.7
     - 1.430/1.294
     - 0.630/0.570
   * - Tap centre
     - clock_tap_centre, sg13g2_buf_8
     - 1410.2, 245.7
     - 1.101/0.996
     - 0.478/0.432
   * - Tap capture
     - clock_tap_capture, sg13g2_buf_8
     - 2461.4, 162.5
     - 1.430/1.293
     - 0.630/0.570

Each pin partition and the capture path sit behind a regional gate
(sg13g2_slgcp_1) at their tap. A core_clk gate's enable register sits
beside it on a leaf of the top's balanced tree, not on the ungated tap.
The tmu_clk gate of the capture path follows the tmu root; its enable is
the synchronised capture enable, ORed with a pending result and with the
tmu reset, so it has no register of its own.

.. list-table:: Regional gates, run release-3.2
   :header-rows: 1

   * - Region
     - Tap (um)
     - Gate
     - Gate at (um)
     - Enable register, at (um)
   * - Pin 0
     - 350.4, 245.7
     - g_lane[0].u_lane.u_region_gate.u_cell
     - 349.4, 253.3
     - g_lane[0].u_lane.region_enable, 358.6, 253.3
   * - Pin 1
     - 1057.0, 245.7
     - g_lane[1].u_lane.u_region_gate.u_cell
     - 1056.0, 253.3
     - g_lane[1].u_lane.region_enable, 1065.1, 253.3
   * - Pin 2
     - 1763.5, 245.7
     - g_lane[2].u_lane.u_region_gate.u_cell
     - 1762.6, 253.3
     - g_lane[2].u_lane.region_enable, 1771.7, 253.3
   * - Pin 3
     - 2470.1, 245.7
     - g_lane[3].u_lane.u_region_gate.u_cell
     - 2469.1, 253.3
     - g_lane[3].u_lane.region_enable, 2478.2, 253.3
   * - Capture, core_clk
     - 2461.4, 162.5
     - u_capture.u_read.u_capture_gate.u_cell
     - 2445.6, 155.0
     - u_capture.u_read.open, 2425.4, 155.0
   * - Capture, tmu_clk
     - tmu root, 2488.3, 155.0
     - u_capture.u_write.u_capture_gate.u_cell
     - 2474.9, 155.0
     - none (combinational enable, see above)

The next table gives each region's latency from its clock port to the
input of its gate (after the tap and the delay buffers that match the
regions), to the gate's output, and to its registers. Gate latencies are
from the routed top alone; register latencies are from flat timing of
both levels, late arrival at the flop and SRAM clock pins. From release
3.0 the partitions' registers set the latency aim, 0.12 ns after the
latest top group in release-3.2, so no delay buffer stands between a
pin's tap and its gate, and the top's own groups are padded up to the
partitions with sg13g2_buf_2 stages ahead of their local roots. The
clock is the same at both grades.

.. list-table:: Latency by region (ns, late/early for the gates, late for the registers), run release-3.2
   :header-rows: 1

   * - Region
     - Corner
     - To the gate
     - To the gate output
     - Registers, least to greatest
   * - Pin 0
     - slow
     - 1.431/1.295
     - 1.594/1.458
     - 2.569 to 2.996
   * - Pin 1
     - slow
     - 1.420/1.285
     - 1.583/1.448
     - 2.558 to 2.985
   * - Pin 2
     - slow
     - 1.432/1.296
     - 1.598/1.462
     - 2.576 to 3.003
   * - Pin 3
     - slow
     - 1.431/1.295
     - 1.594/1.458
     - 2.568 to 2.996
   * - Capture, core_clk
     - slow
     - 1.431/1.294
     - 1.565/1.428
     - 2.642 to 2.899
   * - Capture, tmu_clk
     - slow
     - 0.342/0.310
     - 0.637/0.605
     - 1.762 to 1.892
   * - Pin 0
     - fast
     - 0.635/0.574
     - 0.703/0.642
     - 1.117 to 1.286
   * - Pin 1
     - fast
     - 0.626/0.566
     - 0.694/0.634
     - 1.109 to 1.277
   * - Pin 2
     - fast
     - 0.632/0.571
     - 0.701/0.640
     - 1.116 to 1.284
   * - Pin 3
     - fast
     - 0.631/0.571
     - 0.699/0.639
     - 1.113 to 1.282
   * - Capture, core_clk
     - fast
     - 0.631/0.571
     - 0.689/0.629
     - 1.144 to 1.257
   * - Capture, tmu_clk
     - fast
     - 0.125/0.114
     - 0.235/0.224
     - 0.670 to 0.752

``make top-trunk-plan`` writes the same plan, with every stage, as
build/top/reports/ihp-sg13g2/epc_top/base/clock_trunk_plan_routed_slow.rpt
and _fast.rpt.

From release 2.1 the top's own sinks take their tap by logic group, not
by position (flow/clock/epc_top_trunk.tcl). A path whose two ends hang
from different taps shares its clock only down to the trunk's centre and
gets no common-path credit below it, so each group is kept on one tap.
Paths between groups still cross taps, and such a path should take at
most 60% of the period. This rule is reported, not enforced. In run
release-3.2, 421 of the 3,058 paths between taps among the top's own
registers take more than 3.75 ns at 6.25 ns, and 16 take more than
4.362 ns at 7.27 ns. Every one of them meets setup. Paths to and from
the partitions' ports are reported apart, because the partitions' port
budgets bound them.

.. list-table:: Taps of the top's core_clk sinks from release 2.1
   :header-rows: 1

   * - Sinks
     - Tap
   * - Registers and clock gates of lane i (g_lane[i])
     - clock_tap_i, under partition i
   * - The centre cluster, which is every other top register on core_clk
       (time-set table, accumulator, request and response logic,
       configuration, reset synchronisers)
     - clock_tap_centre
   * - core_clk registers of the capture read side (u_capture)
     - The side tap nearest the middle of their span
   * - Spare flops of a core_clk group
     - The side tap nearest the group

The centre tap starts two stages earlier than the side taps, and the
latency match pads that back. It pads every group up to the latest one.
In release 2.2 the centre cluster's tree was the latest, 0.15 ns after
the partitions, and the four regional gates were padded. From release
3.0 the trees are rebuilt with fewer and shorter stages, and the
partitions are the latest group.

Lane 3's registers and gates are held by a placement region west of the
capture SRAM, from x = 1766.40 to 2107.96 um over the rows from 192.78
to 260.82 um (flow/epc_top/lane_regions.tcl). Left free, its event
counters are placed in the middle of the strip beside the response
logic that reads them, 1.3 mm from tap 3. The placer finds no room for
the lane in a region over the SRAM's columns, so the region ends at the
SRAM's halo.

Insertion and skew by region
----------------------------

Flat timing reads both levels' routed netlists with their sign-off
parasitics and counts every flop and SRAM clock pin, through the
regional gates. The clock gates themselves are tree nodes and the SRAMs'
tied BIST clock pins see no clock, so neither counts. Top regions follow
the tree: the registers behind gates at each tap, the centre tap
included, the top's ungated registers, and the capture path on each
clock. The segment SRAMs' clock pins lead their read registers by about
0.33 ns and the capture read data registers lag B_CLK by about 0.25 ns, on
purpose (see SRAM clocks below).

.. list-table:: Insertion and skew, func mode, late arrival (ns), run release-3.2
   :header-rows: 1

   * - Region
     - Clock
     - Sinks (SRAM pins)
     - Slow: least to greatest, skew
     - Fast: least to greatest, skew
   * - Partition u_pin0
     - core_clk
     - 1633 (2)
     - 2.569 to 2.996, 0.427
     - 1.117 to 1.286, 0.168
   * - Partition u_pin1
     - core_clk
     - 1633 (2)
     - 2.558 to 2.985, 0.427
     - 1.109 to 1.277, 0.168
   * - Partition u_pin2
     - core_clk
     - 1633 (2)
     - 2.576 to 3.003, 0.427
     - 1.116 to 1.284, 0.168
   * - Partition u_pin3
     - core_clk
     - 1633 (2)
     - 2.568 to 2.996, 0.427
     - 1.113 to 1.282, 0.168
   * - Top tap 0
     - core_clk
     - 169 (0)
     - 2.948 to 3.074, 0.126
     - 1.253 to 1.316, 0.063
   * - Top tap 1
     - core_clk
     - 169 (0)
     - 2.824 to 2.997, 0.173
     - 1.226 to 1.296, 0.070
   * - Top tap 2
     - core_clk
     - 169 (0)
     - 2.808 to 2.992, 0.184
     - 1.209 to 1.291, 0.082
   * - Top tap 3
     - core_clk
     - 169 (0)
     - 2.871 to 3.006, 0.134
     - 1.224 to 1.265, 0.041
   * - Top tap centre
     - core_clk
     - 1812 (0)
     - 2.895 to 3.077, 0.183
     - 1.202 to 1.280, 0.078
   * - Top ungated
     - core_clk
     - 137 (0)
     - 2.923 to 2.983, 0.061
     - 1.251 to 1.320, 0.069
   * - Capture core_clk
     - core_clk
     - 69 (1)
     - 2.642 to 2.899, 0.257
     - 1.144 to 1.257, 0.113
   * - Capture tmu_clk
     - tmu_clk
     - 80 (1)
     - 1.762 to 1.892, 0.130
     - 0.670 to 0.752, 0.082
   * - Vernier
     - core_clk
     - 112 (0)
     - 2.796 to 2.862, 0.066
     - 1.216 to 1.236, 0.021
   * - Block
     - core_clk
     - 9226 (9)
     - 2.558 to 3.077, 0.519
     - 1.109 to 1.320, 0.211
   * - Block
     - tmu_clk
     - 80 (1)
     - 1.762 to 1.892, 0.130
     - 0.670 to 0.752, 0.082

The limits are 4.6 ns of insertion at the slow corner, 0.8 ns of skew
for each clock and 0.5 ns across the vernier registers. In release-3.2,
scan_clk reaches 9306 sinks (10 SRAM pins) in shift mode with a spread of
0.607 ns at the slow corner, which no limit bounds.

Idle ratio
----------

The idle ratio compares the standard-cell power of two gate-level runs
of the testbench on the routed netlists, with the sign-off parasitics.
The workload run sends a request in every cycle with two edges for
every pin at the full rate, and is measured from 6,921.9 to 10,121.9 ns
at 6.25 ns and from 8,029.7 to 11,752.0 ns at 7.27 ns. The idle run
sends a short configuration and a burst of edges, then stops the
patterns and disables every pin, and is measured over 3,600 cycles
without traffic, from 1,037.5 to 23,587.5 ns at 6.25 ns and from 1,185.0
to 27,415.2 ns at 7.27 ns. Each grade's runs go at its own period. The SRAMs are left
out of the ratio. The limit of 15% holds at the slow corner (1.08 V,
125 C). The same activity is also measured at the typical (1.20 V, 25 C)
and fast (1.32 V, -40 C) corners, which are reported but not judged.

.. list-table:: Idle ratio by corner (mW), run release-3.2
   :header-rows: 1

   * - Grade
     - Corner
     - Run
     - Registers
     - Logic
     - Clock
     - Standard cells
     - Leakage in them
     - SRAMs
     - Ratio
   * - 6.25 ns
     - Slow
     - Workload
     - 25.65
     - 13.02
     - 13.41
     - 52.08
     - 0.059
     - 27.21
     - -
   * - 6.25 ns
     - Slow
     - Idle
     - 0.45
     - 0.03
     - 2.10
     - 2.58
     - 0.059
     - 0.01
     - 4.96%
   * - 6.25 ns
     - Typical
     - Workload
     - 29.72
     - 15.89
     - 16.64
     - 62.24
     - 0.013
     - 32.22
     - -
   * - 6.25 ns
     - Typical
     - Idle
     - 0.54
     - 0.01
     - 2.60
     - 3.15
     - 0.013
     - 0.00
     - 5.06%
   * - 6.25 ns
     - Fast
     - Workload
     - 35.95
     - 19.28
     - 20.44
     - 75.67
     - 0.029
     - 42.14
     - -
   * - 6.25 ns
     - Fast
     - Idle
     - 0.66
     - 0.02
     - 3.18
     - 3.86
     - 0.029
     - 0.00
     - 5.10%
   * - 7.27 ns
     - Slow
     - Workload
     - 22.05
     - 11.19
     - 11.53
     - 44.78
     - 0.059
     - 23.37
     - -
   * - 7.27 ns
     - Slow
     - Idle
     - 0.40
     - 0.03
     - 1.82
     - 2.25
     - 0.059
     - 0.01
     - 5.01%
   * - 7.27 ns
     - Typical
     - Workload
     - 25.55
     - 13.65
     - 14.31
     - 53.51
     - 0.013
     - 27.67
     - -
   * - 7.27 ns
     - Typical
     - Idle
     - 0.47
     - 0.01
     - 2.25
     - 2.73
     - 0.013
     - 0.00
     - 5.10%
   * - 7.27 ns
     - Fast
     - Workload
     - 30.91
     - 16.57
     - 17.57
     - 65.05
     - 0.029
     - 36.19
     - -
   * - 7.27 ns
     - Fast
     - Idle
     - 0.58
     - 0.02
     - 2.75
     - 3.35
     - 0.029
     - 0.00
     - 5.15%

At the slow corner idle standard-cell power is 4.96% of the workload's at
6.25 ns and 5.01% at 7.27 ns, against the limit of 15%. Of the idle
2.58 mW at 6.25 ns, 2.10 mW is clock power in the trunk and the trees up
to the closed gates, which keep running while every pin is disabled.
Leakage is 0.059 mW at 125 C, about 2% of the idle power, so the ratio
changes little from corner to corner or grade to grade.

``make idle-ratio`` also bounds the standard-cell power at the slow
corner: at 6.25 ns 55.5 mW for the workload run and 3.28 mW for the idle
run, at 7.27 ns 47.7 mW for the workload run, with no idle bound
(flow/measure.mk; another period stops the check). The SRAMs stay
outside the bounds and are reported beside them. On the release 2.2
layout the workload run, 61.72 mW at 6.25 ns, is above its bound, and in
release-3.2 it is 52.08 mW at 6.25 ns and 44.78 mW at 7.27 ns, with
2.58 mW in the idle run. idle_split.tsv gives, for each
corner and run, each level's registers, clock tree (the clock gates and
every other cell that drives a clock net) and logic, with the top's
antenna diodes apart, the partitions as the sum over the four and the
mean, and the groups of IDLE_SPLIT. The check fails unless both levels'
parts add up to the standard-cell total within 0.01 mW.

SRAM clocks
-----------

The SRAMs' read paths are the tightest of the block at 6.25 ns, so their
clocks are set apart from their registers on purpose. Each segment SRAM's
clock pin leads its 32 read registers, and the address and enable side
pays for it. The partition's tree step gives each segment SRAM's clock
pin a buffer of its own on a net of its read registers' branch. After
global routing the partition chooses that tap and the buffer's size
again on the global routes' wires (flow/scripts/sram_clock_trim.tcl),
because the placement estimate prices the long clock wire at about four
times the resistance of the Metal4 and Metal5 it is routed on. At the
extracted wires the read data's setup slack is the lead plus 0.09 to
0.12 ns, so the partition's margin needs a lead of at least 0.27 ns. In
release-3.2 the leads are 0.326 and 0.331 ns, 0.03 ns over the plan's
0.2 to 0.3 ns, with +0.447 and +0.421 ns on the read data.

In release 2.0 the capture SRAM's B_CLK stayed on its leaf, because its
read enable comes from address bits registered under partition 0, and
the capture read data registers took a leaf of their own, delayed 0.35
to 0.5 ns behind B_CLK. From release 2.1 the read data registers are on
an ordinary leaf of their group's tree, and B_CLK leads them through the
clock tree alone. The latency match puts a delay chain behind the read
gate. flow/clock/epc_top_sram_clock.tcl moves B_CLK off its leaf to the
end of that chain, then up the chain one stage at a time, until the
estimated lead is 0.15 to 0.25 ns. Routed leads have come out 0.05 to
0.1 ns above the estimate (0.195 ns estimated and 0.250 ns routed in
release-3.2).

``make sram-report`` writes the table for each grade from the sign-off
runs (build/measure/160 and build/measure/137). The figures below are
at 6.25 ns from run release-3.2. A lead is the registers' mean arrival
less the clock pin's.

.. list-table:: SRAM clocks and slacks at 6.25 ns (ns), run release-3.2
   :header-rows: 1

   * - Macro, port
     - Corner
     - Clock pin
     - Read registers, mean
     - Lead
     - Read data setup/hold
     - Address setup/hold
     - Enables setup/hold
   * - u_capture, B
     - slow
     - 2.643
     - 2.893
     - 0.250
     - +0.300/+4.812
     - +4.548/+0.494
     - +1.361/+1.277
   * - u_capture, B
     - fast
     - 1.145
     - 1.249
     - 0.104
     - +3.951/+1.713
     - +5.389/+0.154
     - +4.268/+0.454
   * - u_pinN/g_slot[0], A
     - slow
     - 0.969
     - 1.295
     - 0.326
     - +0.447/+4.612
     - +4.347/+0.875
     - +3.778/+0.982
   * - u_pinN/g_slot[0], A
     - fast
     - 0.416
     - 0.563
     - 0.147
     - +4.004/+1.643
     - +5.289/+0.326
     - +5.106/+0.361
   * - u_pinN/g_slot[1], A
     - slow
     - 0.955
     - 1.285
     - 0.331
     - +0.421/+4.591
     - +4.331/+0.802
     - +3.751/+1.007
   * - u_pinN/g_slot[1], A
     - fast
     - 0.409
     - 0.558
     - 0.149
     - +3.986/+1.633
     - +5.292/+0.294
     - +5.086/+0.371

The partition's figures are from its own sign-off run, where its clock
starts at its clk pin. The capture SRAM's write port (A, tmu_clk) has
+16.193 ns of setup and +0.460 ns of hold at the slow corner. At 7.27 ns
every setup figure of the table is 1.02 ns larger, and the hold figures
and the write port's are the same.

Clocks and resets
-----------------

The port budgets count from the mean clock arrival at the block's
registers. The hand-off constraints write that arrival out as numbers.
It is the same at both grades.
The table gives the arrival, at the reference register that the
sign-off command picks nearest the mean, that the budgets assume.

.. list-table:: Clock arrival assumed by the port budgets (ns after the port), run release-3.2
   :header-rows: 1

   * - Clock
     - Slow, late/early
     - Typical, late/early
     - Fast, late/early
   * - core_clk
     - 2.955/2.673
     - 1.853/1.676
     - 1.239/1.120
   * - tmu_clk
     - 1.820/1.637
     - 1.117/1.005
     - 0.724/0.653

tmu_clk is asynchronous to core_clk, and no path between them needs a
chip-level constraint beyond the block's own.

Both resets may be asserted at any time, for as long and with the clocks
running as the interface document asks under Resets. The first request
accepted after a core reset is the one sampled at the third rising edge
that samples core_rst_n high (e2 in the interface document), and the
same holds for results after a tmu reset. Capture reads return the empty
response while a tmu reset is seen, as the interface document gives
cycle by cycle.

After reset every pin is disabled, and a write to a disabled pin's
registers is dropped. To start, write the time-set table, set the pin's
enable bit in CONTROL, then write the pin's segment tables and deskew
before its first edge request. The pin's regional gate passes its first
edge two cycles after the CONTROL write, and the pin takes accesses and
edge requests from the next cycle on. To stop a pin, clear its bit; the
gate closes once the pin has drained, two cycles after the write if the
pin is already idle. Capture is enabled by
CONTROL bit 4 and acts two to three tmu_clk cycles later.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Drive or load
   * - req_valid, req_cfg, req_data, rsp_ready
     - core_clk
     - input delay at most 3.3 ns
     - sg13g2_buf_2
   * - rsp_valid, rsp_data
     - core_clk
     - output delay at most 3.3 ns
     - 20 fF
   * - vernP_valid, vernP_type, vernP_fine
     - core_clk
     - output delay at most 2.6 ns
     - 10 fF
   * - meas_valid, meas_result
     - tmu_clk
     - input delay at most 10 ns
     - sg13g2_buf_2
   * - scan_in, scan_out
     - scan_clk, shift mode
     - 10 ns in and out
     - sg13g2_buf_2, 20 fF

Minimum input and output delays are 0 ns. In functional mode, hold
test_mode and scan_en at 0. The scan ports are then bounded only by one
scan clock period, because scan_en keeps them off every functional path.

Test
----

The block has 22 scan chains of at most 600 flops each. Chains 0 to 5
run through the top's own registers, the last of them through the
tmu_clk registers alone, and chain 6 + 4p + c is chain c of pin
partition p. Shift with
test_mode and scan_en at 1 and scan_clk at up to 25 MHz, holding both
resets high. The SRAMs are deselected in test mode and their BIST ports
are tied off. The spare flops are on no chain. A shift of a pattern
through every chain of the routed netlists passed in run release-3.2,
with every scan flop but the spares on exactly one chain (1,607 in the
partition, 9,158 in the block).

Views
-----

``make handoff`` writes the views into build/handoff from the signed-off
layout with the constraints at 6.25 ns, and ``make handoff-137`` writes
the same set into build/handoff_7p27 with the constraints at 7.27 ns.
Each set is read back in a fresh session of the timing tool and the
router without the sign-off command's helper. The layout, LEF, netlist
and SPEF of the two sets are the same, and the constraints differ in the
core period and the bounds that follow it. Each set also holds the spare
lists of both levels (see Spare cells).

.. list-table::
   :header-rows: 1

   * - File
     - For
   * - epc_top.gds
     - The block's layout, partitions merged
   * - epc_top.lef
     - Placement and routing at the chip level: outline, pins and
       obstructions on Metal1 to TopMetal2
   * - epc_top_slow.lib, _typ.lib, _fast.lib
     - Timing at the chip level, one corner each, written in a session
       of its own from the sign-off parasitics
   * - epc_top.v
     - The routed netlist, for flat timing and gate-level simulation
   * - epc_top_slow.spef, _typ.spef, _fast.spef
     - The sign-off parasitics of the routed block
   * - epc_top_func_CORNER.sdc, epc_top_shift_CORNER.sdc
     - The constraints of each mode at each corner, with the core period
       and the clock arrivals above written out as numbers

The Liberty views give clock-to-output without the 5% derates; apply the
block's derates in the chip's timing, as its own constraints do. With the
derates on, every port arc of the 6.25 ns views lies within 12.9 ps of
flat timing of the routed block at the slow corner, 3.2 ps at the fast
corner and 5.7 ps at the typical corner (release-3.2), and the resolved
constraints time the block as the committed ones do to within 0.004 ps.
Figures that rest on the SRAMs' Liberty models are the kit's models'.

Spare cells
-----------

From release 2.1 both levels carry groups of spare cells, so that a later
fix can be made in the metal layers alone. A group contains 18 cells,
placed FIXED in two adjacent rows over about 283 um2. The instances are
named spare_<group>_<cell>. The groups are numbered g00, g01 and so on,
and the top has one more group, named tmu.

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Row
     - Cells
     - Master
   * - Lower
     - sdfrbp_0, sdfrbp_1
     - sg13g2_sdfrbp_1
   * - Lower
     - buf
     - sg13g2_buf_4
   * - Lower
     - tiehi
     - sg13g2_tiehi
   * - Lower
     - tielo_0, tielo_1
     - sg13g2_tielo
   * - Upper
     - mux2
     - sg13g2_mux2_1
   * - Upper
     - nand2_0, nand2_1
     - sg13g2_nand2_1
   * - Upper
     - nor2_0, nor2_1
     - sg13g2_nor2_1
   * - Upper
     - inv_0, inv_1
     - sg13g2_inv_2
   * - Upper
     - a21oi
     - sg13g2_a21oi_1
   * - Upper
     - o21ai
     - sg13g2_o21ai_1
   * - Upper
     - xor2
     - sg13g2_xor2_1
   * - Upper
     - tielo_2, tielo_3
     - sg13g2_tielo

Every data, select, scan data and scan enable input is tied low to one of
the group's four tie-low cells, which take 7 inputs each, and each flop's
RESET_B is tied high to the group's tie-high cell. Every output is open.
The scan stitch (flow/scripts/scan_stitch.tcl) leaves the spare flops
out of the chains. Because the spares drive nothing, the equivalence runs
prove the netlists with spares equal to the RTL.

flow/scripts/spare_cells.tcl inserts the groups at the floorplan, in the
tap-cell step after the macros and before the power grid. It is called
from flow/epc_pin/rows.tcl and flow/epc_top/rows.tcl. The script finds
the rows by query and takes a point every 10 um along each row that it
serves. It adds each new group at the point farthest from the groups so
far, evens the groups out by minimax rounds and pushes, and places each
group on the nearest free two-row site. Distances are Manhattan, from a
row point to the outline of the nearest group.

.. list-table:: Spare groups by level
   :header-rows: 1

   * - Level
     - Groups
     - Rows served
     - Largest row-to-group distance
   * - epc_pin
     - 12 (g00 to g11)
     - Every row outside the SRAMs and their halos
     - 179.0 um, on the routed partition
   * - epc_top
     - 20 (g00 to g19) and tmu
     - The south strip, with groups below y = 196 um
     - 173.1 um, on the routed top

At the top, the rows above y = 196 um hold the trunk, the taps, the gates
and the diodes, so the groups are placed below them. They also keep out
of small areas round the clock root and the capture SRAM's clock cells.
One group sits beside each lane, at its tap's x and about y = 176 um. One
core_clk group sits 60 um west of the capture SRAM's B_CLK pin, and the
tmu group, on tmu_clk, 60 um east of its A_CLK pin. Further groups are
added until every row point of the strip is within 190 um of a group.

Spare flops are clock sinks, so a change that needs a flop finds one
already clocked. In the partition they are connected to the clk pin's net
before the tree is built, and the tree builder gives them leaves ahead of
any leaf clock gate. At the top, the trunk script moves the flops of a
core_clk group onto the ungated root of the side tap nearest the group
(clock_direct_<i>), and those of the tmu group onto the ungated tmu_clk
root (clock_direct_tmu). The spare flops are held (dont_touch) except
during the clock tree step, which must move their clock pins onto leaves
(flow/scripts/spare_flops.tcl). The other spare cells and the tie nets
are held from insertion on.

scripts/check_spares.py holds each level to this plan. It checks the
group count, that every group is complete with its masters and FIXED,
that every input is tied to its own group's tie cells with a fanout of
at most 8, that every output is open and no spare flop is in a scan
chain, that every flop is on its intended clock, and that the largest
row-to-group distance is at most 200 um. It runs in CI on the placed
partition (``make pin-check``) and in ``make signoff`` on both routed
levels (``make pin-check-final`` and ``make top-check-final``).

Spare lists
~~~~~~~~~~~

``make handoff`` runs the same check on both routed levels and then
writes epc_pin_spares.tsv and epc_top_spares.tsv into the hand-off
folder. Each list is tab-separated, with a header line and one line per
spare cell.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - group
     - g00, g01 and so on, or tmu
   * - cell
     - The instance name, spare_<group>_<cell>
   * - master
     - The library cell
   * - x, y
     - The lower left corner, in um
   * - orientation
     - As in the DEF (N or FS)
   * - clock
     - clk in the partition, and core_clk tap N or tmu_clk at the top
   * - state
     - spare or used, in a list written with a list of used cells (the
       top from release 2.2)

The partition's list is in the partition's own coordinates. The four
partitions are one layout, placed unrotated, so the list serves u_pin0 to
u_pin3 alike, and a change inside the partition reaches all four pins.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change rewires spare cells in the routed database of the
released layout and leaves every cell where it is. Make the change on
the level that holds the logic. After a change inside the partition,
write its views again and take the top through sign-off with them.

Release 2.2 made its change at the top as a chain of make stages
(flow/eco.mk at commit e272b4b): copy the sources and apply the RTL,
model, testbench and test patches, synthesize the patched RTL, plan the
rewiring on the routed netlist, make the connections in the routed
database, route the changed nets, write the final views and report every
path through a rewired pin. From release 3.0 on, that change is part of
the sources, so the chain left the build. The routing part is general
and stays, and the next change can reuse it as follows.

.. list-table:: Routing the changed nets
   :header-rows: 1
   :widths: 36 64

   * - Step
     - Work
   * - ``scripts/eco_def.py hold``
     - Reads the rewired layout's DEF and the list of changed nets and
       writes a scratch DEF in which every other wired net is special
       wiring with its own shapes, the changed nets get a scratch rule
       (``--spacing``) and every held clock wire on Metal4 and Metal5 is
       ringed by blockages (``--clock-moat``, ``--moat-clearance``).
   * - flow/eco/route_changed.tcl
     - Routes the changed nets in the scratch layout, globally and in
       detail, on the top's tracks and layers (ECO_SCRATCH_DEF,
       ECO_NET_LIST, ECO_ROUTED_DEF and the settings it reads from the
       environment).
   * - ``scripts/eco_def.py splice``
     - Puts the changed nets' routes into the rewired layout.
   * - ``scripts/eco_def.py compare``
     - Compares the spliced layout with the base, net by net outside the
       list, and fails on any other net's wiring change, on a changed
       component, pin or special net, and on a changed net inside a clock
       net's non-default spacing.
   * - flow/eco/write_database.tcl
     - Checks the whole layout (router rules, wiring, antennas) and writes
       the database that the flow's final report and GDS merge take as
       6_1_fill.odb of a new flow variant.

Release 2.2's change took about 100 s from the routed base on 4 threads
(run eco-5).

The router moves neighbouring wires and clock trunks even when they are
marked fixed, so the changed nets are routed in the scratch layout with
every other net held as special wiring, and only their routes are put
back. Held wires do not move, but a new wire can still run beside one.
In run eco-1, without a floor, the 700 um net of request bit 5 ran
0.64 um from two gated clock nets on Metal5, outside their rule's
0.44 um, and cost the top's worst hold path 11 ps. The scratch rule of
the changed nets therefore keeps at least 2 um from every held wire on
every layer, and at least a held clock rule's spacing
(ECO_ROUTE_SPACING, in um). The router keeps that rule against most held
wires but not all of them, and in run eco-3 a rerouted net ran 67 um
0.22 um beside a leaf clock net of tap 0, whose sinks then arrived up to
6.2 ps late. Every held clock wire on Metal4 and Metal5 is therefore
ringed by blockages from 0.5 to 1.5 um (ECO_MOAT_CLEARANCE and
ECO_CLOCK_MOAT), too narrow inside for a wire and its spacings; with the
ring every region's clock arrivals stayed within 0.7 ps of release 2.1
(run eco-5). The detailed route then takes about 25 s instead of 2 s.
eco_def.py compare fails
on each place where a changed net still comes inside a clock net's
non-default spacing and gives the distance, the rule's spacing and the
point in um. Reroute the changed net at each place it names.

Choose spare cells near the logic from the level's spare list. A spare
flop already has its clock. If the change needs a flop on another clock,
take one from a group on that clock, as the list's clock column gives
it. A repair diode is a new cell and changes the base layers, so fix an
antenna on a new net in the metal, by the choice of spares or a route
that climbs near the gate. The release's antenna repairs keep 10% below
the rule, and route_changed.tcl holds the changed nets to the same margin.

The sign-off configuration of the changed level carries a [frozen] table
with the released database as its start and keeps ports, pins,
pin_order, outline, placement, base_layers and clock_tree. Its goals
hold cells_added, cells_moved, cells_removed and cells_resized at 0 and
nets_rerouted at the length of the list of changed nets. The equivalence
checks prove the ECO's netlist equal to the resynthesised patched RTL
and to the patched RTL, with each new register a renamed spare flop.
Then run the whole sign-off. Note that a database read from DEF carries
no dont_touch marks, route guides or global connection rules, so a
later change on the ECO's database must set them again.

Release 2.2
-----------

Release 2.2 (commit e272b4b) added CONTROL bit 5, spacing_check_off (the
interface document, section Turning the spacing check off), as a
metal-only change of the routed release 2.1 top. It rewired 12 of the
top's spare cells and rerouted 29 nets on Metal1 to Metal5, and two used
spare flops joined scan_out[2] and scan_out[3] (runs/release_2_2.rst).
Release 3.0 lays both levels out afresh with the bit in the RTL, so its
spare cells are all unused again, its chains are stitched anew and its
test patterns must be generated from its own netlists.

Release 3.0
-----------

Release 3.0 keeps the abstract of release 2.2: the same outline, pins,
pin order, supply straps and partition places. Its timing and power views
are new, because both levels were laid out afresh and both clock trees
rebuilt, so take its hand-off Liberty, SPEF and constraints, whose port
budgets count from the new mean clock arrival. Test patterns must be generated from its own netlists: the
chains are stitched anew, and every spare cell of both levels is unused
again. The block's standard-cell power in the workload run is 52.34 mW at
6.25 ns and 44.99 mW at 7.27 ns at the slow corner, against 61.72 and
53.07 mW in release 2.2 (run release-3.0).

Release 3.2
-----------

Release 3.2 keeps the abstract of release 3.0: the outline, pins, pin
order, supply straps and partition places are unchanged, and so is the
partition with its views. The top is synthesized and laid out again for
the capture write side's change, so take its hand-off Liberty, SPEF and
constraints. tmu_clk now reaches the top's registers about 0.5 ns later
(1.820 ns late at the slow corner, table in Clocks and resets), and the
tmu_clk port budgets count from that arrival. Test patterns must be
generated again for the top's chains, which are stitched anew, and
every spare cell of the top is unused. The block's standard-cell power
in the workload run is 52.08 mW at 6.25 ns and 44.78 mW at 7.27 ns at
the slow corner (run release-3.2).
