Window depth from the first synthesis
=====================================

The plan sized epc_pin at about 15,000 cells with a reorder window of 16
entries and allowed the depth to move between 8 and 24 so that the
partition comes nearest that estimate. The first synthesis of the pin
RTL (run synth-1, slow corner, 7.27 ns, ideal clocks) gave these counts.

.. list-table::
   :header-rows: 1

   * - EPC_WINDOW_DEPTH
     - Cells
     - Registers
     - Cell area without SRAMs (um2)
     - Worst slack (ns)
   * - 8
     - 4,964
     - 863
     - 80,434
     - +0.45
   * - 16
     - 6,680
     - 1,148
     - 108,059
     - +0.26
   * - 24
     - 9,062
     - 1,497
     - 142,297
     - +0.19

Even the deepest window leaves the partition well below 15,000 cells,
so the depth was set to 24. The full-rate operating limit then becomes
W = 11. The synthesis script of run synth-2 keeps every register, as the
sign-off RTL comparison needs, and reads 8,837 cells, 1,535 flops and
144,473 um2 for epc_pin, and 6,215 cells, 2,726 flops and 168,969 um2 for
the top's own logic. The whole block then holds about 41,600 cells
before scan, clock tree and repair, against the estimate of 71,000.

The estimate assumed more logic than the function needs. The largest
single units, the two 14 by 13 multipliers and the window's age matrix,
come to a few thousand cells per pin. The difference is recorded here
and no function was added to close it.
