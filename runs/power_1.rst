Power 1: write data, read-back and deskew registers of the partition
====================================================================

Runs power-base and power-1 lay out both levels at 6.25 ns and measure the
block's standard-cell power with ``make idle-ratio`` on the netlists and
parasitics of ``--only slack,electrical`` sign-off runs, slow corner, over
the workload run's window. Run power-base is the folded release 2.2
sources, before any power change. Its block figure, 61.67 mW, is within
0.05 mW of release 2.2's 61.72 mW: the partition rebuilt bit for bit
(setup +0.408 ns, hold +0.115 ns, as release 2.2), and the top came out
a little different.

In power-base the partition's SRAM write data register loads in_cfg_data
in every cycle, and the read-back pipeline (t7_read_data, t8_read_data,
out_rdata) and the deskew write pipeline (t5 to t7_deskew_data) follow
the SRAM data and the write data in every cycle, though the workload
sends no configuration access. Run power-1 loads each bank only with its
valid: sram_write_data on a write, the deskew pipeline while a deskew
write is in T4 to T6, the read-back pipeline while a read is in T6 to
T8. Each bank shares one clock gate (three gates per partition), whose
test enable is scan_en. The sign-off command's bench (17 of 17 items)
and the window comparison test pass on the RTL with measures 1 to 3.

.. list-table:: Split at the slow corner, workload window, 6.25 ns (mW)
   :header-rows: 1

   * - Part
     - power-base
     - power-1
   * - Write data, four partitions (128 flops)
     - 0.383
     - 0.024
   * - Read-back pipeline, four partitions (384 flops)
     - 2.031
     - 0.268
   * - Deskew write pipeline, four partitions (168 flops)
     - 0.519
     - 0.041
   * - Partition registers, four partitions
     - 25.280
     - 22.598
   * - Partition clock tree, four partitions
     - 11.445
     - 11.747
   * - Partition logic, four partitions
     - 12.303
     - 11.625
   * - Top, all parts
     - 12.644
     - 12.139
   * - Block standard cells
     - 61.672
     - 58.110
   * - Idle run, block standard cells
     - 3.185
     - 3.149

The three banks lose 2.60 mW and the partitions' logic 0.68 mW, since
the read-back multiplexers no longer switch. The new gates and their
subtrees add 0.30 mW to the partition's clock tree. The top's 0.50 mW
is layout noise: its RTL did not change, and its clock tree and logic
came out differently around the new partition views.

.. list-table:: Timing and area
   :header-rows: 1

   * - Figure
     - power-base
     - power-1
   * - epc_pin worst setup, hold (slow, fast)
     - +0.408, +0.115 ns
     - +0.480, +0.102 ns
   * - epc_top worst setup, hold
     - -0.181, +0.035 ns
     - +0.094, +0.072 ns
   * - Partition utilization with spares, without
     - 52.89%, 52.28%
     - 52.98%, 52.38%

The top of power-base missed setup by 0.181 ns on one path, lane 0's T1
register to response stage 1 through the register read decode, where an
a221oi_1 drove a 71 fF wire in 1.30 ns. The same RTL gave +0.094 ns in
power-1. The top's worst setup moves by more than 0.2 ns between layouts
of the same RTL, so a top figure is judged on the release layout.

The partition grew by 535 um2. The three gates take about 90 um2, and
the rest is the repair's different choices. That leaves about 100 um2
below the band's 53%, so measure 3 waits for a smaller clock tree.

The power bounds of ``make idle-ratio`` were first run on release 2.2's
own final netlists and parasitics, where the workload bound fails as it
should::

   idle ratio: FAIL, workload standard-cell power 61.7197 mW at the slow corner is above the bound 55.5 mW (SRAMs 27.217 mW, outside the bound)
   idle ratio: PASS, idle standard-cell power 3.2799 mW at the slow corner is within the bound 3.28 mW (SRAMs 0.006 mW, outside the bound)

With an idle bound of 3.2 mW given on the command line, the idle check
failed on the same run at 3.2799 mW, and at 7.27 ns the workload check
failed at 53.07 mW against 47.7 mW. Run power-base failed the workload
bound too, at 61.67 mW.
