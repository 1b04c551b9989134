epc_pin first whole sign-off run
================================

Run pin-signoff-1 took the partition from its placed database through
the clock tree, routing, fill and GDS, wrote the views for the top one
corner a session, and ran the whole sign-off command on the routed DEF
and GDS (commit e0d1027 holds the flow that made it).

The clock tree is built from the partition's clk pin. The vernier
registers get a group buffer and four leaves of their own after the
tree, which brings the spread of all 28 to 11 ps. The tree builder had
put the SRAM clock pins 0.62 ns ahead of their read registers, so they
were moved onto the read registers' branch, which leaves them 0.05 and
0.13 ns ahead. The hold margin was raised to 0.15 ns, because at 0.1 ns
the SRAM data inputs kept only 0.01 ns of hold at the fast corner.

Global routing with the stock layer adjustments of 0.65, 0.5 and 0.15
left up to four edges over capacity. With 0.5, 0.4 and 0.1, set just
before global routing, none were left, and detailed routing ended with
no violation and no antenna fault.

The grid now follows the plan. A Metal5 strap pair runs across the core
on the middle of every eighth row (30.24 um), where it clears the via
stacks from the Metal1 rails to the TopMetal1 straps. Placed on the
rails, the straps had stopped the grid generator (PDN-0179).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.843 / +2.227 / +2.850 ns
   * - Hold slack, func, slow / typical / fast
     - +0.380 / +0.225 / +0.110 ns
   * - Hold slack, shift, fast
     - +0.028 ns (scan_in to the first flop)
   * - Clock latency and skew, slow
     - 1.36 ns and 0.156 ns
   * - Placed cells, cell area, utilization
     - 11,153, 187,418 um2, 51.1%
   * - Router and DRC violations
     - 0 and 0

Lines from the report (runs/excerpts/epc_pin_full_1.txt has all)::

   pass   slack        42/42
   pass   drc          3/3
   pass   lvs          10/10
   error  bench        0/1
            error run the bench does not build: %Error-MODMISSING: rtl/epc_capture_sram.sv:16:3:
            Cannot find file containing module: 'RM_IHPSG13_2P_256x32_c2_bm_bist'

The bench, coverage, mutants, gate simulation, power and IR checks did
not run, because the partition's configuration had no entry for the
capture SRAM that the block's testbench instantiates. The entry has been
added. A scratch run with it, on a layout about 25 minutes older with
the same grid, read 13.02 mW and a static drop of 0.113% on VDD and
0.070% on VSS against the 1.5% limit. The worst setup paths are the
window's issue selection (due flags to issue_type, +0.843 ns over about
18 cells). The partition's clock latency of 1.36 ns is above the 1.0 ns
that the plan budgets for the partition tree.

.. image:: images/epc_pin_routed.png
