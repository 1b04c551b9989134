epc_pin signed off
==================

Run pin-signoff-3 is the third whole sign-off run of the partition, on
the same routed layout as pin-signoff-1 and 2 and on the frozen RTL, with
the testbench that answers the partition's own mutant draw. It ended in
SIGNOFF PASS, and ``--record`` wrote its figures to runs/signoff.csv.

::

   PASS  mutants      2 of 2 items passed, 643 s
   PASS  drc          3 of 3 items passed, 725 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS epc_pin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The partition's draw caught 28 of 30 (bar 26) and 14 of 20 in control
logic (bar 14). The new bench sections that lifted it from 22 fill all
24 window entries, free them in scattered orders by different W, refill
them one or two at a time and let three or more edges fall due together,
and show that segment entries survive requests made in test mode. The
survivors that remain cannot reach a port: a write packet also taken as
a read inside the pin (its answer is never sampled), a deskew write flag
without reset (reloaded before the reset ends), and the idle flag's
terms (they only keep the regional gate open). Control logic sits
exactly at its bar.

All other figures are those of pin-signoff-2: setup +0.843 ns, hold
+0.028 ns, workload power 13.03 mW, static drop 0.107%, utilization
51.1%, no DRC or router violation.
