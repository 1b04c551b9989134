Window age order case and its coverage
======================================

Six survivors of the release 3.0 draws sat in the window's age matrix and
pick trees, and failed only the window comparison test, which is not part
of the sign-off draws. A wrong age bit shows at the vernier ports only
when it changes which due edges leave or the order they leave in, and the
window run of release 3.0 decided only 19 to 32 of the 276 pairs of
entries per pin after all three kinds of update of their bits.

Case
----

The interface now states the window's entry allocation exactly (an entry
is free at the end of the cycle in which its edge is selected, slot 0
takes the lowest free entry, slot 1 the next one above it). From it,
model/make_window_order.py simulates one pin's window, its age bits with
the kind of their last update and each entry's two-or-more tree, plans
requests greedily against the bins still open, and writes the case
tests/cases/window_order with the reference model's outputs. The window
run replays it after its own patterns, so their random draws stay as
they were. Every edge has W from 1 to 32 and one fine code, and the
groups that fall due together hold two or three edges of different types,
so slot order is age order.

.. list-table:: Bins per pin, window run at 7.27 and 6.25 ns (coverage monitor, RTL)
   :header-rows: 1

   * - Bin
     - Count
     - Release 3.0 window run
     - First case (2,695 cycles)
     - Final case (4,198 cycles)
   * - Pair of entries, after each of its three updates
     - 276
     - 19 to 32
     - 276
     - 276
   * - Entry decided by its two-or-more term
     - 24
     - 24
     - 24
     - 24
   * - Pair term of a tree node
     - 528
     - not counted
     - 209 (pin 0)
     - 528
   * - Any term of a tree node
     - 576
     - not counted
     - 546 (pin 0)
     - 576

The first case left the tree nodes open. The default draw of epc_pin_160
on it still kept survivor 23, the pair term of entry 14's tree node over
entries 16 and 17 stuck at 0 (rtl/epc_pin_window.sv, line 45), which
shows only when entry 14 falls due with exactly two older due edges, at
entries 16 and 17. The generator and the monitor then gained the tree
bins, and the final case fails that fault at the ports:

.. code-block:: text

   MISMATCH cycle 2268 pin 0 vernier: expected valid 11 type 10 fine 55555, seen valid 11 type 18 fine 55555

The case holds 601 setup writes and 4,198 request cycles and takes the
window run to 70.4 us at 7.27 ns (59 us with the first case). All twelve
runs together take 4.6 s of simulation in Verilator at 7.27 ns and 4.7 s
at 6.25 ns.

Faults
------

tests/window holds ten patches of the window, each applied with the
window's own assertions taken out, as the mutant runs read the RTL. All
ten fail the window run at the vernier ports at both periods. Four of
them (three age bits wrong after one kind of update, and the tree node
above) pass the window run without the age order case. tests/window's
README gives each first mismatch.

The monitor was also run on the first case with the tree bins in place:
it named every missed bin and failed the run, as it must.

Not checked
-----------

The monitor binds only to the RTL window and is compiled by make
gate-check, not by the sign-off command's bench. The trees of new edges
with W = 0 (soon_any_two) are not aimed at by the case, which has no such
edges. The test of the generator is tied to a window depth of 24.
