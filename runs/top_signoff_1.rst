epc_top routed and its whole sign-off runs
==========================================

Run top-route-1 took the top from placement through the planned clock
trunk, the regional gates and the local trees, global and detailed
routing, antenna repair, fill and GDS, with the four partitions as
macros from the routed partition's views (commit 0822188 holds the
flow). Two whole sign-off runs followed. The second, on views that no
longer changed during the run, is the one recorded here.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS
     - Hold (ns)
     - Notes
   * - Placement, no tree
     - +0.314
     - 0
     - -0.504
     - hold left to the tree stage
   * - Clock tree, after repair
     - +0.663
     - 0
     - +0.150
     - slow and fast corners
   * - Global route
     - +0.825
     - 0
     - +0.398
     - 3 gcell edges over the adjusted capacity, all with free tracks
   * - Sign-off, extracted, all modes and corners
     - +0.882
     - 0
     - +0.069
     - router violations 122, then 2, then 0

The top holds 11,735 cells, of them 749 antenna diodes, 1,345 hold
buffers and 326 clock delay buffers, and cells and macros use 85.9% of
its core. Workload power of the top's own cells is 10.05 mW and the
static drop 0.101% against the 1.5% limit.

The routed trunk plan (runs/excerpts/clock_trunk_plan_routed_slow.rpt
and _fast.rpt) puts the four taps at 1.83 to 1.85 ns and the gate
outputs at 2.03 to 2.05 ns at the slow corner. The partitions' registers
arrive at 3.23 to 3.47 ns, the top's at 3.28 to 3.89 ns, and the
vernier registers of all four pins within 0.046 ns of each other. The
top's registers under tap 1 spread over 0.53 ns, because the latency
match at the tree stage used estimated wires that differ from the
extracted ones by up to 0.5 ns.

The plan listed the partitions' clk pins as timing offsets (review
finding R9). With the routed partition's timing view, whose clock arcs
carry the partition's own tree, the entry matched no register and was
removed, and the flat timing of measure-1 gives the true arrival at the
vernier registers.

Lines from the second run (runs/excerpts/epc_top_full_2.txt has all)::

   pass   slack        45/45
   pass   clocks       13/13
   fail   drc          3/4
            fail rule/metal1_pin_Offgrid 4096 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid'
            at (2640.48, 530.38) in epc_top
   error  lvs          11/12
            error inside/epc_pin nothing shows that this macro is clean
   fail   bench        13/15
            fail run/test=capture BENCH FAIL, after: MISMATCH capture: pop in cycle 1065 freed a place
            for the result sampled 1.11 tmu cycles after it acted, expected two to three

The bench, coverage, mutants and gate simulation failures come from the
testbench as it was then, which checked the specification's earlier
wording of the capture timing and a counter clear; the bench now passes
on the RTL (bench-1). The DRC markers lie inside the partitions only and
the partition's own DRC passes on its GDS, so their cause sits in how
the partition's GDS enters the top's, which was not found in this
session. The LVS and levels items wait for a partition run that passes
on the same GDS. The top's layout predates the last RTL change (the
capture write gate, commit 9647be7), so the next top run starts from
synthesis.

.. image:: images/epc_top_routed.png
