epc_top laid out again and signed off
=====================================

Run top-route-2 laid the top out again from synthesis of the frozen RTL
(commit 9647be7 and later) with the flow as committed in 0822188 and
the constraint change below, and its whole sign-off run ended in SIGNOFF
PASS. The partition's passing run pin-signoff-3 judged the same
partition GDS, so the levels check passes too. The run was made with
``--record``, and runs/signoff.csv holds its figures.

A first whole run of this layout (without the constraint change) failed
one item:

::

   fail hold/shift/fast_1p32V_m40C: -0.008636 ns (at least 0), meas_result[9] to
        u_capture.u_write.result[9]$_DFF_P_/D; 2 of 5918 endpoints miss, by 0.01229 ns in all

In shift mode the tmu registers take scan_clk through the core trunk and
the tmu root, which reaches them later than tmu_clk does, while the flow
repairs hold for the functional clocks only. The flow's own constraints
now give the meas_ inputs a minimum input delay 0.3 ns below the
functional one, so that hold repair pads them for both modes. Sign-off
keeps a minimum input delay of 0 in each mode. The layout took about two
minutes from synthesis to GDS.

::

   PASS  slack        45 of 45 items passed, 44 s
   PASS  drc          3 of 3 items passed, 327 s
   PASS  mutants      2 of 2 items passed, 374 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS epc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup and hold slack, worst over modes and corners
     - +0.691 ns and +0.093 ns
   * - Placed cells of the top, cell area, utilization with the partitions
     - 11,298, 259,004 um2, 85.7%
   * - Workload power of the block, typical corner
     - 61.78 mW
   * - Static IR drop of the top (limit 1.5%)
     - 0.135%
   * - Router and DRC violations
     - 0 and 0

The DRC ran the kit's main rules and not its extra rules, which the
configuration leaves out for a block of over 10,000 cells as a release
does; the first top run, with the extra rules, spent two hours in them.
At the top the partitions are black boxes whose own run passed, which is
why the off-grid markers inside the kit's SRAM cells of the earlier run
no longer appear.

The routed trunk plan (runs/excerpts/clock_trunk_plan_routed_slow.rpt
and _fast.rpt) puts the four taps at 1.56 to 1.58 ns and the gate
outputs at 1.76 to 1.78 ns at the slow corner. The partitions' registers
arrive at 2.95 to 3.20 ns and the top's at 3.15 to 3.53 ns. The block's
core_clk spread is 0.579 ns slow and 0.169 ns fast, and the vernier
registers of all four pins lie within 0.048 ns.

.. image:: images/epc_top_routed.png
