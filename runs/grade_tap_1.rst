The top's clock by tap
======================

Release 2.0 hung every top register from the tap nearest it in x. Tap 1
carried 2,488 sinks, its tree was the block's latest group, and the four
regional gates were padded by four buffers to meet it: core_clk skew was
0.768 ns against 0.8 ns at 6.25 ns, with g_lane[3].u_lane.in_edge_valid[0]
at 4.193 ns the latest sink. Release 2.1 hangs the registers by logic
group. These runs were judged at the clock tree stage (the latency match's
estimates) and, from grade-tap-4 on, routed, timed by the sign-off command
(``--only slack,electrical``) and timed flat. All used release 2.0's
partition views, so the top alone changed between them.

Placement of the lanes
----------------------

The plan put each lane on the tap under its partition, beside which it
was taken to sit. In the placed top each lane has two parts: its edge
pipeline lies under or near its partition, but its event counters and
valid registers (61 per lane) sit in the strip's middle, at x 720 to
1,275 um, beside the response logic that reads them. From tap 3 at
x = 2,473 um lane 3's counters are 1.3 mm away.

::

   Trunk: group centre     104 sinks from x   751.1 to  1923.7 on tap 1
   Trunk: group lane_3      18 sinks from x  1105.8 to  2478.2 on tap 3
   Latency: partitions 3.721 ns, latest top group 4.383 ns, aim 4.283 ns, 4 buffers at each regional gate
   Latency: tap 3 gates latest 4.381 ns, 0 buffers at the root

Placement regions hold a lane's registers near its tap. The placer
refused a region over the capture SRAM's columns (x from 2,108 um) in any
rows (GPL-0303, "no free row area"), so lane 3's region lies west of the
SRAM, from tap 2 to the SRAM's halo, in the rows under the partitions. A
region also keeps other cells out of it, so regions are kept small.

The centre cluster spans 1.2 to 1.6 mm of the strip, and the time-set
table sits in its west end. From a side tap its tree reaches 0.9 mm. A
centre tap at the trunk's centre, driven by clock_centre, starts two
stages earlier than the side taps and reaches about 1.1 mm.

Runs
----

Figures at 6.25 ns, slow corner. "Est." is the latency match's estimate
of the latest top group at the tree stage. Skew, insertion, the top's
latest sink after the partitions' mean and the vernier spread are from
flat timing; setup and hold from the sign-off command.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Est. (ns)
     - Setup / hold (ns)
     - Skew (ns)
     - Insertion (ns)
     - Top late (ns)
     - Vernier (ns)
   * - release 2.0
     - taps by x
     - 4.404
     - +0.206 / +0.066
     - 0.768
     - 4.193
     - 0.538
     - 0.198
   * - grade-tap-1
     - lanes on their taps, centre cluster on tap 1
     - 4.383 (lane 3)
     - not routed
     -
     -
     -
     -
   * - grade-tap-2
     - regions for all lanes, lane 3's over the SRAM
     - placement stopped (GPL-0303)
     -
     -
     -
     -
     -
   * - grade-tap-3
     - centre tap, no regions
     - 4.632 (lane 3)
     - not routed
     -
     -
     -
     -
   * - grade-tap-4
     - centre tap, regions for all four lanes
     - 4.172 (centre)
     - +0.006 / +0.074
     - 0.644
     - 3.847
     - 0.328
     - 0.208
   * - grade-tap-5
     - centre tap, region for lane 3 only, partitions wait for the latest group in full, B_CLK led by the tree
     - 3.826 (centre)
     - +0.089 / +0.080
     - 0.624
     - 3.676
     - 0.306
     - 0.202
   * - grade-tap-6
     - grade-tap-5 with a region for lane 0 and a smaller B_CLK lead
     - 3.988 (centre)
     - +0.041 / +0.075
     - 0.540
     - 3.650
     - 0.301
     - 0.216
   * - grade-tap-7
     - grade-tap-5 with the smaller B_CLK lead
     - 3.826 (centre)
     - +0.090 / +0.066
     - 0.573
     - 3.705
     - 0.328
     - 0.231
   * - grade-tap-8
     - grade-tap-7 with the partitions 0.1 ns later than the latest group
     - 3.826 (centre)
     - +0.078 / +0.067
     - 0.617
     - 3.898
     - not taken
     - not taken

Regions for every lane (grade-tap-4) moved lane 0's first-stage
registers into a band 1.7 mm from the capture read logic that they feed,
and left +0.006 ns on that path. With lane 3's region alone the lanes'
counters stay near the response logic, and setup came back to +0.09 ns.
In grade-tap-5 B_CLK, moved up the read gate's delay chain, led its read
registers by 0.345 ns at the estimate but came out the block's earliest
sink at 3.053 ns routed. An estimated lead of 0.15 to 0.25 ns
(grade-tap-7) put the partitions' SRAM clock pins back as the earliest
sinks. Lifting the partitions 0.1 ns past the latest group (grade-tap-8)
made the partitions' own registers the latest sinks and gave -0.100 ns
of flat setup on their port paths, so it was dropped.

grade-tap-7 is the release flow. What still misses a goal in it is the
top's latest sink after the partitions' mean (lane 0's second edge stage,
0.33 ns against 0.3 ns: lane 0's counters stretch its tree to x 1,657 um)
and the vernier spread (0.231 ns against 0.198 ns). The vernier registers
sit in the four partitions, and their spread is the partition's own
(about 0.19 ns) plus the spread of the four partitions' clk pins, which
grew from 8 to 41 ps once every tap also drives its lane's roots. The
release run's figures on the partition with spares are in
runs/release_2_1.rst.
