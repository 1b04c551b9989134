Gate check in every bench run
=============================

Release 3.1 makes the testbench judge the regional clock gates. Before it,
11 survivors of the release 3.0 draws (terms of the partition's busy term,
busy_q and the lane's hold-off count) changed only when a pin's gate
closed, and the only check of the gates was a small bench of its own that
opened and closed each pin gate once.

Rules and probes
----------------

The rules were written first, into the interface document's section
Regional clock gates, in port events and cycle numbers: a pin's first
edge at the end of r + 2 after an enable, the drain terms of a disabled
pin (d + 2, the hold-off f + 6, v + 2 for an edge due on the vernier port
in cycle v, f + 11 for an overflow and for a read, f + 10 for a DESKEW
write, f + 6 for a SEGMENT write), the core reset (the edges at the end
of F and F + 1 by the rules, every edge from F + 2 to j + 3), power-up,
and the terms of the capture read and write gates. The bench model
predicts each gate's edges from them, and the bench compares every core
cycle and every tmu_clk edge of the write gate.

The sign-off command rejects a bench file that reaches inside the design::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/epc_tb.sv:246 dut.u_pin0

and a ``bind`` in a bench file fails the same item. The edges are
therefore counted by probes in tb/epc_tb_gates.sv, which make gate-check
compiles with the bench. The first probes were bound to epc_pin and to
the capture SRAM. A mutant draw with them as an extra bench failed before
any mutant, because the draw flattens epc_top with its partitions::

    ERROR mutants      0 of 1 items passed, 174 s
            error run: with no mutant on, run test=workload,gate_check of epc_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: MISMATCH gate pin0: no probe bound

The probes now bind to every clock gate cell and keep the six regional
gates by instance name (g_lane[0] to g_lane[3] u_region_gate, and the
capture read and write gates), which the RTL, the flattened design and
both netlists keep.

Rules corrected by the check
----------------------------

Two statements of the first text did not hold for the RTL, and the
interface now states what the RTL does:

- The capture read gate's activity term. The write side clears its
  activity flag at every tmu_clk edge where it sees a reset. Read as first
  written, the rule kept the read gate open three cycles past j + 3 after
  a core reset (core_reset run at 7.27 ns, F = 386, j = 391:
  ``MISMATCH gate capture_read cycle 395: expected one edge, seen 0``).
- The capture write gate after a core reset. The core reset clears the
  capture enable at the end of cycle F + 1; with the end of F or of F + 2
  the write gate's last edge came out wrong in the capture_overflow run.

Results
-------

.. list-table:: make gate-check, all 12 runs at 7.27 and 6.25 ns (four-state simulator)
   :header-rows: 1

   * - Design
     - Runs
     - Time
   * - RTL (CI), with the window coverage monitor
     - 24 of 24 passed
     - 12 s
   * - Synthesized netlists of both levels
     - 24 of 24 passed
     - 131 s
   * - Final netlists of both levels
     - 24 of 24 passed
     - 149 s

In the enable run at 7.27 ns the check judged 1,557 cycles of each gate,
with 1,260 to 1,304 passed edges per pin, and at most 4 edges per run
were left to either outcome by a crossing. The clocks were seen unknown
at exactly the first three core_clk edges in the four-state simulator, so
the check of unknown levels from the fourth edge is not empty.

Each fault below was planted in a copy of rtl/ and make gate-check ran on
it. The sign-off configurations list the same patches under [[fault]], so
every whole sign-off run plants them again.

.. list-table::
   :header-rows: 1

   * - Fault (tests/faults)
     - Runs that fail (both periods)
     - First line
   * - pin_busy_stuck.patch, busy_q stuck at 1
     - idle, enable, config, capture
     - ``MISMATCH gate pin0 cycle 290: expected no edge, seen 1``
   * - hold_off_stuck.patch, a hold-off bit stuck at 1
     - all 12
     - ``MISMATCH gate pin0 cycle 11: expected no edge, seen 1``
   * - forward_inverted.patch, forwarding flag inverted
     - idle, enable, config, capture
     - ``MISMATCH gate pin0 cycle 290: expected no edge, seen 1``
   * - hold_off_longer.patch, hold-off of 4 cycles
     - enable, config
     - ``MISMATCH gate pin3 cycle 293: expected no edge, seen 1``
   * - capture_read_held.patch, held-result term removed from the read gate
     - capture, capture_overflow
     - ``MISMATCH gate capture_read cycle 98: expected one edge, seen 0``

The hold-off one cycle longer shows only where a pin is disabled right
after a SEGMENT write, the one request whose own drain term equals the
hold-off. The enable run now has that case on every pin.

Not checked
-----------

The overflow drain term (f + 11) is modelled but can never be the latest
term, because the edges that fill the window hold their entries longer,
so no case can show it. The close of the read gate's activity term and
a tmu_clk edge that coincides with a core_clk edge are accepted either
way, as the interface allows. The check is suspended in test mode, where
every gate is open by its test enable.
