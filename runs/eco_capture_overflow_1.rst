ECO: capture_overflow cleared by a write
========================================

Run eco-1 applied the release 1.1 change to the routed top of release
1.0 with ``make eco-gds``: eco/capture_overflow_clear/edit.tcl edits the
netlist by query, places the new cells and routes their nets globally,
route.tcl routes in detail and refills, and the top's own flow writes
the final database, DEF, netlist and merged GDS. The start is the top's
6_final.odb as the 1.0 scripts build it; a rebuild of both levels from
the committed scripts gave DEFs, netlists and views identical to the
release build. The ECO's stages took 21 s on four threads.

The netlist edit
----------------

The script finds the released cells by name and structure and stops if
any of them is not as expected: the overflow flag's register, the NOR
and AOI of its next state (the AOI must read pending, full and the flag),
both reset synchronisers, the synchroniser's two stages, the read side's
pointer clear and the STATUS write strobe, which is the one NAND output
that the next state of every clearable STATUS bit reads::

   ECO: STATUS write strobe (inverted) is _01337_, full is _00822_
   ECO: new flops on clknet_leaf_5_clock_direct_2_clk, which has 5 sinks
   ECO: _06166_/A1 now reads the sticky bit
   ECO: chain runs u_capture.u_read.pointer_clear$_DFF_P_, the detector, the sticky bit, u_capture.u_read.u_activity_sync.sync_out$_DFF_P_
   ECO: added 9 cells

.. list-table:: Cells added and reused
   :header-rows: 1

   * - Cell
     - Function
   * - u_capture.u_write.eco_drop (nand3)
     - a drop: pending, full and no core reset seen on tmu_clk
   * - u_capture.u_write.eco_toggle_next (xnor2), eco_toggle_reset (and2)
     - the toggle's next state, cleared by the tmu reset alone; the 1.0
       flag's register keeps its place and now holds the toggle
   * - u_capture.u_read.toggle_seen (scan flop)
     - the detector's last value, loaded in every cycle
   * - u_capture.u_read.eco_toggle_same (xnor2), eco_overflow_event (nor2)
     - a change of the synchronised toggle outside the read side's hold
   * - u_config.eco_overflow_clear (nand2b, drive 2)
     - no STATUS write of 1 to bit 3, formed at the write strobe
   * - u_capture.u_read.overflow (scan flop, drive 2)
     - STATUS bit 3
   * - u_capture.u_read.eco_tie (tiehi)
     - the reset pins of the two flops, which have no reset
   * - The 1.0 flag's AOI and NOR (reused)
     - the sticky bit's next state: set wins over a clear, either reset
       clears

The STATUS read mux now reads the sticky bit in place of the
synchroniser. The two flops follow the pointer clear in its scan chain,
which grows from 530 to 532 flops.

Placement and routing
---------------------

Every released cell was locked while follow_edits placed the new ones;
only fillers gave way and were put back after the route. A first
placement (not kept) put the clear gate at the centroid of inputs 900 um
apart and the sticky bit 700 um from the reused gates: the path from the
address registers to the sticky bit then had 0.596 ns of slack, with a
1.66 ns slew on the clear's net. The kept placement builds the core side
beside the reused gates and the pointer clear, on that register's local
clock, and puts the clear gate at the write strobe. The synchroniser's
own local clock already had eight sinks, the library's fanout limit.

Frozen check and goals of signoff/epc_top_eco.toml::

   PASS  frozen       5 of 5 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
   pass cells_added: 9 (at most 50)
   pass cells_moved: 0 (at most 0)
   pass cells_removed: 0 (at most 0)
   figures: cells_resized=0 nets_rerouted=26

Timing before and after
-----------------------

Worst slack of the whole top from the sign-off command, release 1.0
against the ECO (runs release-1.0 and eco-1, whole runs without the
release bars):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.0
     - Setup ECO
     - Hold 1.0
     - Hold ECO
   * - func, slow
     - +0.8421
     - +0.8421
     - +0.2231
     - +0.2224
   * - func, typical
     - +2.1670
     - +2.1677
     - +0.1645
     - +0.1642
   * - func, fast
     - +2.7720
     - +2.7725
     - +0.1125
     - +0.1125
   * - shift, slow
     - +17.678
     - +17.678
     - +0.2232
     - +0.2225
   * - shift, typical
     - +18.499
     - +18.499
     - +0.1644
     - +0.1642
   * - shift, fast
     - +18.951
     - +18.951
     - +0.1075
     - +0.1075

The changed registers themselves, from ``make eco-paths`` on the sign-off
parasitics (ns):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, slow
     - Hold, fast
   * - u_capture.u_read.overflow (STATUS bit 3)
     - +2.177
     - +0.284
   * - u_capture.u_read.toggle_seen
     - +5.468
     - +0.260
   * - u_capture.u_write.overflow (the toggle)
     - +17.100
     - +0.248
   * - u_overflow_sync.first_stage, from the toggle, bound 7.27
     - +6.443
     - not timed (asynchronous)

Clock figures of the sign-off command: block skew 0.5498 ns before and
0.5472 ns after, insertion 3.2400 and 3.2407 ns, port skew 0.2790 and
0.2797 ns, all at the slow corner. Flat timing of both levels (release
1.0 against run release-1.1, which repeated this ECO): latest core_clk
arrival 3.583 and 3.580 ns slow, 1.457 and 1.456 ns fast; core_clk skew
0.542 and 0.539 ns slow, 0.133 and 0.133 ns fast; tmu_clk skew 0.130
and 0.131 ns slow; vernier spread 0.060 and 0.060 ns slow.

Not run or open
---------------

This run made no own check and no run with the release bars; run
release-1.1 made both on the same ECO layout (runs/release_1_1.rst). The
detector's mask of the read side's hold is not shown at the ports by any
reset of legal length (finding E6).
