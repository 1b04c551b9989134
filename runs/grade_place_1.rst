First placement at 6.25 ns
==========================

Run grade-place-1 took the release 1.1 sources, unchanged, through
synthesis and global placement at a core period of 6.25 ns (commit
d56e66c), first the partition and then the top with the partition's
views from its first routed layout (grade-route-1). Both were timed at
the slow corner with scan flops, clock gates, the 5% derates and the
clock uncertainty in, with ideal clocks. The placement gate of the grade
is 5% of the period, 0.31 ns, for every path group.

.. list-table:: Worst endpoint of each group, epc_pin
   :header-rows: 1

   * - Group
     - Endpoint
     - Slack (ns)
     - Cause
   * - asynchronous (recovery)
     - rst_n to vern_fine[14]
     - +0.181
     - 14 buffers of synthesis's reset tree across the partition
   * - core_clk
     - A_DOUT to g_slot.u_datapath.segment
     - +0.189
     - SRAM clock-to-output of 5.4 ns, no clock lead before the tree
   * - core_clk
     - u_window.due to u_window.issue_type
     - +0.304
     - issue selection through the age matrix, 22 cell levels
   * - path (scan bounds)
     - sram_write_data to scan_out
     - +39.391
     -

::

   [triage] worst slack 0.181 ns, TNS 0.000 ns, hold -0.419 ns
   [triage] 4716 endpoints read, 73 within 0.31 ns (5% of the period) of failing
   asynchronous   vern_fine                      20   0.181
   core_clk       g_slot.u_datapath.segment     128   0.189
   core_clk       u_window.issue_type            12   0.304

.. list-table:: Worst endpoints, epc_top
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
     - Cause
   * - u_capture.u_read.pop_data
     - +0.008
     - B_DOUT of the capture SRAM, 5.3 to 5.6 ns after B_CLK
   * - rsp_data (output)
     - +0.394
     - response queue read through the output budget
   * - u_request.t1_read
     - +0.429
     - req_cfg into the T1 decode
   * - u_timeset.entry
     - +0.597
     - time-set row write
   * - u_response.read_pointer
     - +0.890
     - rsp_ready into the read pointer
   * - u_accumulator.expected
     - +0.903
     - the phase loop

The recovery path and the two SRAM read paths missed the gate. The
window issue path met it at placement, but it is the one that missed
after routing: the first routed partition (grade-route-1) closed at
-0.109 ns, u_window.due[5] to u_window.issue_type[1], with six endpoints
failing by 0.38 ns in all. The following runs took each at its cause:
the reset tree in grade-reset-1, the SRAM clocks in grade-sram-1, the
window in grade-window-1 and the response count in grade-top-1.

What went unchecked here: hold, which placement times with ideal clocks
and repairs only after the tree.
