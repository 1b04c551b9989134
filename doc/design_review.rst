Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from a reading of both. Each
row gives a case that broke the plan as first written, how serious it
was, the fix now in the specification, and the test or run that covers
it. Runs named here are testbench runs (``+test=NAME``) unless stated
otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A packet enables pin 2 and an edge request follows in the next
       slot. With the enable written at the forwarding stage and one more
       flop ahead of the latch-based gate, the gate's first edge comes one
       cycle after the request should enter the pin, and the edge is
       lost uncounted. Moved one stage earlier, a disable right after an
       edge stops the clock while the edge is still in flight.
     - high
     - The enable is decoded at T2 and written into the register beside
       the gate, the forwarding mask acts at T3, and the gate closes only
       once the pin reports idle and a hold-off in the top has covered
       requests between T3 and T4.
     - enable (access in the slot after an enable, disable right after
       an edge and after a segment read, both orders)
   * - R2
     - Gate-enable flops on the ungated tap see the clock at about
       2.1 ns while all other flops see it at about 3.4 ns, a block-wide
       skew of 1.3 ns against the 0.8 ns limit.
     - high
     - No flop on an ungated tap. Each enable register sits beside its
       gate on a leaf of the top's balanced tree, and the gating check
       keeps about 5 ns of slack after the 1.3 ns below the gate.
     - Flat timing, skew per region at both corners; gating slack in the
       sign-off timing check, func mode
   * - R3
     - The tmu_clk gate's enable came from a core register through a
       single tmu flop. A write at the wrong phase can leave it
       metastable and cut a pulse to the write pointer and SRAM port A.
     - high
     - A two-flop synchroniser on ungated tmu_clk drives the gate enable.
       Capture enable and disable act two to three tmu cycles after the
       write.
     - Sign-off crossings check; capture (enable and disable while
       results arrive)
   * - R4
     - A deskew of 8192 fine units gives every edge W = 8. At two edges
       per cycle the window then needs 18 entries against 16, delivers
       1.78 edges per cycle and drops one edge in nine.
     - medium
     - The specification states 2(W + 1) <= EPC_WINDOW_DEPTH as the
       full-rate limit. The workload runs at the largest W that the depth
       sustains.
     - workload (FIGURE edges_per_pin_cycle); window (overflow beyond the
       limit)
   * - R5
     - The core reset port is sampled high at edge k and the synchroniser
       releases after edge k + 1, so a request at k or k + 1 is lost. A
       lost read shifts every later response onto the wrong read. The tmu
       reset drops measurements the same way.
     - medium
     - The interface document gives the first accepted edge, e2, for
       ``req_`` and for ``meas_``.
     - core_reset and tmu_reset (access at e1 ignored, at e2 accepted)
   * - R6
     - The plan registered every pin input at the partition's south edge
       and also placed the address registers in the band between the
       stacked SRAMs, at least 119 um further north. Both cannot hold
       without a stage that would make L = 12.
     - medium
     - The address-forming inputs are registered in the SRAM register
       band, and the partition's input budget covers the route.
     - Placed timing of epc_pin; the bench's latency assertion (L = 11)
   * - R7
     - The capture SRAM's port A and port B pins interleave along the
       whole 702.8 um pin edge, so separate register areas for the two
       ports cannot be built, and pin 3's request ports had only about
       47 um of south edge beside the SRAM.
     - medium
     - One register band along the SRAM pin edge for both ports, both
       local trees rooted at its middle, and pin 3's request ports west
       of the SRAM.
     - Floorplan check script in CI; placed timing of the capture path
   * - R8
     - The partitions hold only about two thirds of the flops. With T1 to
       T3 and the response queue ungated, about 82% of core_clk flops are
       gated against the 90% target, and the ungated flops take 8 to 10
       points of the 15% idle budget.
     - medium
     - T1 to T3 are gated on req_valid and the stage valids, and the
       response queue words on their write enables.
     - Gated-share script on each netlist; idle ratio script
   * - R9
     - At the top each partition is a macro whose clk pin is about 1.0 ns
       earlier than its registers. The vern ports are timed from that pin,
       so the port registers would appear 1.0 ns from the mean against
       the 0.5 ns that the clocks check allows with macros.
     - medium
     - The top lists the four partition clk pins as timing offsets with
       that reason, and flat timing gives the true arrival at the vernier
       registers.
     - Whole sign-off run of epc_top (top-route-1): with the routed
       partition's timing view the offset entry matched no register and
       was removed, so the finding's premise did not hold for the final
       views; flat timing (measure-1) puts the vernier registers of all
       pins within 0.054 ns at the slow corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset that falls just before a clock edge clears the
       registers that drive the segment SRAMs' address and controls
       between edges, and can catch a regional gate's latch closing, so
       a stored segment entry can be overwritten. The user then enables
       the pin again without reloading the table and the edges of that
       segment are misplaced. Simulation of the RTL does not show it.
     - high
     - Registers that drive an SRAM input or a clock-gate enable, and the
       registers that feed them, have no asynchronous clear. They are
       cleared at a clock edge, so a reset never changes an SRAM pin or a
       gate enable between edges. In shift mode the segment SRAMs are
       deselected.
     - core_reset (tables read back after a reset in mid-traffic); a
       netlist check that no SRAM input or gate enable is reached from a
       flop with an asynchronous clear
   * - S2
     - The user disables capture with 40 results stored and then pops
       them. The capture path's core_clk gate has closed, so the pops
       cannot move the read pointer. A pop just before the disable loses
       its clock mid-read, and a result taken on the last tmu edge gets no
       edge for its SRAM write.
     - high
     - A disable stops only new results. The tmu_clk gate stays open
       until the last write, and the core_clk gate until the buffer is
       empty and no write or pointer crossing is pending. Reads while the
       gate is closed are answered from ungated logic.
     - capture (pops after a disable return the stored results)
   * - S3
     - A result that arrives at a full capture buffer was not defined.
       Dropping it and overwriting the oldest give different pops, and no
       status bit tells software that a result is missing.
     - medium
     - The result is dropped, stored results are kept, and a sticky
       capture_overflow bit, readable on core_clk, is set. Full is decided
       on the write side from the synchronised read pointer.
     - capture (fill to 256, one more, first pop returns result 1)
   * - S4
     - Three edges of one pin fall due in one cycle, with fine codes 900,
       100 and 500 from the oldest to the newest request. "A third due
       edge is dropped" can drop the largest code or the newest edge, and
       the collision count is 1 either way.
     - medium
     - The two oldest due edges survive, the older request first and then
       the lower slot, and are then sorted by fine code. Every other due
       edge is dropped and counted.
     - window (three and more edges due in one cycle, replayed from the
       model)

Review after the first sign-off
-------------------------------

After both levels had passed their whole sign-off runs, a reading of
what had landed found the faults below. Each was fixed at its cause
with the reason named in the commit.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The floorplan scripts derived each outline again from every
       synthesis, so a later netlist could grow the block silently, and
       the utilization script accepted 49% to 55% against a stated 52%.
     - medium
     - The outlines at RTL freeze (epc_pin 686.40 x 850.50 um, epc_top
       2826.24 x 1130.22 um) are fixed inputs of the floorplan scripts,
       which stop when a netlist would need more. The die areas are goals
       of the limits. Utilization is held to 51% to 53%.
     - The sign-off goals check (die_area_um2) on both levels; the
       utilization script, seen to fail on the placed partition (49.2%)
   * - C2
     - The capture SRAM's write clock hung on the write gate's output,
       1.33 ns ahead of the registers that drive its port, so tmu_clk
       spread over 1.42 ns at the slow corner against the 0.8 ns
       block-wide skew, which holds for every clock.
     - high
     - A_CLK stays a leaf of the gate's tree, and a hold uncertainty of
       0.2 ns on the pin in the flow constraints makes the repair pad the
       port's inputs for its 0.9 ns hold time. Flat timing bounds the
       skew of every functional clock at both corners, SRAM clock pins
       included.
     - Flat timing (per-clock skew; seen to fail at 1.29 ns on a copy
       with the pin moved back); the SRAM clock check in the tree stage;
       top-route-3
   * - C3
     - The core-to-tmu pointer crossing was bounded by 20 ns. The read
       pointer can change in successive 7.27 ns core cycles, so a tmu
       sample could see a bit of the second change without one of the
       first, a value that is neither pointer.
     - medium
     - Every pointer bit and flag into a first synchroniser stage is
       bounded by 7.27 ns in both directions, the launching period of the
       read pointer and the shorter period for the rest.
     - The sign-off timing and exceptions checks, func mode
   * - C4
     - After a tmu reset, CAPTURE_COUNT and CAPTURE_POP could return any
       value for one tmu cycle plus three core cycles; a count of 12 was
       read with at most 11 results held, so software could pop a result
       that was never written.
     - medium
     - The read side reads empty from the core cycle after the reset is
       seen until its core-side copy is released. The interface document
       gives the cycles (k, k + 1 and k + 2 after the fall), and the
       model follows them.
     - tmu_reset (a capture read in every cycle around six resets in
       mid-traffic, at six phases); the model test of the same cycles
   * - C5
     - From an all-unknown start a gate-level idle run read STATUS with
       an unknown bit after reset.
     - medium
     - The unknown bit was capture_overflow (bit 3), not spacing_error,
       from four-state pessimism at a clock gate whose enable depended on
       its own register. Commit 9647be7 had already opened that gate
       through reset. The four-state check now runs the routed netlists
       of both levels, compares every read strictly and names unknown
       bits.
     - Four-state check (xprop-1: fails on the rebuilt netlist before
       9647be7 and on the current one with the gate's reset term tied
       off, passes on the current netlists)
   * - C6
     - Two control mutants (the hold-off count stuck and the forwarding
       flag inverted) keep a disabled pin's regional gate open forever,
       which the specification does not allow, and survived the draw.
     - medium
     - The interface document states the closing cycle of a gate whose
       pin is already idle. The testbench may not reach inside the
       design, and the effect shows only at the partition's clk pin, so
       an own check probes the four clk pins around the bench's enables
       and disables.
     - Gate check (own, gates-1), with the three mutants planted as
       faults in every whole sign-off run
   * - C7
     - The sign-off antenna check does not see nets that cross a
       partition's edge, and the kit's deck passes most of them because
       it counts a driver that only a higher metal joins.
     - medium
     - A stricter form of the kit's deck, derived at run time, runs on
       the top's GDS. The diodes that the top places beside each
       partition input and each gate that a partition drives hold every
       ratio under the limit.
     - Antenna check (own), antenna-1
   * - C8
     - Layout stages followed file dates, so a fresh checkout with a
       restored build folder laid everything out again, and a changed
       script that was not listed could be missed.
     - low
     - Every stage of both levels, the views and the own checks depend
       on a stamp of the sums of every input they read and of the
       command words that shape them.
     - stamps-1 (touching every file redoes nothing; a one-line change
       redoes that stage and the later ones)

Review of release 1.0
---------------------

A reading of release 1.0 (decd60f) against the requirements found the
gaps below. None changed the released layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The idle ratio was measured at the typical corner only (3.57%),
       while every target that names no corner holds at the slow corner.
     - medium
     - The idle ratio check simulates once and times both runs at the
       slow, typical and fast corners, and judges the slow one.
     - measure-3: 3.49% slow, 3.57% typical, 3.62% fast; the check
       fails with a limit of 3%
   * - D2
     - The IR drop was given as one figure per level, while the
       requirement bounds each rail at 3%, shared as 1.5% per level.
     - low
     - VDD and VSS of each level come from the sign-off reports, and an
       own check sums the two levels per rail.
     - measure-3: VDD 0.214%, VSS 0.163% over both levels
   * - D3
     - The typical corner's Liberty view was not compared with flat
       timing.
     - low
     - The port comparison of the hand-off covers the typical corner.
     - handoff-2: every typical arc within 4.7 ps
   * - D4
     - The README named a tag that the landed repository does not hold.
     - low
     - Releases are named by commit.
     - README
   * - D5
     - epc_pin's control mutants stood at 14 of 20, the bar itself.
     - low
     - The release 1.1 RTL checks that a pin raises rdata_valid only for
       a read sent to it, and the 1.1 testbench adds port tests for six
       survivors of a second draw. The busy and hold-off terms show only
       at a partition's clk pin, which the gate check probes. Lost resets
       hidden by the minimum reset length and five others change no port.
       epc_pin is judged with the 1.1 top and testbench around it.
     - mutants-2 (every survivor of four draws answered); the draws of
       release-1.1
   * - D6
     - Stages followed the project's files, but not the installed tools
       or the kit.
     - low
     - Each stamp holds the version line of every tool that its stage
       runs and the sums of the kit files that it reads.
     - stamps-2: a changed line of one tool redoes exactly the stages
       that run it

Review of the release 1.1 change
--------------------------------

The plan of release 1.1 makes capture_overflow read, write 1 to clear,
through a drop toggle on tmu_clk, the existing two-flop synchroniser and
an edge detector with a sticky bit on core_clk. A review of that plan
found E1. The other rows were found while the change was built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The toggle is at 1 and bit 3 has been cleared. A core reset of the
       minimum four core cycles, cleared the toggle at the next tmu_clk
       edge if the toggle followed either reset, and its 0 reached the
       detector after the core side's hold had ended, so bit 3 was set
       with nothing dropped. A slower tmu_clk widens the miss.
     - medium
     - The toggle is cleared by tmu_rst_n alone and holds while the core
       reset is seen on the tmu_clk side. Bit 3 is a core_clk register
       cleared by either reset.
     - Testbench run capture_overflow: twelve core resets of exactly four
       core periods at five tmu and core phases, at tmu_clk periods of
       20 ns and 31.7 ns. It fails on a copy with the first scheme (244
       checks, first at 31.7 ns, tmu phase 0.01), run tb-1.1
   * - E2
     - While the tmu_clk side sees a core reset, the write pointer is
       held at 0 and the read pointer's clear is still crossing, so full
       can be judged against a stale pointer and a result counted as a
       drop during the reset.
     - medium
     - The same hold as E1: the toggle moves only while no core reset is
       seen on the tmu_clk side.
     - The two E1 cases in which results are dropped up to the reset;
       they fail on a copy whose toggle moves during a core reset, run
       tb-1.1
   * - E3
     - A drop sets bit 3 one core cycle later than the 1.0 flag reached
       STATUS, because the sticky bit is a register behind the detector.
     - low
     - The interface document states the cycles relative to the first
       core_clk edge after the judging edge (q + 2), and a read four or
       more core cycles after the judging edge sees the drop.
     - The capture_overflow run's sweep (96 drops at eight core phases,
       clears from q - 2 to q + 3) and the capture run; a copy that sets
       the bit one cycle later fails both, run tb-1.1
   * - E4
     - The synchroniser's last stage sits on a local clock net that
       already has eight sinks, the library's fanout limit, so the new
       flops could not join it.
     - low
     - The ECO script takes the local clock net of the nearest capture
       read register with room for two more sinks (the pointer clear's).
     - eco-1 (the electrical check's fanout items pass)
   * - E5
     - The first ECO placement put the STATUS clear gate at the centroid
       of inputs 900 um apart and the sticky bit 700 um from the reused
       gates. The path from the address registers to the sticky bit
       kept 0.596 ns of slack with a 1.66 ns slew on one net.
     - low
     - The core side stands beside the reused gates and the pointer
       clear, on that register's clock, and the clear gate stands at the
       STATUS write strobe with twice the drive.
     - eco-1: the ECO's worst setup slack equals release 1.0's
       (+0.842 ns)
   * - E6
     - The detector ignores changes of the toggle while the read side's
       hold lasts. No reset of legal length shows this at the ports: the
       clear of a tmu reset crosses long before the hold ends, and a core
       reset never moves the toggle. A copy without the mask passes every
       run.
     - low
     - None. The mask stays as a guard against a reset shorter than the
       minimum, which the interface does not allow.
     - Nothing at the ports; listed as a weakness of the bench
   * - E7
     - The 1.0 testbench logged each measurement time through $realtime
       inside an assignment pattern, which Verilator truncates to whole
       nanoseconds, so capture windows with a 0.05 ns margin were judged
       on times up to 1 ns early.
     - low
     - The 1.1 testbench takes the time through a variable. The 1.0 tb/
       keeps the defect.
     - Every 1.0 run passes with the exact times, run tb-1.1
   * - E8
     - The minimum reset length, stated as four cycles, could be read as
       four rising edges, about three periods, under which E1's first
       scheme fails over a much wider range of phases.
     - low
     - The interface states four periods of the reset's own clock.
     - The E1 cases use exactly four periods

Review of the release 2.0 plan
------------------------------

Release 2.0 adds the 160 MHz grade: the release 1.1 function laid out
once at 6.25 ns and signed off at 6.25 ns against the grade's limits and
at 7.27 ns against the requirements'. The plan of the grade was reviewed
against the budgets at 6.25 ns and against signing one layout off at two
periods, from the requirements, the plan, the released specification,
model, testbench and constraints, the kit's SRAM Liberty and release
1.1's sign-off reports. Rows G1 to G4 are that review's. Rows H1 to H7
are faults found while the grade was built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan offered to keep the window entries in fine-code order so
       that issue becomes a short pick. Request A in cycle r has W = 2
       and fine code 900, B in r + 1 has W = 1 and 500, C in r + 2 has
       W = 0 and 100, all due in cycle r + L + 2. The specification
       issues B in slot 0 and A in slot 1 and drops C. A pick by fine
       code issues C and B and drops A.
     - high
     - The two oldest due edges leave by the age matrix, as before, and
       are put in fine-code order between themselves. Next cycle's first
       and second picks are computed from a registered flag of the edges
       due in the cycle after next and from this cycle's inserts with
       W = 0, and registered, so issue starts from registers.
     - Bench run window (three edges due together) at 6.25 and 7.27 ns
       in release-2.0. The issue registers keep +2.97 ns at 6.25 ns and
       the new pick registers +0.87 ns (grade-window-1), against
       -0.109 ns before. A comparison test runs the window cycle by cycle
       against the release 1.1 window on random inserts
   * - G2
     - The plan led every SRAM clock by 0.2 to 0.3 ns. For the 2P macro,
       B_DOUT into pop_data has -0.18 ns at 6.25 ns with B_CLK 0.17 ns
       after the registers, and its read enable B_MEN, from address bits
       registered 2.1 mm away, has +0.58 ns. Leading B_CLK by 0.37 to
       0.47 ns leaves B_MEN +0.11 to +0.21 ns, under the 5% floor.
     - medium
     - The 1P clocks lead their read registers by 0.2 to 0.3 ns at the
       tree. The capture read data registers get a leaf of their own,
       delayed until they lag B_CLK by 0.35 to 0.5 ns. A per-macro report
       gives clock-pin arrival against the read registers and the slacks
       of read data, address and enables at both corners.
     - SRAM report of release-2.0 at both periods and corners;
       signed-off setup and hold at 6.25 ns (grade-sram-1)
   * - G3
     - At depth 24 full rate needs W of at most 11, corrected delays
       under 12 periods: 87.2 ns at 7.27 ns but 75.0 ns at 6.25 ns.
       Edges corrected to 80 ns at two per cycle need 24 entries at
       7.27 ns and 26 at 6.25 ns, where they are dropped.
     - medium
     - The specification and the integration notes give the reach in ns
       for each grade.
     - Model tests at both periods with edges corrected 0.01 ns under
       and over each grade's reach, and at 80 ns: full rate with no
       overflow under, 28 overflows per pin over
   * - G4
     - The crossing and reset bounds were written as set_max_delay 7.27.
       At 6.25 ns the read pointer steps 0, 1, 2 (Gray 000, 001, 011) on
       successive core edges; bit 0 takes 7.0 ns, bit 1 0.5 ns, and a
       tmu sample at 6.8 ns reads 010, so the write side sees an entry
       that is not free.
     - low
     - Every bound derived from the core period takes it from the same
       variable of the constraints, and a Gray pointer's bound never
       exceeds its launching clock's period.
     - The crossings check of epc_top_160 in release-2.0; the settings
       check in CI holds every crossing and reset bound at or below the
       grade's core period, and fails on a copy with a fixed 7.27 ns
       bound at 6.25 ns
   * - H1
     - Synthesis builds the partition's reset fanout tree before
       placement, and the repairs strung buffers along it. At 6.25 ns
       the recovery path from rst_n to the vernier registers ran through
       14 buffers with +0.181 ns at placement.
     - medium
     - A hook ahead of the placement repair takes synthesis's reset
       buffers down, and the repair builds the tree from the placed
       loads.
     - grade-reset-1: +1.15 ns at placement through 7 buffers, +0.437 ns
       signed off at 6.25 ns
   * - H2
     - The partition's flow bounds scan_in by a path delay alone and never
       pads the chain heads, while shift mode checks their hold from the
       mean clock arrival. One layout at 6.25 ns missed it by 0.015 ns at
       the fast corner.
     - low
     - The partition's flow constraints time scan_in for hold from
       0.1 ns below the mean arrival.
     - Shift-mode hold of epc_pin_160 and epc_pin at the fast corner in
       release-2.0
   * - H3
     - The segment SRAMs' clock tap was chosen to lead by 0.3 to 0.5 ns
       before its buffer, whose own delay took the leads down to 0.131
       and 0.191 ns at the tree.
     - low
     - The tree script tries the taps and four buffer sizes until the
       lead lands in 0.2 to 0.3 ns, and stops the flow when none does.
     - grade-sram-1 and the SRAM report of release-2.0
   * - H4
     - rsp_ready reached the response queue count through nine cells,
       the top's closest path after the tree at 6.25 ns (+0.221 ns).
     - low
     - Both next counts are formed from registers ahead of rsp_ready,
       which only selects one.
     - Bench at both periods; the top's setup slack in release-2.0
   * - H5
     - The window's registered picks add about 70 flops and 8,600 um2
       to the partition, and its netlist needs more than the fixed
       outline at 52%, so the outline script stopped.
     - low
     - The outline stays as released. The script warns, and the final
       utilization is judged against the project's band.
     - Utilization in release-2.0
   * - H6
     - The first SRAM report ran in the router's timer, whose clock
       arrivals and hold slacks differ from sign-off's (an address hold
       of -0.108 ns where sign-off has +0.417 ns).
     - low
     - The report runs in sign-off's timer on each sign-off run's
       database and parasitics.
     - grade-sram-1
   * - H7
     - The hand-off constraints are the committed constraints with the
       clock arrivals resolved, and kept the read of EPC_CORE_PERIOD, so
       a chip team would have needed the variable to time the block. The
       view check that evaluates only the clock definitions stopped on it.
     - low
     - The hand-off writer sets the period as a number and refuses any
       line that still reads the environment; each grade's set is
       written with its own period.
     - make handoff and make handoff-137 in release-2.0

Review of release 2.0 and of the release 2.1 plan
-------------------------------------------------

Release 2.1 is a base revision of release 2.0 for production: the same
function, cycles, pins, outline, die areas, partition places, grid and
grades, with spare cells at both levels, the top's clock taps given by
logic group, and a margin on the antenna repairs. A reading of release
2.0 (9bf7d08) with one make signoff from a clean checkout found rows V1
to V4. The plan of release 2.1 was reviewed from the requirements, the
whole plan, and release 2.0's README, release record, trunk plan, flat
timing by region, SRAM report and utilization, with the kit's cell
areas; rows H1 to H3 are that review's. Figures are at 6.25 ns and the
slow corner from run release-2.1 unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Release check: make signoff from a clean clone of 9bf7d08 passed
       with the release bars for all four configurations, and every
       figure of the README and the release record equalled that run's.
     - none
     - Nothing to fix.
     - release-2.0
   * - V2
     - Block-wide core_clk skew was 0.768 ns against 0.8 ns. The latest
       sink, a lane 3 register, hung from tap 1's tree of 2,488 sinks;
       the capture read data leaf lagged B_CLK by 0.35 to 0.5 ns; the
       segment SRAMs' clock pins, led by design, were the earliest.
     - medium
     - Taps by logic group, a centre tap for the centre cluster, lane 3
       held near its tap, B_CLK led by the tree with its read registers
       on an ordinary leaf (rows H1 and H3).
     - Flat timing and the clock goal report at both periods in
       release-2.1: skew 0.705 ns, latest sink 3.927 ns; eight trial
       layouts in grade-tap-1 to grade-tap-8
   * - V3
     - The top's worst antenna ratio was 198.2 against 200, on nets that
       cross a partition's edge, which leaves a metal-only change on
       such a net no room.
     - medium
     - Both levels' antenna repairs keep 10% below the rules.
     - The strict antenna check (make antenna) on the merged top in
       release-2.1
   * - V4
     - The window comparison test builds the release 1.1 window from an
       earlier commit, so it fails in an export of the files without
       their history.
     - low
     - It still fails loudly there; the README's test section says that
       the test command needs a clone with its history.
     - The README
   * - H1
     - The plan gave each top register the tap of its quarter of the
       strip. The quarter boundary runs through the centre cluster, so a
       single-cycle path such as the phase loop would launch on one tap
       and capture on the next and lose 0.05 to 0.27 ns of common-path
       credit.
     - medium
     - Taps by logic group: g_lane[i] on tap i, the centre cluster whole
       on one tap (a centre tap at the trunk's centre), no single-cycle
       loop split. A report lists every register-to-register path whose
       ends hang from different taps, with its data delay, against 60%
       of the period.
     - make cross-tap at both periods in release-2.1; the top's signed
       setup at 6.25 ns. The rule is not met: 347 top paths take more
       than 3.75 ns at 6.25 ns (41 over 4.362 ns at 7.27 ns), among
       them each lane's first edge stage into the other lanes' collision
       counters and the configuration into the lanes' counters. The
       report lists them and does not fail the run.
   * - H2
     - The plan counted 8 groups as 0.56 points of partition
       utilization; they are 0.37 points, and 8 groups leave about
       245 um, not 200 um, between a row point and a group.
     - medium
     - 12 groups in the partition, and at the top as many as the same
       rule needs (20 and the tmu group). Each group has four tie-low
       cells, since the kit limits every output to a fanout of 8.
     - The spare check in CI on the placed partition and in make
       signoff on both routed levels: largest distance 179.0 um
       (partition) and 173.1 um (top); utilization 52.9% with the spares
       and 52.3% without them
   * - H3
     - The plan registered the capture SRAM's read enables beside the
       macro, an RTL change, with the release 2.0 lag as fallback; the
       fallback misses every goal.
     - medium
     - The clock tree leads B_CLK first; the enables are registered only
       if their routed slack with the lead falls below 0.31 ns. The
       fallback is removed.
     - SRAM report at both corners and periods in release-2.1: B_CLK
       leads its read registers by 0.225 ns, enables +0.604 ns, read
       data +0.236 ns, so the enables stay as they are

Review of release 2.1 and of the release 2.2 plan
-------------------------------------------------

Release 2.2 adds CONTROL bit 5, spacing_check_off, as a metal-only
change of the routed release 2.1 top with its spare cells. A reading of
release 2.1 at 740dc17 with one make signoff from a clean checkout found
rows W1 to W4. The plan of release 2.2 was reviewed from the
requirements, the whole plan, the released interface, configuration,
accumulator, request and top RTL, the integration notes' spare section,
release 2.1's record, flat timing by region, spare list and README, and
the sign-off command's notes on frozen checks and ECOs. Rows J1 to J3
are that review's. Figures are at 6.25 ns and the slow corner unless a
row says otherwise. Runs eco-1 to eco-5 are the ECO's runs on the
release 2.1 layout, and run release-2.2 is make signoff from a clean
checkout of e272b4b (runs/release_2_2.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Release check: make signoff from a clean clone of 740dc17 with an
       empty build folder and the locked limits beside it passed in
       69 minutes with the release bars for all four configurations,
       every own check passed at both periods, and every figure of the
       README and the release record equalled that run's.
     - none
     - Nothing to fix.
     - release-2.1
   * - W2
     - The idle ratio rose from 3.68% in release 2.0 to 5.31% at 6.25 ns,
       because the 138 spare flops (42 at the top, 24 in each partition)
       and the top's latency padding ahead of the regional gates switch
       while every gate is closed. It is far inside 15%, and a metal-only
       release can move neither.
     - low
     - make idle-ratio splits the idle run's standard-cell power into the
       spare flops of both levels, the padding buffers
       (clock_delay_tap_*) and the rest, so that a later base revision
       knows what moving the padding below the gates would save.
     - idle_split.tsv of make idle-ratio at both periods in the release
       run, and the release record
   * - W3
     - The top's worst path at 6.25 ns, rsp_ready into the response
       queue's count, has +0.101 ns and reached it only after routing
       (+0.262 ns at global route). A change that reroutes a neighbour
       or a clock trunk can take it, or the top's worst hold
       (+0.051 ns), below zero.
     - medium
     - The ECO routes its changed nets alone, with every other net held
       2 um from every held wire and outside a blockage ring round every
       held clock wire, and both paths are given before and after.
     - release-2.2: setup +0.1006 to +0.1002 ns and hold +0.0505 to
       +0.0503 ns at 6.25 ns, setup +1.121 to +1.120 ns at 7.27 ns, all
       on release 2.1's paths (eco-3: +0.0997 and +0.0502 ns); the
       release record's before and after table
   * - W4
     - Still open from release 2.1: core_clk skew 0.705 ns against the
       0.6 ns goal, the top's latest sink 0.358 ns after the partitions'
       mean (goal 0.3 ns), 347 cross-tap paths over 60% of 6.25 ns, and
       partition utilization 52.9% with 0.1 point left in the band.
     - low
     - None in a metal-only release, which keeps the clock tree, the
       placement and the partitions. The README keeps them in its open
       list.
     - release-2.2: the clock goal report of make flat-timing (skew
       0.705 ns, latest top sink 0.358 ns after the mean), make
       cross-tap (343 of 2,247) and make utilization (52.9%)
   * - J1
     - With the new flop stitched into a top chain, the scan shift check,
       which counts every spare flop apart and fails one found on a
       chain, finds more flops on the chains than the 9,156 scan flops,
       and make signoff fails.
     - medium
     - The ECO writes its list of used spare cells. The spare check
       (scripts/check_spares.py --used), the scan shift check
       (scripts/scan_shift.py --used) and the hand-off spare list read
       it through TOP_USED_SPARES, which the Makefile sets for the eco
       variant. A used spare flop on a chain counts as a chain flop,
       every unused spare keeps the release 2.1 rules, and the spare
       list gains a state column (spare or used). Without the list the
       checks behave as in release 2.1.
     - tests/test_check_spares.py and tests/test_scan_shift.py feed a
       good list and bad ones (a cell that is no spare, a spare listed
       used but still tied, a cell listed twice, a malformed line, a
       stitched spare flop not listed) in CI; scan shift on the ECO's
       top in release-2.2, with 9,158 flops on the chains, and the spare
       check there with the used list (12 of 12 used cells, 18 of 21
       groups complete)
   * - J2
     - The plan ORed bit 5 into the T1 read mux, which starts at the
       lanes' T1 registers and is the top's longest path class
       (g_lane[0].u_lane.t1_edges[35] into u_response.stage1_data[2],
       4.972 ns with +0.271 ns in release-2.1). Spare gates 200 to 400 um
       away add about 0.2 to 0.3 ns, which a metal-only change cannot
       repair.
     - medium
     - The RTL patch ORs control_read AND spacing_check_off into
       response stage 2, from a second flop holding the T1 decode of
       address 0x0000. Stage 2 samples at the end of r + 2, so the read
       order holds. Stage 2 had +3.442 ns into stage2_data[5] on the
       routed base, far more than the added gates and 5% of the period.
     - make eco-paths at both corners and periods (release-2.2: every
       new path at least +1.321 ns setup and +0.107 ns hold at 6.25 ns,
       +2.341 ns setup at 7.27 ns; eco-3: +1.537 ns); bench
       cases of a CONTROL read just before and just after a write
       (+test=spacing_check_off on the patched bench)
   * - J3
     - The [frozen] items compare cells, places, sinks and fill, while
       the detailed router moves neighbouring wires and clock trunks
       even when they are fixed. A moved trunk passes every frozen item
       and shifts the clock under the top's worst setup and hold paths.
     - medium
     - A goal of nets_rerouted at most the length of the ECO's list of
       changed nets (29), held to the list by a make step. The changed
       nets are routed with every other net held as special wiring and
       compared wire by wire with the base (eco_def.py compare). After
       eco-1 the changed nets keep 2 um from every held wire, and after
       eco-3 every held clock wire on Metal4 and Metal5 is ringed by
       blockages from 0.5 to 1.5 um.
     - The frozen figures of eco-1 to eco-5 (cells added, moved, removed
       and resized 0, nets rerouted 27 and 29); eco-1's lost 11 ps of
       hold and eco-2's return to 0.1 ps of the base; flat timing's clock
       arrivals by region, up to 6.2 ps late at tap 0 in eco-3 and within
       0.7 ps of the base in eco-5 and in release-2.2; the frozen check
       of release-2.2 (nets rerouted 29, at most 29); the release
       record's before and after

Review of release 2.2 and of the release 3.0 plan
-------------------------------------------------

Release 3.0 folds release 2.2 into the sources, lays both levels out
afresh at 6.25 ns and recovers workload power, with the function, cycles,
ports, pins, outline, partition places, clock structure, spare plan and
limits of release 2.2. A reading of release 2.2 (f25cc6a) with one make
signoff from a clean checkout found rows L1 to L5. The plan of release
3.0 was reviewed from the requirements, the whole plan with its release
3.0 section, the released RTL, interface, integration notes and release
records, and the per-instance power reports of release 2.2's sign-off
runs; rows K1 to K4 are that review's, and its power table was measured
again from release 2.2's final netlists over the workload window at the
slow corner. Runs power-base to power-4 are the measures' layouts, each
measured with make idle-ratio on ``--only slack,electrical`` sign-off
runs, and run release-3.0 is make signoff from a clean checkout of
179c10a (runs/release_3_0.rst). Figures are at 6.25 ns and the slow
corner unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Release check: make signoff from a clean clone of f25cc6a with an
       empty build folder, an empty HOME and the locked limits beside it
       passed in 44 minutes with the release bars for all four
       configurations, the frozen goals met and every own check passed,
       and every figure of the README and the release record equalled
       that run's.
     - none
     - Nothing to fix.
     - release-2.2
   * - L2
     - eco_def.py compare listed 4 places where a changed net of release
       2.2 lies inside a clock net's non-default spacing, and did not
       fail on them. The next metal-only change could pass with such a
       place unseen.
     - low
     - compare fails on each such place and names the changed net, the
       clock net, the layer, the distance, the rule's spacing and the
       point. Release 3.0 routes every net afresh.
     - tests/test_eco_def.py (a wire 0.26 um from a clock wire fails, one
       at the rule's 0.44 um passes); compare on release 2.2's spliced
       layout fails with the 4 places (runs/eco_spacing_check_off_1.rst)
   * - L3
     - The release 2.2 draws drew no mutant in the CONTROL bit 5 logic,
       and no second seed was run.
     - low
     - The draws of both levels ran once more with ``--seed 2`` on the
       release 3.0 RTL, outside CI, and each survivor is in tb/pending
       with what shows it.
     - Seed 2 on the release 3.0 RTL: epc_pin 26 of 30 and 17 of 20,
       epc_top 28 of 30 and 17 of 20 (tb/pending). The four survivors in
       the age matrix and the pick trees each fail the window comparison
       test in a copy of the window; the others show only at a
       partition's clk pin, in a counter's gate enable or within a reset
       of the minimum length
   * - L4
     - scripts/eco_plan.py, eco_def.py and antenna_check.py were said to
       import numpy, which the README's list of what the flow needs did
       not name.
     - low
     - eco_plan.py left the build with release 2.2's stages, and no
       remaining script imports numpy. antenna_check.py imports KLayout's
       Python module, which the README now names.
     - README, section Using the repository
   * - L5
     - Thin margins carried into release 3.0: the top's worst setup at
       6.25 ns +0.100 ns, the segment SRAMs' clock leads 0.348 and
       0.309 ns against 0.2 to 0.3 ns, skew 0.705 ns (goal 0.6), the
       top's latest sink 0.358 ns after the partitions' mean (goal 0.3)
       and 343 cross-tap paths over 60% of 6.25 ns. The clock rebuild
       reshapes the centre tree that sets the latency aim and the latest
       sink.
     - medium
     - The partition's tree and the top's local trees are rebuilt from
       their own figures (runs/power_4.rst), so the centre cluster no
       longer sets the latency aim and the regional gates need no
       padding. The top's repairs keep 0.4 ns of setup at the tree and
       at global route. The partition chooses its SRAM clock taps again
       after global routing, on the global routes' wires.
     - release-3.0: top setup +0.232 ns at 6.25 ns (its worst path
       T1 to response stage 1), skew 0.538 ns (goal met), latest top
       sink 0.217 ns after the partitions' mean (goal met), latency aim
       3.426 ns set by the partitions (release 2.2: 4.271 ns by the
       centre cluster), 271 cross-tap paths over 60% of 6.25 ns
       (reported); the SRAM leads 0.326 and 0.331 ns stay 0.03 ns over
       the window and are listed open (runs/power_4.rst)
   * - K1
     - The plan gated in_cfg_data to quiet the time-set rows' D pins, but
       the rows take t1_word[25:0], lane 0's T1 edge register, which
       loads on every request. in_cfg_data already loads only on a
       configuration access and feeds no row, so the measure changed no
       flop.
     - high
     - The table's write data is t1_word[25:0] ANDed with timeset_write
       at T1, so the write lands at the end of the packet's T1 cycle and
       an edge request in the next slot reads the new entry. t2_data and
       t2_address stay, at 0.08 mW together.
     - +test=config writes each time-set entry and reads it in the
       next slot, and +test=spacing, enable and core_reset mix time-set
       writes with edge requests in random slots (bench of release-3.0);
       run power-2: time-set rows 1.249 to 0.059 mW
   * - K2
     - The plan's power table came from the sign-off command's
       per-instance report, at the typical corner over the whole bench
       run (62% pin writes), while the target is make idle-ratio over
       the workload window at the slow corner.
     - medium
     - The table was measured again from make idle-ratio's inputs. make
       idle-ratio fails above 55.5 mW, 47.7 mW and an idle 3.28 mW, with
       a split per level and per measure. The command's power figures
       carry no bound.
     - tests/test_idle_ratio.py; make idle-ratio on release 2.2's
       netlists fails (61.72 mW over 55.5 mW); release-3.0 at both periods: 52.34 mW and 44.99 mW, idle
       2.64 mW, with the split by level and measure
   * - K3
     - Moving the 25 tap padding buffers below the regional gates needs
       150 buffers, 75 of them toggling (+0.28 mW against an idle saving
       of at most 0.14 mW). The top's latency aim is set by its centre
       cluster, so a shorter partition tree needs padding ahead of its
       regional gate or the block skew grows.
     - medium
     - The padding stays ahead of the local roots. The trees are rebuilt
       from their own figures and the top's aim follows its latest group;
       a shorter partition tree is padded at its regional gate.
     - The top's tree log in release-3.0 (aim 3.426 ns from the
       partitions, 0 buffers at each regional gate, 193 delay buffers
       against 269); flat timing's skew 0.538 ns and insertion 3.116 ns;
       the clock trees' split 16.30 to 13.65 mW (runs power-4 and
       release-3.0)
   * - K4
     - Gating the age matrix by entry was priced at 0.5 mW per partition
       without a cell budget; the partition was 640 um2 below the band's
       53%, and 21 gates alone take 648 um2.
     - medium
     - Groups of six entries, ten gates, priced from the slow-corner
       figure, after the partition's tree was rebuilt. Alone on the
       release 2.2 tree (run power-3a) the partition reached 53.15% and
       failed the band.
     - Runs power-3a and power-3b: age matrix 4.72 to 3.08 mW over four
       partitions, utilization 53.15% and 52.71%; release-3.0:
       utilization 52.71% with the spares and 52.10% without

Review of release 3.0 and of the release 3.1 plan
-------------------------------------------------

Release 3.1 changes the testbench, its bench model, the tests and the
make targets around them. rtl/, the constraints, the floorplan and the
flow stay as in release 3.0 (179c10a), so make signoff rebuilds the
release 3.0 layout. A reading of release 3.0 (4a2aca1) with one make
signoff from a clean checkout found rows N1 to N5. The plan of release
3.1 was reviewed from the requirements, the whole plan with its release
3.1 section and, for facts, the released interface document,
specification, lane, partition, window and capture RTL, testbench and
pending list; rows M1 to M5 are that review's.

The sign-off command fails a bench file of the design that reaches inside
the design (item bench/inside of its design check), a hierarchical
reference and a ``bind`` alike. The gated clocks of N3 and the window's
entries of N4 can only be seen inside, so their probes and the coverage
monitor sit in files of their own (tb/epc_tb_gates.sv and
tb/epc_tb_window_cover.sv). ``make gate-check`` compiles them with the
bench, and the sign-off configurations run the bench with the gate probes
again as an extra bench, which the command's mutant draws count but its
release bars do not.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Release check: make signoff from a clean clone of 4a2aca1 with an
       empty build folder, an empty HOME and the locked limits beside it
       exited 0 in 41 minutes with SIGNOFF PASS and the release bars for
       all four configurations, and every figure compared equalled the
       README's and the release record's.
     - none
     - Nothing to fix.
     - release-3.0
   * - N2
     - The testbench read its replay cases from
       build/eco/spacing_check_off/src/tests/cases, release 2.2's patched
       copy, under a comment that tests/cases lacked a case, and make
       bench-cases copied tests/cases there before every bench run.
     - medium
     - The bench reads tests/cases. The copy step, its CI step, the
       comment and the README's paragraph are gone.
     - Every bench run of the four configurations (CI and release-3.1)
       reads tests/cases
   * - N3
     - No check in CI looked at a gated clock. 11 survivors of the
       default and seed-2 draws of release 3.0 (terms of the partition's
       busy term, busy_q, the lane's hold-off count-down) change only
       when a pin's gate closes.
     - medium
     - The bench judges every edge of the four pin gates and the two
       capture gates in every cycle of every run against the rules of the
       interface document's section Regional clock gates, from edges that
       the gate probes count. The rules came first and are stated in
       port events and cycle numbers.
     - make gate-check: all 12 runs at 7.27 and 6.25 ns on the RTL (CI)
       and on the synthesized and final netlists (make signoff);
       faults hold-off stuck, forwarding inverted, busy stuck, hold-off
       one cycle longer and read gate held-result term missing, each
       planted by the sign-off command (runs/gates_2.rst)
   * - N4
     - Six survivors in the age matrix and the pick trees failed only
       the window comparison test, outside the sign-off draws.
     - low
     - A directed case at the end of the window run drives every pair of
       entries through each of its three age updates and decides it at
       the vernier ports, and decides every node of every entry's pick
       tree. A coverage monitor bound to the RTL window reports the
       shares.
     - +test=window with the monitor in make gate-check: every share at
       100% on all four pins at both periods (runs/window_order_1.rst)
   * - N5
     - Carried without new work: the segment SRAMs' clock leads (0.326
       and 0.331 ns against 0.2 to 0.3 ns) and 271 cross-tap paths over
       60% of 6.25 ns.
     - low
     - None in this release, since the layout does not change. Both stay
       listed as open in the README.
     - release-3.1 (the same figures as release-3.0)
   * - M1
     - The plan checked the counted clocks for X once the reset had
       started. Neither clear nor region_enable has an asynchronous
       reset, so every partition clk and the capture read gate are
       unknown at the first edges, and every run would fail.
     - high
     - The interface states when each gate is known. With core_rst_n low
       from the start the simulator sees no falling edge, the reset
       synchroniser clears at the first core_clk edge, and the clocks are
       unknown up to the third edge, so X is checked from the fourth
       core_clk edge and from the second tmu_clk edge.
     - The gate check in every run of make gate-check, in the four-state
       simulator on the RTL and both netlists; the clocks were seen
       unknown at exactly the first three edges
   * - M2
     - The plan expected an edge in every cycle of a core reset, but a
       closed gate passes its first edge at the third edge after the
       fall, and after the release the gate passes e0 to e3 before the
       enable rule takes over.
     - high
     - The interface states the reset rule as built: the edges at the
       end of cycles F and F + 1 by the rules, every edge from the end of
       F + 2 to the end of j + 3, then the rules with everything
       disabled.
     - +test=core_reset (core resets in mid-traffic with the pins
       enabled and disabled and an access in the first accepted cycle),
       +test=capture_overflow (resets of the minimum length), with the
       gate check
   * - M3
     - The plan keyed the capture gates to the capture enable alone. The
       write gate also passes the judging edge of the last result taken
       and stays open through a tmu reset, and the read gate opens on a
       held result, the pointer clear and the write side's activity.
     - high
     - The interface states both gates' terms as built, with a
       one-cycle window on the close of the activity term. The gate check
       found two more facts, now stated: the write side is not active at
       an edge where it sees a reset, and a core reset clears the capture
       enable at the end of cycle F + 1.
     - +test=capture (enable and disable with results in flight),
       +test=tmu_reset (a tmu reset alone in mid-traffic),
       +test=capture_overflow, with the gate check
   * - M4
     - The plan counted an age pair as decided after any issue of its two
       entries, although two entries issued in one cycle leave in
       fine-code order and show no age, and its stop rule read internal
       bits that the netlists do not have.
     - medium
     - Only decisions that change the vernier ports count. The interface
       states the window's entry allocation exactly, the sequence is a
       fixed case built from it, and the coverage monitor is bound to the
       RTL window alone.
     - +test=window with the monitor; the default and seed-2 draws of
       both levels (runs/mutants_3.rst)
   * - M5
     - The plan keyed a busy pin's drain to its last response, which
       rsp_ready can hold long after the pin has drained.
     - medium
     - The drain cycle is the latest of the pin's own terms (the
       disable, the hold-off, each edge's vernier cycle, each read,
       DESKEW write and SEGMENT write), stated once in the interface.
     - +test=enable (a disable with a segment read, a segment write and
       a deskew write in flight and rsp_ready low, and a disable right
       after a SEGMENT write, where the hold-off is the latest term), with
       the gate check
