Hand-off views that stand alone
===============================

Run handoff-1 wrote the hand-off views of the routed top of 11:36 (the
layout of top-route-3 before the capture read change reached it) with
the new make handoff, on 4 threads, in about 5 minutes.

The committed constraints source the sign-off command's helper and
count the port budgets from the mean clock arrival, which a chip-level
timer cannot read. make handoff now writes each mode's constraints for
each corner from the routed layout with that corner's parasitics, with
every such budget resolved to a plain delay: an input's maximum delay is
the budget plus the reference register's late clock arrival, its minimum
the budget plus the early arrival, and an output's delays subtract the
arrival in the same way. Shift mode gets one file per corner as well,
because its budgets count from the mean arrival of scan_clk.

.. list-table:: Committed against resolved constraints, same layout and parasitics
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ns)
     - Worst hold (ns)
     - Largest difference, path groups and ports
   * - func slow
     - 0.7316
     - 0.2543
     - 0.000001 ns
   * - func fast
     - 2.7337
     - 0.1100
     - 0.000001 ns
   * - func typ
     - 2.2247
     - 0.1526
     - 0.000001 ns
   * - shift slow
     - 17.7056
     - 0.1969
     - 0.000001 ns
   * - shift fast
     - 18.9720
     - 0.0003
     - 0.000001 ns
   * - shift typ
     - 18.5206
     - 0.0816
     - 0.000002 ns

Every view was then read back without the helper: the netlist with its
parasitics and resolved constraints in the timer for each mode and
corner (no unconstrained endpoint), each Liberty view alone through a
wrapper that instantiates the block (226 ports with setup arcs, 202 with
hold arcs, 167 with clock-to-output arcs), and the LEF with each
Liberty in the router, which placed the block in a test die and routed
all 398 of its pins with an empty DRC report.

The first comparison of the Liberty views' port arcs with flat timing
failed on 644 arcs, by up to 110 ps at the fast corner. The views had
been timed with the router's own extraction, which gives the clock
trunk about a quarter of the resistance that sign-off extracts
(clock_trunk_2_clk: 132 against 587 ohm), so the views' clock latency
was too small. The views are now written from the whole sign-off run's
parasitics, which are also the hand-off SPEF.

.. list-table:: Liberty against flat timing, worst difference by port group (ps)
   :header-rows: 1

   * - Corner
     - Group
     - Arc
     - Before
     - After
   * - slow
     - request
     - setup, hold
     - +55.9, -53.0
     - +0.8, -1.7
   * - slow
     - measurement
     - setup, hold
     - -42.3, -52.6
     - -0.8, -10.1
   * - slow
     - response
     - clock to output, late and early
     - -42.9, -32.7
     - +1.8, -3.4
   * - slow
     - vernier
     - clock to output, late and early
     - -52.0, -52.0
     - -22.1, -25.6
   * - fast
     - request
     - setup, hold
     - +94.6, -105.0
     - -0.8, -0.6
   * - fast
     - response
     - clock to output, late and early
     - -90.8, -82.0
     - -0.4, -0.8
   * - fast
     - vernier
     - clock to output, late and early
     - -109.0, -99.0
     - -35.1, -32.5

The margin is 50 ps. The vernier outputs remained 22 to 35 ps early
because the partition's own views had the same fault; they are now
written from the partition's sign-off parasitics as well, and run rc-2
repeats the comparison. The views give clock-to-output without the 5%
derates, which a timer applies to the block's cells, so those arcs are
compared with the derates on. The typical corner was not compared with
flat timing.
