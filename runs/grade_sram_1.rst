SRAM clocks at 6.25 ns
======================

At 6.25 ns the SRAM reads leave the least room of any path, because the
macros' clock-to-output at the slow corner is 5.13 to 5.44 ns (1P) and
5.26 to 5.57 ns (2P), about 5.7 ns with the late derate. Run
grade-place-1 had the segment SRAM reads at +0.189 ns and the capture
read at +0.008 ns with ideal clocks.

Segment SRAMs (1P, in the partition)
------------------------------------

The clock tree script moved each SRAM clock pin onto a branch of its read
registers that led them by 0.3 to 0.5 ns at the tree, behind a buffer.
The buffer's own delay was not counted, so the leads at the tree came
out at 0.191 and 0.131 ns, under the plan's 0.2 to 0.3 ns. The script now
tries the branch nets nearest a lead of 0.48 ns before the buffer and
four buffer sizes in turn, and keeps the first that gives 0.2 to 0.3 ns
at the tree; it stops the flow when none does.

::

   SRAM clock: g_slot\[1\].u_sram.u_macro on clknet_10_3_0_clk behind sg13g2_buf_4 gives a lead of 0.321 ns
   ...
   SRAM clock: g_slot\[1\].u_sram.u_macro on clknet_10_5_0_clk behind sg13g2_buf_4 gives a lead of 0.267 ns
   SRAM clock: g_slot\[0\].u_sram.u_macro leads its read registers by 0.223 ns

Capture SRAM (2P, in the top)
-----------------------------

B_CLK cannot lead its read registers, because B_MEN comes from
configuration address bits registered under partition 0, about 2.1 mm
away. The pop_data registers behind B_DOUT get a leaf of their own
instead, behind buffers added one at a time until they lag B_CLK by 0.35
to 0.5 ns. Their path into the response queue pays for it.

::

   SRAM clock: 32 read data registers of u_capture.u_sram.u_macro lag B_CLK by 0.032 ns after 0 buffers
   SRAM clock: 32 read data registers of u_capture.u_sram.u_macro lag B_CLK by 0.382 ns after 3 buffers

Per-macro report
----------------

The report (``make sram-report``, in the sign-off command's timer on the
sign-off run's database and parasitics) gives these figures at 6.25 ns.
"Before" is the first routed partition (grade-route-1, release 1.1 clock
script); "after" is grade-route-2. The top's figures are from its first
routed layout, grade-top-1. A lead is the read registers' mean arrival
less the clock pin's; for the capture SRAM it is the lag of pop_data.

.. list-table::
   :header-rows: 1

   * - Macro
     - Corner
     - Lead before (ns)
     - Lead after (ns)
     - Read data setup before / after (ns)
     - Address hold after (ns)
   * - g_slot[0] 1P
     - slow
     - 0.244
     - 0.322
     - +0.395 / +0.464
     - +0.384
   * - g_slot[1] 1P
     - slow
     - 0.207
     - 0.316
     - +0.310 / +0.441
     - +0.473
   * - g_slot[0] 1P
     - fast
     - 0.095
     - 0.131
     - (setup +3.97 / +3.99)
     - +0.096
   * - g_slot[1] 1P
     - fast
     - 0.083
     - 0.129
     - (setup +3.94 / +4.00)
     - +0.147
   * - capture 2P, port B
     - slow
     - 0.17 (review's figure, B_CLK late)
     - 0.379
     - -0.18 (review's estimate) / +0.399
     - +0.542

B_MEN and B_REN keep +1.281 ns of setup at the slow corner and
+1.314 ns of hold, because B_CLK did not move. The routed leads of the
1P macros come out 0.02 ns above the 0.3 ns of the plan at the slow
corner, because the tree script judges them on estimated wires; the
block's skew limit counts them (see the flat timing of the release
run).

The first version of the report ran in the router's timer, whose
clock arrivals and hold slacks differ from sign-off's: it gave an
address hold of -0.108 ns where sign-off's timer gives +0.417 ns on the
same database. The report now runs only in sign-off's timer.
