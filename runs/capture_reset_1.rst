Capture write side in a short core reset
========================================

Release 3.1 (c137efa) took a measurement result into the capture buffer
at a tmu_clk edge at which the write side still saw a short core reset.
The synchroniser that brings the capture enable onto tmu_clk has no
reset, so at the second tmu_clk edge that samples core_rst_n high it
still held the enable from before the reset. ``pending`` loaded
``meas_valid`` there while the pointers were held, and at the next edge,
with the pointers released, the result was written. The empty buffer
then read one result that nobody had enabled, and every later pop was one
result behind.

Case
----

``capture_short_core_reset`` in the capture run of the project's bench:
capture enabled and every pin disabled, a result at every tmu_clk edge,
core_rst_n falling 0.5 ns after a core_clk edge and held low for four
core periods and 0.1 ns, and tmu_clk shifted so that a rising edge comes
3.0 ns before the core_clk edge that clears the capture enable. From the
first accepted cycle the case reads CAPTURE_POP and CAPTURE_COUNT in turn
for 30 cycles with rsp_ready high, then STATUS, and expects 0 from every
capture read, capture_underflow set and capture_overflow clear. It also
checks the planned alignment: the first accepted cycle, the time of the
core_clk edge and the 3.0 ns from the last tmu_clk edge before it.

On the release 3.1 RTL (``make gate-check``, four-state simulator, RTL)::

   capture: core reset of 4 core periods and 0.1 ns at 6.25 ns, a result at every tmu_clk edge
   MISMATCH gate capture_read cycle 2766: expected no edge, seen 1
   MISMATCH capture: ... at 6.25 ns: CAPTURE_COUNT read in cycle 2763 (first accepted 2754) returned 00000001, expected 0
   MISMATCH capture: ... at 6.25 ns: CAPTURE_POP read in cycle 2764 (first accepted 2754) returned a00001fa, expected 0
   capture: ... at 6.25 ns: core_rst_n low from 17172.38 ns, tmu_clk edge 3.00 ns before the enable clears, 28 of 30 reads empty, 15 pops
   BENCH FAIL
   capture: core reset of 4 core periods and 0.1 ns at 7.27 ns, a result at every tmu_clk edge
   MISMATCH gate capture_read cycle 2476: expected no edge, seen 1
   MISMATCH capture: ... at 7.27 ns: CAPTURE_COUNT read in cycle 2473 (first accepted 2466) returned 00000001, expected 0
   MISMATCH capture: ... at 7.27 ns: CAPTURE_POP read in cycle 2474 (first accepted 2466) returned a00001fb, expected 0
   capture: ... at 7.27 ns: core_rst_n low from 17881.06 ns, tmu_clk edge 3.00 ns before the enable clears, 28 of 30 reads empty, 15 pops
   BENCH FAIL

The unwanted result shows seven cycles after the first accepted cycle at
both periods. The rest of the twelve runs passed at both periods.

Mend
----

``pending`` now loads ``meas_valid & enable_sync & core_rst_n``, where
core_rst_n is the write side's copy of the core reset, which is low at
every tmu_clk edge at which the write side sees the reset. The other
tmu_clk registers of the write side that read the synchronised enable or
meas_valid were read in the RTL: ``activity`` is cleared at every such
edge, and the drop toggle already needs core_rst_n. The result register
loads meas_result at every edge that the write gate passes and is only
written to the SRAM behind a pending result. The write gate's enable is
unchanged, so it still passes the edges that the interface gives for the
capture enable after a core reset; at those edges nothing is taken. A
gate that closed at once on the reset would take the asynchronously
asserted reset into the gate cell's enable latch, so the mend stays at
the register.

The gate check's bench model predicts ``pending`` from the same terms.
With the mended RTL and the release 3.1 model the gate check failed where
the model still expected the stale result's write edge::

   MISMATCH gate capture_write tmu_clk edge at 17241.375 ns (cycle 2759): expected one edge, seen 0
   MISMATCH gate capture_read cycle 2762: expected one edge, seen 0

With both changed, all twelve runs pass at 7.27 and 6.25 ns on the RTL
(24 runs in 4.9 s), and the sign-off command's own bench passes in
Verilator (``make bench``, 17 of 17 items).

Fault
-----

tests/faults/capture_reset_take.patch puts the old line back. The sign-off
configurations of the top list it as a fault that their bench must fail.
``signoff run signoff/epc_top.toml --only faults`` passed with 5 of 5
faults caught, this one by the capture run at 7.27 ns, and run
release-3.2 caught it the same way at 6.25 ns in epc_top_160.
