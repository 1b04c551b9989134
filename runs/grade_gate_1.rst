Placement gate of the released layout
=====================================

The grade holds every path group, before detailed routing, to a
slow-corner slack of at least 5% of 6.25 ns (0.31 ns), with scan flops,
clock gates, the 5% derates and the clock uncertainty in. The layout of
run grade-top-2, which release-2.0 rebuilds, was timed at placement
(``make pin-timing``, ``make top-timing``) with the SRAM clock offsets
that the tree builds set as planned latencies, and the top again at
global route (``make top-grt``).

::

   epc_pin, placement
   [triage] worst slack 0.435 ns, TNS 0.000 ns, hold -0.187 ns
   [triage] 4932 endpoints read, 0 within 0.31 ns (5% of the period) of failing
   core_clk       g_slot.u_datapath.segment      128   0.435
   core_clk       g_slot.u_datapath.whole         36   0.517
   asynchronous   u_window.low_is_older          276   0.953

   epc_top, placement
   [triage] worst slack 0.355 ns, TNS 0.000 ns, hold -0.539 ns
   [triage] 5261 endpoints read, 0 within 0.31 ns (5% of the period) of failing
   core_clk       u_response.stage1_data          41   0.355
   core_clk       u_request.t1_refused             2   0.459
   core_clk       u_capture.u_read.pop_data       63   0.461

   epc_top, global route
   [triage] worst slack 0.442 ns, TNS 0.000 ns, hold 0.382 ns
   [triage] 5280 endpoints read, 0 within 0.31 ns (5% of the period) of failing
   core_clk       u_request.t1_read                2   0.442
   core_clk       u_response.read_pointer          8   0.479

.. list-table:: Worst slack at the gate (ns)
   :header-rows: 1

   * - Level
     - grade-place-1 (release 1.1 sources)
     - Released layout
   * - epc_pin, placement
     - +0.181
     - +0.435
   * - epc_top, placement
     - +0.008
     - +0.355
   * - epc_top, global route
     - not run
     - +0.442

Every group meets the gate at both stages. Hold at placement is with
ideal clocks and is repaired behind the tree. After routing and
extraction the top's worst path, rsp_ready into the T1 read admission,
falls to +0.206 ns at sign-off, mostly by the hold padding that the tree
stage puts on it (grade-top-1).
