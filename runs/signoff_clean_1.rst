Signed off from a clean checkout
================================

Run signoff-clean-1 was ``make signoff`` in a fresh clone of commit
74230d8 with an empty build folder. It synthesized both levels, laid out
the partition and wrote its views, ran the partition's whole sign-off,
laid out the top, ran the top's whole sign-off, then the project's own
checks and the hand-off views, and exited with status 0 after about 21
minutes.

::

   SIGNOFF PASS epc_pin: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS epc_top: 31 passed; not applicable: frozen, rebuilt, faults
   scan: epc_top 23 passed, 0 failed in 11 s
   flat timing: func slow: setup +0.688 ns, hold +0.166 ns, insertion up to 3.529 ns (top centre), block skew 0.503 ns, vernier spread 0.056 ns
   flat timing: func fast: setup +2.740 ns, hold +0.110 ns, insertion up to 1.436 ns (top lane 0), block skew 0.122 ns, vernier spread 0.041 ns
   idle ratio: idle: standard cells 2.122 mW, SRAMs 0.001 mW
   idle ratio: PASS, at most 15%
   utilization: PASS

Both record checks passed, so every main figure lies within 2% of
runs/signoff.csv, which the runs on this build had written. The layouts
came out as in pin-signoff-3 and top-route-2.
