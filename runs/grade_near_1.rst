Near paths at 6.25 ns
=====================

The review of the grade named four paths that would come near at
6.25 ns, each estimated as release 1.1's sign-off slack at 7.27 ns less
1.02 ns. The table gives each path's slack in the layout of run
grade-top-2 (the layout that release-2.0 rebuilds), from the sign-off
command's database and parasitics at the slow corner, timed in a session of
sign-off's timer with the committed constraints at 6.25 ns.

.. list-table:: Slow corner, setup (ns)
   :header-rows: 1

   * - Path
     - Review's estimate
     - grade-top-2
     - What moved it
   * - Phase loop: time-set entry to the accumulator's spacing check
     - +0.10
     - +0.895 (u_timeset.entry[1] to u_accumulator.expected[5])
     - synthesis and the repairs worked to 6.25 ns
   * - rsp_ready into the response read pointer
     - +0.02
     - +0.400 (and +0.410 into the queue count)
     - both next counts formed ahead of rsp_ready (design review H4)
   * - req_data into the T1 registers
     - +0.31
     - +1.040 (req_data[1] to g_lane[0].u_lane.t1_edges[1])
     - synthesis and the repairs worked to 6.25 ns
   * - Partition rst_n recovery
     - +0.11
     - +0.571 (rst_n to u_window.first[18], epc_pin_160)
     - reset tree built from the placed loads (grade-reset-1)

A path the review did not name is now the top's worst: rsp_ready into
u_request.t1_read, the read admission of the T1 stage, with +0.206 ns.
It carries 0.33 ns of hold padding that the flow's hold margin for the
SRAM inputs puts on the port's path (grade-top-1 describes the trial
that took the margin down and was dropped). It had +0.429 ns at
placement, above the grade's gate of 0.31 ns, and passes at sign-off.

``make near-paths`` reports these paths from a sign-off run's database
and parasitics (MEASURE_PERIOD and TOP_SIGNOFF_RUN choose the grade and
the run), and ``make signoff`` runs it at both periods.
