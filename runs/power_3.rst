Power 3: the age matrix in groups of entries
============================================

The window's 276 age bits shared one clock gate that opened on every
insert, though an insert changes only the bits of its own entry. The 24
entries now form four groups of six, and the bits between two groups, or
within one, share a gate that opens when an entry of either group is
inserted: ten gates in place of one. The window comparison test (four
seeds of 200,000 cycles against release 1.1's window) and the sign-off
command's bench pass on the new window.

Run power-3a put the change on power-2's layout, with release 2.2's
partition clock tree. The age matrix fell from 4.72 to 3.09 mW over the
four partitions and the block from 56.79 to 54.83 mW, but the partition
failed two of its bounds. Its utilization rose from 52.98% to 53.15%,
over the band's 53%, since the ten gates and their subtrees took about
950 um2, and its worst setup fell from +0.480 to +0.345 ns, under the
+0.358 ns margin, on the slot 0 SRAM read data. The tree step then also
stopped once on the SRAM clock taps, because the second SRAM's move
changed the first one's lead (fixed in the tap script before the run was
repeated).

The change therefore waited for the partition's rebuilt clock tree
(runs/power_4.rst), which freed 1,300 um2. Run power-3b is the change on
that tree, with the top of the same run.

.. list-table:: Slow corner, workload window, 6.25 ns
   :header-rows: 1

   * - Figure
     - power-2
     - power-3a
     - power-3b
   * - Age matrix, four partitions
     - 4.721 mW
     - 3.089 mW
     - 3.083 mW
   * - Partition clock tree, four partitions
     - 11.747 mW
     - 11.075 mW
     - 9.471 mW
   * - Partition, all parts, four partitions
     - 45.960 mW
     - 43.632 mW
     - 41.931 mW
   * - Block standard cells
     - 56.787 mW
     - 54.829 mW
     - 53.110 mW
   * - Idle run, block standard cells
     - 3.136 mW
     - 3.212 mW
     - 3.327 mW
   * - Partition utilization with spares
     - 52.98%
     - 53.15%
     - 52.71%
   * - epc_pin worst setup, hold
     - +0.480, +0.102 ns
     - +0.345, +0.099 ns
     - +0.396, +0.129 ns

The groups clock about 45% of the bits in a workload cycle, as planned,
and save 0.41 mW per partition against the plan's 0.59 mW, because the
bits of the open groups still switch their D-pin multiplexers. The
new gates' subtrees cost less than the single gate's large tree, so the
partition's clock tree fell as well.

In power-3b the idle run rose to 3.33 mW, over the 3.28 mW bound. The
shorter partition tree brought the partitions' latency down to 3.61 ns,
while the top's latest group stayed at 4.25 ns, so the top padded each
regional gate with 5 buffers, which toggle in the idle run. The top's
rebuilt trees of power-4 removed that padding. Its top also missed hold
by 0.038 ns on four scan paths, which the top's trees of power-4 moved
as well.
