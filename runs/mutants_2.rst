Mutant survivors of release 1.0 and a second draw
=================================================

In the release 1.0 sign-off run the partition's control mutants stood at
14 of 20, exactly the bar of 70%. Its survivors were terms of ``busy``,
which only the partition's clk pin shows through the top's regional clock
gate, a lost reset of ``t4_write_deskew``, and a SEGMENT write that also
raises ``t4_read_segment``. Run mutants-2 drew both levels again with
another seed as a review, and answered every survivor of both draws with
a test, or with the reason why no port of epc_top can show it.

Draws
-----

The seed-2 draws ran side by side on two cores each, from the release 1.0
sources::

    signoff run signoff/epc_pin.toml --only mutants --seed 2 -j 2 --out build/signoff/epc_pin.mutants_seed2
    signoff run signoff/epc_top.toml --only mutants --seed 2 -j 2 --out build/signoff/epc_top.mutants_seed2

.. list-table:: Mutants caught, release 1.0 sources (bars 85% of all, 70% of control)
   :header-rows: 1

   * - Level
     - Draw
     - All
     - Control
     - Mutant check
   * - epc_pin
     - release-1.0 (default seed)
     - 28 of 30 (93.3%)
     - 14 of 20 (70%)
     - 375 s (release run)
   * - epc_pin
     - seed 2
     - 25 of 30 (83.3%)
     - 16 of 20 (80%)
     - 180 s, whole run 3 min 1 s
   * - epc_top
     - release-1.0 (default seed)
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 688 s (release run)
   * - epc_top
     - seed 2
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - 530 s, whole run 8 min 52 s

The partition's second draw falls below the bar for all mutants::

    FAIL  mutants      1 of 2 items passed, 180 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)

Of the 29 survivors of the four draws, three are caught by an assertion
that is still to land and six by new tests at the ports of epc_top.
Eleven show only at a partition's clk pin, where ``make gate-check``
catches them, and nine change no port at all.

Read-valid assertion
--------------------

Three survivors make a pin raise ``out_rdata_valid`` for a write: the
release draw's 23 (a DESKEW write also raises ``t4_read_deskew``) and 109
(a SEGMENT write also raises ``t4_read_segment``), and the seed-2 draw's
23, which has the same effect as the first. The response merge masks each
pin's read data by the pin that the read at stage 8 was sent to, so
``rsp_data`` never changes. They are answered by an assertion in
rtl/epc_top_response.sv, the reverse of the one that is there now. It
was tried as a concurrent assertion::

    // Check that a pin raises rdata_valid only for a read sent to it
    pin_reads_sent: assert property (@(posedge clk) disable iff (!rst_n || clear)
      (pin_rdata_valid & ~({4{stage_valid[STAGES]}} & stage_pin[STAGES])) == 4'd0);

The release 1.1 RTL patch (eco/capture_overflow_clear/rtl.patch) adds the
same condition as an immediate assertion beside the existing one, under
the same reset terms::

    assert (!pin_rdata_valid[p] || (stage_valid[STAGES] & stage_pin[STAGES][p]));

It was tried in a scratch clone of the project with only that file
changed, by ``signoff run signoff/epc_pin.toml --only bench,mutants -j 2``
and by ``--only mutants --seed 2``. All ten bench runs ended BENCH PASS.
The two mutants of the release draw failed in test=core_reset and the one
of seed 2 in test=enable, each on the new assertion::

    [265000] %Error: epc_top_response.sv:225: Assertion failed in epc_tb.dut.u_response.pin_reads_sent: 'assert' failed.

The partition's draw compiles epc_top_response.sv from the sources, so
the assertion acts there. The top's draw flattens the whole design without
its assertions, so this assertion cannot catch a mutant of the top.

Tests the ports can show
------------------------

Six survivors of the seed-2 draws change a port in a case that the bench
never builds. Each test below was added to a copy of tb/epc_tb.sv, and the
bench was rebuilt from the draw's own build command and run with the
mutant on. Every one failed, and with no mutant all ten runs passed at
both levels. The release 1.1 testbench patch carries these tests; tb/ of
release 1.0 is unchanged.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Test (run)
     - Seen with the mutant on
   * - epc_pin 17, seed 2
     - The age bit of places 12 and 22 is cleared whenever place 22 is
       taken alone
     - Hold 22 edges, take place 22 alone, and let it fall due with the
       older edge in place 12 at an equal fine code (window)
     - ``expected valid 11 type 3e, seen valid 11 type 37``
   * - epc_pin 22, seed 2
     - The age bit of places 1 and 15 is cleared when one request takes
       both
     - One request takes places 1 and 15, both due together at an equal
       fine code (window)
     - ``expected valid 11 type 2c, seen valid 11 type 25``
   * - epc_top 21, seed 2
     - Pin 3 keeps the age bit of places 11 and 20 when place 11 is
       refilled alone
     - Refill place 11 alone, due with the older edge in place 20 (window)
     - ``pin 3 vernier: expected valid 11 type 3e, seen valid 11 type 37``
   * - epc_top 10, seed 2
     - Any write to an address ending in 0xA clears pin 2's DISABLED_DROPS
     - Write time-set entries 16 to 31 while the counters hold drops, then
       read the counters (config)
     - ``read of 001a: expected 6 to 6, seen 0``
   * - epc_top 93, seed 2
     - The spacing count wraps past 511 instead of saturating
     - A request 515 cycles after one that set a spacing of 3 (spacing).
       The bench's 600-cycle gap wraps to 88 and still shows an error.
     - ``read of 0001: expected 00000001, seen 00000000``
   * - epc_top 94, seed 2
     - With the buffer empty and capture off, the read side stops and a
       reset leaves its pointer
     - Take three results, pop them, disable capture, reset the core,
       enable capture and read CAPTURE_COUNT and CAPTURE_POP (capture)
     - ``CAPTURE_COUNT 63 and CAPTURE_POP a00000d6, expected 0 and 0``

The window cases reach three of the 276 pairs of the age matrix. A sweep
over every pair would close that class but was not written.

Seen only at the clk pin
------------------------

These survivors keep a disabled pin's regional gate open: ``busy`` or
``busy_q`` held high while the pin is idle (epc_pin 30, 92, 94, 102 and 110 of the release
draw, 0 and 93 of seed 2, and epc_top 92 of seed 2), a hold-off count
that never reaches 0 (epc_top 107 of the release draw, 28 of seed 2) or
that runs 0, 2, 1, 0 instead of resting at 0 (epc_top 110 of seed 2). A
drained pin's outputs do not change while its clock runs, so only the
clk pin shows them. The gate check of run gates-1 was run on a copy of
the RTL with each change made in the module, so in every instance:

.. list-table::
   :header-rows: 1

   * - Change
     - Gate check
   * - None (release 1.0 RTL)
     - 76 passed, 0 failed
   * - ``busy`` or ``busy_q`` stuck at 1, seven changes run one at a time
       (93 of seed 2 is the same change as 110)
     - 60 passed, 16 failed each
   * - Hold-off bit 1 stuck at 1
     - 56 passed, 20 failed
   * - Hold-off count stuck at 2
     - 60 passed, 16 failed
   * - Hold-off count running 0, 2, 1, 0
     - 68 passed, 8 failed, one late edge on every pin
   * - ``busy`` without its ``in_`` terms, or without ``t4_write_deskew`` or
       ``t5_write_deskew``
     - 76 passed, 0 failed

In every failing case the pin that holds the mutant is among those
reported, for example ``GATES FAIL pin 2 disabled while idle in cycle
790: an edge at the end of cycle r + 3``.

No port
-------

The nine other survivors change no port of epc_top within the
specification.

* A flop that is never reset (epc_pin 107 of the release draw, 90 of
  seed 2, and epc_top 23). The lane holds the regional gate open from the
  first clear, so the pin's clock runs through the reset. ``t4_write_deskew``
  and ``t4_read_deskew`` reload 0 from the cleared ``in_`` registers by the
  third edge while T5 to T7 are held in reset, and ``issue_fine`` loads 0
  from the empty window at the first edge. A core reset of at least four
  core_clk cycles (interface document, Resets) always gives these edges.
* ``u_pin3.out_rdata`` never reset (epc_top 31). It reaches ``rsp_data``
  only in a cycle when a read of that pin is at stage 8, the reset drops
  every read in flight, and the register loads the cleared T8 data at the
  first edge of the reset.
* The core side's copy of tmu_rst_n with a second stage that is never
  reset (epc_top 105). It falls at the first core edge after tmu_rst_n
  instead of at once, so the read side empties one cycle later. A read
  acting at k + 1 then sees the buffer as before, which the table of
  capture reads around a tmu reset in the interface document allows,
  because the fall is asynchronous. From k + 2 on both return the empty
  response.
* ``busy`` without its ``in_`` terms (epc_pin 108 of seed 2). The lane's
  hold-off count covers the cycle in which a request sits in the pin's
  ``in_`` registers, so the gate closes in the same cycle as before.
* ``busy`` without ``t4_write_deskew`` or ``t5_write_deskew`` (epc_pin 26
  and 98 of seed 2). A pin disabled within three cycles after a DESKEW
  write can close its gate early. Without the T5 term the write still
  lands at the gate's last edge. Without the T4 term it waits in T7 and
  lands at the first edge after the pin is enabled again, before any read
  or edge can use the deskew, since requests for a disabled pin are
  dropped. The gate check disables only pins that have been idle for 100
  cycles, so it passes these too.
* The collision counter's clock gate held open (epc_top 107 of seed 2).
  Every extra edge loads the count plus 0, the value it already holds.

With the answers in
-------------------

The assertion and the new tests were put together in the scratch clone
and both draws of both levels were run again (``--only bench,mutants``,
two cores each). Every bench run passed, and no draw moved.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Release 1.0 sources
     - With the assertion and tests
     - Whole run
   * - epc_pin
     - default seed
     - 28 of 30, control 14 of 20
     - 29 of 30, control 15 of 20
     - 246 s
   * - epc_pin
     - seed 2
     - 25 of 30, control 16 of 20
     - 28 of 30, control 16 of 20
     - 281 s
   * - epc_top
     - default seed
     - 28 of 30, control 18 of 20
     - 28 of 30, control 18 of 20
     - 496 s
   * - epc_top
     - seed 2
     - 27 of 30, control 15 of 20
     - 29 of 30, control 17 of 20
     - 674 s

The remaining survivors are those seen only at the clk pin and those that
change no port.

Draws of the landed answers
---------------------------

The assertion landed in eco/capture_overflow_clear/rtl.patch and the
tests in tb.patch, and signoff/epc_pin.toml runs the partition's bench
inside the patched top and testbench. The draws of the landed sources
(the default seed from whole sign-off runs made before the release run,
seed 2 from ``--only mutants`` runs on four cores):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Default seed
     - Seed 2
   * - epc_pin (release 1.1 bench)
     - 29 of 30, control 15 of 20
     - 28 of 30, control 16 of 20
   * - epc_top_eco (release 1.1 RTL and bench)
     - 28 of 30, control 18 of 20
     - 29 of 30, control 17 of 20

Every survivor of these draws is one of the kinds above: a term of
``busy`` or a hold-off count, which only a partition's clk pin shows, a
flop without reset that the minimum reset length hides, or the collision
counter gate's extra loads. The 1.0 top (signoff/epc_top.toml) keeps the
1.0 bench and stands at 28 of 30 and 18 of 20.

Not run
-------

The assertion and the tests are not in rtl/ or tb/, so the release 1.0
sources still stand at 14 of 20 and at 25 of 30 in the second draw.
signoff/epc_pin.toml now runs the partition's bench inside the release
1.1 top and testbench, so its draws see both. The numbers with the
answers in come from the scratch clone with the concurrent form of the
assertion; the release 1.1 sign-off run gives the draws of the landed
patches. The assertion was not tried in the gate-level simulations. The
gate check has no case for a disable in the cycle after a DESKEW write.
No further seeds were drawn.
