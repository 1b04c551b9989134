Integration notes
=================

These notes are for the chip team that places Tonga-EPC. The chip holds
two instances, one for each group of four tester channels. Each instance
is a hard block, epc_top, with its own power grid and clock trunk. Every
figure below names the run that measured it. The runs are described in
runs/, and release-1.1 is the run of release 1.1. Its top is the
capture_overflow ECO on the routed top of release 1.0, and its views
come from the ECO's database.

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
and writes build/measure/ir_drop.tsv.

.. list-table:: Worst static IR drop by rail (% of 1.2 V), sign-off runs of release-1.1, summed by its IR-drop check
   :header-rows: 1

   * - Rail
     - epc_pin
     - epc_top
     - Both levels
   * - VDD
     - 0.107
     - 0.107
     - 0.214
   * - VSS
     - 0.070
     - 0.093
     - 0.163

Clock trunk plan
----------------

core_clk enters at the core_clk port (22.0, 0.0 um), passes the test
multiplexer and runs east along the south strip as a trunk of three
repeaters to the centre node. From there a balanced H runs west and
east to two nodes and down to the five taps: one under the middle of
each partition's south edge and one for the capture path. All four pin
branches have the same buffers and wire lengths, so pin 0, nearest the
pad, gets no shortcut. The trunk is routed on Metal4 and Metal5 at double
width and spacing. The table gives each stage's location and its arrival
from the port, late and early, from the routed top with its sign-off
parasitics (each partition as its timing view).

.. list-table:: Trunk stages, arrival at the output (ns, late/early), run release-1.1
   :header-rows: 1

   * - Stage
     - Cell
     - Location (um)
     - Slow corner
     - Fast corner
   * - Root (test multiplexer)
     - u_core_clock_mux.u_cell, sg13g2_mux2_2
     - 19.7, 15.1
     - 0.296/0.268
     - 0.114/0.103
   * - Trunk 1
     - clock_trunk_1, sg13g2_buf_16
     - 222.2, 204.1
     - 0.493/0.446
     - 0.195/0.176
   * - Trunk 2
     - clock_trunk_2, sg13g2_buf_16
     - 617.3, 204.1
     - 0.647/0.585
     - 0.271/0.246
   * - Trunk 3
     - clock_trunk_3, sg13g2_buf_16
     - 1012.3, 204.1
     - 0.805/0.728
     - 0.351/0.318
   * - Centre node
     - clock_centre, sg13g2_buf_16
     - 1407.4, 204.1
     - 0.969/0.877
     - 0.427/0.386
   * - H arm, west
     - clock_arm_west, sg13g2_buf_16
     - 1054.1, 223.0
     - 1.132/1.024
     - 0.502/0.454
   * - H node, west
     - clock_node_west, sg13g2_buf_16
     - 700.8, 223.0
     - 1.289/1.167
     - 0.573/0.518
   * - H arm, east
     - clock_arm_east, sg13g2_buf_16
     - 1760.2, 223.0
     - 1.148/1.039
     - 0.515/0.466
   * - H node, east
     - clock_node_east, sg13g2_buf_16
     - 2113.9, 223.0
     - 1.304/1.180
     - 0.585/0.529
   * - Tap 0
     - clock_tap_0, sg13g2_buf_8
     - 350.4, 245.7
     - 1.444/1.307
     - 0.647/0.585
   * - Tap 1
     - clock_tap_1, sg13g2_buf_8
     - 1057.0, 245.7
     - 1.441/1.304
     - 0.642/0.580
   * - Tap 2
     - clock_tap_2, sg13g2_buf_8
     - 1763.5, 245.7
     - 1.459/1.320
     - 0.656/0.594
   * - Tap 3
     - clock_tap_3, sg13g2_buf_8
     - 2470.1, 245.7
     - 1.453/1.314
     - 0.654/0.591
   * - Capture tap
     - clock_tap_capture, sg13g2_buf_8
     - 2461.4, 162.5
     - 1.455/1.316
     - 0.655/0.592

Each pin partition and the capture path sit behind a regional gate
(sg13g2_slgcp_1) at their tap. A core_clk gate's enable register sits
beside it on a leaf of the top's balanced tree, not on the ungated tap.
The tmu_clk gate of the capture path follows the tmu root; its enable is
the synchronised capture enable, ORed with a pending result and with the
tmu reset, so it has no register of its own.

.. list-table:: Regional gates, run release-1.1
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
both levels, late arrival at the flop and SRAM clock pins. Each pin
branch has one sg13g2_buf_4 between tap and gate that the latency match
added.

.. list-table:: Latency by region (ns, late/early for the gates, late for the registers), run release-1.1
   :header-rows: 1

   * - Region
     - Corner
     - To the gate
     - To the gate output
     - Registers, least to greatest
   * - Pin 0
     - slow
     - 1.574/1.424
     - 1.770/1.620
     - 3.041 to 3.274
   * - Pin 1
     - slow
     - 1.574/1.425
     - 1.771/1.622
     - 3.045 to 3.278
   * - Pin 2
     - slow
     - 1.591/1.439
     - 1.793/1.641
     - 3.067 to 3.300
   * - Pin 3
     - slow
     - 1.583/1.432
     - 1.785/1.634
     - 3.059 to 3.292
   * - Capture, core_clk
     - slow
     - 1.456/1.317
     - 1.593/1.454
     - 3.210 to 3.258
   * - Capture, tmu_clk
     - slow
     - 0.354/0.320
     - 0.547/0.513
     - 1.712 to 1.843
   * - Pin 0
     - fast
     - 0.703/0.636
     - 0.786/0.719
     - 1.327 to 1.423
   * - Pin 1
     - fast
     - 0.698/0.632
     - 0.782/0.716
     - 1.323 to 1.419
   * - Pin 2
     - fast
     - 0.712/0.645
     - 0.798/0.731
     - 1.339 to 1.435
   * - Pin 3
     - fast
     - 0.709/0.642
     - 0.794/0.727
     - 1.336 to 1.432
   * - Capture, core_clk
     - fast
     - 0.656/0.593
     - 0.716/0.653
     - 1.332 to 1.410
   * - Capture, tmu_clk
     - fast
     - 0.130/0.117
     - 0.212/0.199
     - 0.666 to 0.769

``make top-trunk-plan`` writes the same plan, with every stage, as
build/top/reports/ihp-sg13g2/epc_top/base/clock_trunk_plan_routed_slow.rpt
and _fast.rpt.

Insertion and skew by region
----------------------------

Flat timing reads both levels' routed netlists with their sign-off
parasitics and counts every flop and SRAM clock pin, through the
regional gates. The clock gates themselves are tree nodes and the SRAMs'
tied BIST clock pins see no clock, so neither counts. Top regions follow
the tree: the registers behind gates at each tap (taps 0 and 3 have none
of the top's), the top's ungated registers, and the capture path on
each clock.

.. list-table:: Insertion and skew, func mode, late arrival (ns), run release-1.1
   :header-rows: 1

   * - Region
     - Clock
     - Sinks (SRAM pins)
     - Slow: least to greatest, skew
     - Fast: least to greatest, skew
   * - Partition u_pin0
     - core_clk
     - 1537 (2)
     - 3.041 to 3.274, 0.233
     - 1.327 to 1.423, 0.096
   * - Partition u_pin1
     - core_clk
     - 1537 (2)
     - 3.045 to 3.278, 0.234
     - 1.323 to 1.419, 0.096
   * - Partition u_pin2
     - core_clk
     - 1537 (2)
     - 3.067 to 3.300, 0.233
     - 1.339 to 1.435, 0.096
   * - Partition u_pin3
     - core_clk
     - 1537 (2)
     - 3.059 to 3.292, 0.234
     - 1.336 to 1.432, 0.096
   * - Top, gated at tap 1
     - core_clk
     - 2367 (0)
     - 3.203 to 3.580, 0.377
     - 1.338 to 1.456, 0.118
   * - Top, gated at tap 2
     - core_clk
     - 121 (0)
     - 3.146 to 3.193, 0.047
     - 1.370 to 1.385, 0.015
   * - Top, ungated
     - core_clk
     - 95 (0)
     - 3.127 to 3.246, 0.119
     - 1.360 to 1.411, 0.052
   * - Capture path
     - core_clk
     - 69 (1)
     - 3.210 to 3.258, 0.048
     - 1.332 to 1.410, 0.078
   * - Capture path
     - tmu_clk
     - 78 (1)
     - 1.712 to 1.843, 0.131
     - 0.666 to 0.769, 0.102
   * - Vernier port registers, all four pins
     - core_clk
     - 112 (0)
     - 3.147 to 3.207, 0.060
     - 1.365 to 1.406, 0.041
   * - Block
     - core_clk
     - 8800 (9)
     - 3.041 to 3.580, 0.539
     - 1.323 to 1.456, 0.133
   * - Block
     - tmu_clk
     - 78 (1)
     - 1.712 to 1.843, 0.131
     - 0.666 to 0.769, 0.102

The limits are 4.6 ns of insertion at the slow corner, 0.8 ns of skew
for each clock and 0.5 ns across the vernier registers. In shift mode
scan_clk reaches 8878 sinks with a spread of 0.58 ns at the slow corner,
which no limit bounds.

Idle ratio
----------

The idle ratio compares the standard-cell power of two gate-level runs
of the testbench on the routed netlists, with the sign-off parasitics.
The workload run sends a request in every cycle with two edges for
every pin at the full rate, and is measured from 8,029.7 to 11,752.0 ns.
The idle run sends a short configuration and a burst of edges, then
stops the patterns and disables every pin, and is measured over 3,600
cycles without traffic, from 1,185.0 to 27,415.2 ns. The SRAMs are left
out of the ratio. The limit of 15% holds at the slow corner (1.08 V,
125 C). The same activity is also measured at the typical (1.20 V, 25 C)
and fast (1.32 V, -40 C) corners, which are reported but not judged.

.. list-table:: Idle ratio by corner (mW), run release-1.1
   :header-rows: 1

   * - Corner
     - Run
     - Registers
     - Logic
     - Clock
     - Standard cells
     - Leakage in them
     - SRAMs
     - Ratio
   * - Slow
     - Workload
     - 25.62
     - 12.21
     - 12.85
     - 50.68
     - 0.058
     - 23.40
     - -
   * - Slow
     - Idle
     - 0.30
     - 0.02
     - 1.45
     - 1.78
     - 0.058
     - 0.01
     - 3.50%
   * - Typical
     - Workload
     - 29.70
     - 14.84
     - 16.03
     - 60.56
     - 0.013
     - 27.70
     - -
   * - Typical
     - Idle
     - 0.34
     - 0.01
     - 1.82
     - 2.17
     - 0.013
     - 0.00
     - 3.58%
   * - Fast
     - Workload
     - 35.87
     - 17.91
     - 19.80
     - 73.58
     - 0.028
     - 36.22
     - -
   * - Fast
     - Idle
     - 0.42
     - 0.01
     - 2.24
     - 2.67
     - 0.028
     - 0.00
     - 3.63%

At the slow corner idle standard-cell power is 3.50% of the workload's,
against the limit of 15%. Of the idle 1.78 mW, 1.45 mW is clock power in
the trunk and the trees up to the closed gates, which keep running while
every pin is disabled. Leakage is 0.058 mW at 125 C, about 3% of the idle
power, so the ratio changes little from corner to corner.

Clocks and resets
-----------------

The port budgets count from the mean clock arrival at the block's
registers. The hand-off constraints write that arrival out as numbers.
The table gives the arrival, at the reference register that the
sign-off command picks nearest the mean, that the budgets assume.

.. list-table:: Clock arrival assumed by the port budgets (ns after the port), run release-1.1
   :header-rows: 1

   * - Clock
     - Slow, late/early
     - Typical, late/early
     - Fast, late/early
   * - core_clk
     - 3.306/2.989
     - 2.071/1.873
     - 1.387/1.254
   * - tmu_clk
     - 1.807/1.626
     - 1.124/1.013
     - 0.732/0.661

tmu_clk is asynchronous to core_clk, and no path between them needs a
chip-level constraint beyond the block's own.

Both resets may be asserted at any time. core_rst_n must stay low for at
least four core_clk periods with core_clk running, and tmu_rst_n likewise
for four tmu_clk periods, because the registers that drive SRAM inputs and
clock-gate enables clear at a clock edge. The first request accepted
after a core reset is the one sampled at the third rising edge that
samples core_rst_n high (e2 in the interface document), and the same
holds for results after a tmu reset. Capture reads return the empty
response while a tmu reset is seen, as the interface document gives
cycle by cycle.

After reset every pin is disabled. To start, write the time-set table,
the segment tables and the deskews of a pin, then set the pin's enable
bit in CONTROL: its regional gate passes its first edge two cycles after
the write, and the pin takes edge requests from the next cycle on. To
stop a pin, clear its bit; the gate closes once the pin has drained, two
cycles after the write if the pin is already idle. Capture is enabled by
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
are tied off. A shift of a pattern through every chain of the routed
netlists passes (release-1.1).

Views
-----

``make handoff`` writes the views into build/handoff from the signed-off
layout, and reads each back in a fresh session of the timing tool and
the router without the sign-off command's helper.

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
     - The constraints of each mode at each corner, with the clock
       arrivals above written out as numbers

The Liberty views give clock-to-output without the 5% derates; apply the
block's derates in the chip's timing, as its own constraints do. With the
derates on, every port arc of the views lies within 9.8 ps of flat
timing of the routed block at the slow corner, 2.7 ps at the fast corner
and 4.7 ps at the typical corner (release-1.1), and the resolved constraints time the block as the committed
ones do to within 0.004 ps.
Figures that rest on the SRAMs' Liberty models are the kit's models'.
