Window issue at 6.25 ns
=======================

The window's issue path ran from the registered due flags through the
age-matrix picks and the one-hot reads of the entries into the T10 issue
registers. In the first routed partitions at 6.25 ns it was the worst
path of the block:

::

   setup/func/slow_1p08V_125C  -0.10896 ns, u_window.due[5]$_DFF_PN0_/Q to u_window.issue_type[1]$_DFF_PN0_/D;
                               6 of 3159 endpoints miss, by 0.3822 ns in all          (grade-route-1)
   setup/func/slow_1p08V_125C  +0.037772 ns, u_window.due[13]$_DFF_PN0_/Q to u_window.issue_fine[9]$_DFF_PN0_/D
                                                                                      (grade-route-2)

The window now computes next cycle's picks one cycle ahead and registers
them. Each entry keeps a second flag, loaded when its due cycle equals
the cycle after next, which becomes the due flag a cycle later. The
first pick among the held edges is the one with no older soon-due edge,
and the second the one with exactly one; edges inserted in the current
cycle with W = 0 are younger than every held edge and fill the picks
that the held edges leave. The issue registers then take a one-hot read
of the entries from registered picks. The cycles and the order at every
port are unchanged: the two oldest due edges leave, in fine-code order
between themselves, and a third is dropped and counted.

.. list-table:: epc_pin at 6.25 ns, slow corner
   :header-rows: 1

   * - Figure
     - Before
     - After, trial layout (grade-window-1)
     - After, released layout (grade-top-2)
   * - Synthesis: cells, flops, area
     - 8,835, 1,535, 143,967 um2
     - 9,494, 1,607, 152,612 um2
     - the same netlist
   * - Synthesis: worst slack (wire-load estimate)
     - +0.312 ns
     - +0.186 ns
     - the same netlist
   * - Routed, issue registers (u_window.issue_*)
     - -0.109 ns (grade-route-1), +0.038 ns (grade-route-2)
     - +2.626 ns
     - +2.970 ns
   * - Routed, pick registers (u_window.first*, second*)
     -
     - +0.808 ns, +0.853 ns
     - +0.889 ns, +0.871 ns
   * - Routed, due flags (u_window.due*, due_soon*)
     - +0.951 ns
     - +0.734 ns
     - +0.800 ns
   * - Routed, worst of the partition
     - -0.109 ns (window)
     - +0.360 ns (SRAM read into the segment registers)
     - +0.390 ns (SRAM read into the segment registers)
   * - Final utilization
     - 50.8%
     - 52.2%
     - 52.2%

The routed figures are from the sign-off command's database and
parasitics of each layout, timed in sign-off's timer at 6.25 ns. The
trial layout took an earlier copy of the same change. The locked
bench passes at both periods on the changed window (14 of 14 items for
the partition, 16 of 16 for the block), and a comparison test runs the
window cycle by cycle against the release 1.1 window on random inserts
(tests/test_window_compare.py).

Open: the mutant draw of epc_pin_160 leaves one survivor in the new
logic, the term of the pick tree that marks two or more older soon-due
edges, stuck at 0. The locked bench does not catch it; the draw's bars
are met.
