Power 2: the time-set table's write data
========================================

The 32 rows of the time-set table are gated per row, but all 832 D pins
take t1_word[25:0], lane 0's T1 edge register, which loads on every edge
request. Run power-2 ANDs the table's write data with timeset_write at
T1, so the bus is still unless the request writes the table. The write
still lands at the end of the packet's T1 cycle, and an edge request in
the next slot reads the new entry. The sign-off command's bench passes
on the RTL with measures 1 to 3.

.. list-table:: Split at the slow corner, workload window, 6.25 ns (mW)
   :header-rows: 1

   * - Part
     - power-1
     - power-2
   * - Time-set rows (832 flops)
     - 1.249
     - 0.059
   * - t1_word (50 flops)
     - 0.383
     - 0.389
   * - t2_data (32 flops)
     - 0.064
     - 0.068
   * - t2_address (8 flops)
     - 0.014
     - 0.015
   * - Top registers
     - 5.879
     - 4.670
   * - Top logic
     - 1.758
     - 1.521
   * - Block standard cells
     - 58.110
     - 56.787
   * - Idle run, block standard cells
     - 3.149
     - 3.136

The rows lose 1.19 mW. t2_data and t2_address are behind the pin
configuration gate already, and their D pins cost 0.08 mW together, so
they stay as they are: an AND on each would take 40 cells at the top
for less than that.

The partition is power-1's. The top's worst setup was -0.053 ns, on
req_cfg into lane 2's T1 gate enable, with hold +0.083 ns. As in
power-base, the miss moves between layouts of the same RTL and is judged
on the release layout.
