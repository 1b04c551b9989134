epc_pin at global placement
===========================

Run place-pin-1 took the synthesized partition (depth 24) through the
floorplan, scan swap, global placement, chain stitching and placement
repair, and timed it at the slow corner with the functional constraints.

The outline script sized the partition from the synthesized cell area,
scan growth and an allowance of 15% for the tree and repair, at 52%
utilization: die 686.40 x 850.50 um. The two SRAMs sit stacked at
x = 134.88 um, the lower one mirrored about x, so that their pin edges
face a 52.9 um register band. Placed utilization is 49.1%, and the
outline script predicts 51.9% at the final layout.

::

   [triage] worst slack 0.990 ns, TNS 0.000 ns, hold -0.419 ns
   [triage] 4716 endpoints read, 0 within 0.36 ns (5% of the period) of failing
   core_clk       sram_write                     2   0.990
   core_clk       u_window.issue_fine           40   1.028
   core_clk       g_slot.u_datapath.segment    128   1.081
   core_clk       g_slot.u_datapath.whole       36   1.213

The worst paths are the reset's buffer tree into the window entries
(recovery, 13 buffers deep), the window's issue selection, the SRAM read
into the T6 registers (5.49 ns of clock-to-output) and the T8 add. The
hold figure is with an ideal clock into the SRAM inputs and is for the
clock tree stage to repair.

What went unchecked: routing, the power grid's drop and the clock tree.
The grid differs from the plan. Metal5 straps run only over the SRAMs,
because straps across the rows blocked the via stacks from the Metal1
rails to the TopMetal1 straps on the neighbouring rows.

.. image:: images/epc_pin_placed.png
