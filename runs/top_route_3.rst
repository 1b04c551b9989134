Capture SRAM write clock on a leaf
==================================

Run top-route-3 laid out epc_top again after the capture SRAM's write
clock pin (A_CLK) was taken off the write gate's output and left a leaf
of the gate's tree, with a hold uncertainty of 0.2 ns on the pin in the
flow constraints. It also carried the core-to-tmu pointer bound of
7.27 ns and the capture read-side change of review finding C4, with the
partition of pin-signoff-3 unchanged.

In top-route-2, A_CLK sat at 0.56 ns at the slow corner while the
registers that drive the port sat at 1.90 to 1.97 ns, so tmu_clk spread
over 1.42 ns against the 0.8 ns block-wide skew (measure-2 counted only
core_clk against it). The SRAM's address and data hold times reach
0.9 ns at the slow corner, which is why the pin had been moved ahead.

The tree stage now reports the pin on its own leaf::

   SRAM clock: u_capture.u_sram.u_macro/A_CLK on leaf clknet_leaf_2__00308_ of
     u_capture.u_write.u_capture_gate.u_cell, driven by clkbuf_leaf_2__00308_, beside 0 registers
   Clock tree: before repair, worst setup slack -0.191 ns, TNS -0.191 ns, worst hold slack -0.656 ns
   Clock tree: after repair, worst setup slack 0.503 ns, TNS 0.000 ns, worst hold slack 0.150 ns

The repair padded the port's inputs. With the router's parasitics the
worst hold slack on the port is +0.40 ns (A_DIN[28]) at the slow corner,
and setup into it keeps over 16 ns of the 20 ns period.

.. list-table:: Before and after (flat timing, func mode, late arrival)
   :header-rows: 1

   * - Figure
     - top-route-2 (measure-2)
     - top-route-3
   * - tmu_clk sinks, slow corner
     - 0.634 to 2.053 ns, spread 1.42 ns
     - 1.370 to 1.452 ns, spread 0.082 ns
   * - tmu_clk spread, fast corner
     - not bounded
     - 0.042 ns
   * - core_clk block skew, slow and fast
     - 0.503 and 0.122 ns
     - 0.377 and 0.169 ns
   * - Vernier spread, slow and fast
     - 0.056 and 0.041 ns
     - 0.058 and 0.044 ns
   * - Largest insertion, slow
     - 3.529 ns
     - 3.265 ns
   * - Sign-off slack and electrical checks
     - setup +0.691, hold +0.093 ns
     - setup +0.637, hold +0.094 ns, clocks passed

The flat figures of top-route-3 came from the project's flat-timing
script on the routed netlists with the parasitics of a sign-off run
limited to slack, electrical and clocks (--only). A copy of this layout
with A_CLK moved back to the gate output fails the per-clock bound
(tmu_clk spread 1.29 ns at the slow corner). The whole sign-off of this
layout is the later run rc-1.
