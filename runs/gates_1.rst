Regional gate closing and the surviving control mutants
=======================================================

The mutant draws of both levels left control survivors that keep a
disabled pin's regional gate open: in the top, the hold-off count of a
lane stuck (``hold[1]`` stuck at 1) and the forwarding flag inverted; in
the partition, ``busy`` or ``busy_q`` stuck high, so the pin never reports
idle. The interface document states that a disable which finds the pin
idle lets the gate pass its last edge at the end of cycle r + 2. The only
place where that shows is the partition's clk pin, and the sign-off
command does not let the testbench reach inside the design (its design
check rejects any ``dut.`` reference, and the mutant draw flattens the
design), so the testbench could not kill them.

Run gates-1 added an own check, ``make gate-check``: a testbench of its
own in tests/gates drives epc_top at its ports and counts the rising
edges at the four partition clk pins in each core cycle. For every pin
it checks the first edge at r + 2 after an enable, exactly one edge at
r, r + 1 and r + 2 after a disable of an idle pin and none for 150
cycles while the other pins take traffic and for 2,000 cycles with all
four off, and an edge in every cycle while the pin is enabled. It takes
under two seconds and runs in CI.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - RTL as committed
     - 76 passed, 0 failed: GATES PASS
   * - Hold-off count stuck (tests/faults/hold_off_stuck.patch)
     - 56 passed, 20 failed: ``GATES FAIL pin 0 enabled in cycle 119: an edge at the end of cycle r + 0``
   * - Forwarding flag inverted (tests/faults/forward_inverted.patch)
     - 60 passed, 16 failed: ``GATES FAIL pin 0 disabled while idle in cycle 250: an edge at the end of cycle r + 3``
   * - Partition busy stuck (tests/faults/pin_busy_stuck.patch)
     - fails the same way on every pin
   * - Gate closing one cycle late (scratch copy)
     - fails on every pin (1 of 150 cycles wrong)

The three patches are listed as faults in both sign-off configurations,
so every whole sign-off run plants them and requires the check to fail
(``signoff run --only faults``: 2 of 2 passed for epc_top, 1 of 1 for
epc_pin). The check runs on the RTL only, untimed, with the clock gate
modelled from the typical library. The bench itself still counts these
mutants as survivors in the draw (top 28 of 30, control 18 of 20;
partition 28 of 30, control 14 of 20, exactly at its bar).
