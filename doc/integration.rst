Integration notes
=================

These notes are for the chip team that places Tonga-EPC. The chip holds
two instances, one for each group of four tester channels. Each instance
is a hard block, epc_top, with its own power grid and clock trunk.

Placement
---------

The block is a 2.5:1 rectangle. Its north edge faces the vernier delay
lines, which abut it, and carries each pin's vern ports above that pin's
partition. The south edge faces the sequencer and carries the request and
response streams. core_clk, scan_clk, core_rst_n, test_mode, scan_en and
the scan ports enter at the southwest corner, next to the chip's clock
pad. tmu_clk, tmu_rst_n and the meas ports enter at the south end of the
east edge.

Signals route on Metal1 to Metal5 inside the block. TopMetal1 and
TopMetal2 carry power, and the block's supply pins are its TopMetal2
straps. Route nothing over the block on Metal1 to Metal5.

Clocks and resets
-----------------

core_clk must come from the chip's clock pad with the insertion that the
block's budgets assume: the port budgets below count from the mean arrival
of core_clk at the block's registers, which is about 3.3 ns after the
port at the slow corner. tmu_clk is asynchronous to core_clk, and no path
between them needs a chip-level constraint beyond the block's own.

Both resets may be asserted at any time. core_clk must keep running for at
least four cycles while core_rst_n is low, and tmu_clk likewise while
tmu_rst_n is low, because registers that drive SRAM inputs and clock-gate
enables clear at a clock edge. The first request accepted after a core
reset is the one sampled at the third rising edge that samples
core_rst_n high, as the interface document gives.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Drive or load
   * - req_valid, req_cfg, req_data, rsp_ready
     - core_clk
     - input delay at most 3.3 ns
     - sg13g2_buf_2
   * - rsp_valid, rsp_data
     - core_clk
     - output delay at most 3.3 ns
     - 20 fF
   * - vernP_valid, vernP_type, vernP_fine
     - core_clk
     - output delay at most 2.6 ns
     - 10 fF
   * - meas_valid, meas_result
     - tmu_clk
     - input delay at most 10 ns
     - sg13g2_buf_2
   * - scan_in, scan_out
     - scan_clk, shift mode
     - 10 ns in and out
     - sg13g2_buf_2, 20 fF

Minimum input and output delays are 0 ns. In functional mode, hold
test_mode and scan_en at 0. The scan ports are then bounded only by one
scan clock period, because scan_en keeps them off every functional path.

Test
----

The block has 22 scan chains of at most 600 flops each. Chains 0 to 5
run through the top's own registers, and chain 6 + 4p + c is chain c of
pin partition p. Shift with test_mode and scan_en at 1 and scan_clk at up
to 25 MHz. The SRAMs are deselected in test mode. Their BIST ports are
tied off.

Views
-----

``make handoff`` writes the block's views into build/handoff: the GDS,
the LEF abstract, Liberty timing views and parasitics (SPEF) at the
slow, typical and fast corners (each corner in a session of its own),
the gate-level netlist and the constraints of the func and shift modes.
The partition's own views (LEF and Liberty at each corner) are built by
``make pin-final pin-views``. Figures that rest on the SRAMs' Liberty
models are estimates of the kit's memories.

The clock trunk plan, with tap points, gate locations and latency per
region at both corners, and the measured insertion and skew per region
are kept with the run records in runs/excerpts.
