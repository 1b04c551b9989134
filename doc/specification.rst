Tonga-EPC specification
=======================

Tonga-EPC is the edge-placement calibration block of the tester timing
ASIC. It serves four tester pins. In every core cycle it takes up to two
programmed edges per pin, corrects each delay code through a calibrated
segment table, adds the pin's deskew and the tester cycle's start, and
hands each pin's vernier delay line up to two 10-bit fine codes per cycle
in time order. The chip carries two such blocks for eight channels. The
block is built in IHP SG13G2. One layout serves two speed grades: 137.5 MHz
(7.27 ns), the requirements' clock, and 160 MHz (6.25 ns), the faster
product's.

The ports, registers and cycle timing that you see from outside are in
the interface document (Tonga-EPC interface). This document describes how
the block is built: its levels, pipeline, clocks, floorplan, power grid
and test structures, with the budgets behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Cells (estimate)
     - SRAMs
   * - epc_pin
     - One pin: segment lookup, interpolation, deskew, reorder window,
       vernier registers
     - 15,000
     - 2 x RM_IHPSG13_1P_256x32_c2_bm_bist
   * - epc_top
     - Request registers, time-set table, period accumulator,
       configuration decoder, response queue, capture buffer, clock
       trunk, and four epc_pin instances u_pin0 to u_pin3 (west to east)
     - 11,000 of its own
     - 1 x RM_IHPSG13_2P_256x32_c2_bm_bist

epc_pin is hardened once and placed four times, unrotated. It has no
parameter override, so the four copies are identical, and everything
that differs between pins reaches a pin through its ports or through
configuration. The reorder window depth EPC_WINDOW_DEPTH is set in the
package epc_pkg.

Data path
---------

A request enters on the south edge and passes three stages in the top
before the pin's own pipeline. The table gives each stage's work and the
cycle at whose end its registers load, for a request on ``req_`` in cycle
r.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Loads at end of
     - Work
   * - T1
     - top
     - r
     - Request registers at the south edge, pin p's fields under partition p
   * - T2
     - top
     - r + 1
     - Time-set read (32 to 1), configuration decode, top register access
   * - T3
     - top
     - r + 2
     - Phase update and spacing check, pin forwarding mask, registers that drive the pins
   * - T4
     - pin
     - r + 3
     - Input registers, the address-forming bits in the SRAM register band
   * - T5
     - pin
     - r + 4
     - Both SRAMs read, addressed straight from T4's registers
   * - T6
     - pin
     - r + 5
     - Read data registered at the SRAM pins
   * - T7
     - pin
     - r + 6
     - Slope times residual code, reduced to carry-save form
   * - T8
     - pin
     - r + 7
     - Offset, deskew and cycle start added, carry-propagate add, rounding, W and fine code
   * - T9
     - pin
     - r + 8
     - Window insert
   * - T10
     - pin
     - r + 9 + W
     - Window issue, slot order by fine code
   * - T11
     - pin
     - r + 10 + W
     - Vernier registers at the north edge

The fixed latency L is 11. The plan keeps two further stages in reserve
for repeater registers, so that L never exceeds 13, the figure that the
sequencer schedules its compare strobes against.

Arithmetic
~~~~~~~~~~

The fine unit is 1/1024 of the core period (7.10 ps at 7.27 ns and 6.10 ps
at 6.25 ns). A segment entry
holds an 18-bit offset in fine units and a 14-bit slope with 13 fraction
bits, so a slope of 8192 is one fine unit per code step. The segment
covers the 8192 codes that share code[15:13]. The corrected time is held
in 1/64 fine units, the resolution of the 16-bit phase:

``T = 64 * offset + 64 * deskew + phase + floor(slope * code[12:0] / 128)``

The product is cut to six fraction bits before the sum, and the sum is
rounded once, half up, to ``F = floor((T + 32) / 64)``. The largest F is
262,143 + 16,382 + 16,383 + 1,023 = 295,931, so W = F[18:10] is at most
288 and fits nine bits. T fits 25 bits.

The multiplier is 14 by 13 bits. T7 reduces its partial products,
together with the offset, the phase and the rounding constant, to two
vectors. T8 adds the deskew, which must be read at T8 to keep the order
of deskew writes, and resolves the sum in one carry-propagate adder, so
neither stage holds more than one long carry chain.

Reorder window
~~~~~~~~~~~~~~

The window holds EPC_WINDOW_DEPTH corrected edges per pin. Each entry
keeps the fine code, the type, the cycle in which the edge falls due
(nine bits of a cycle count shared by the window) and its age relative
to the other entries. Entries are allocated from a free list, so any free
entry can take a new edge, and an age matrix decides which edges survive
when more than two fall due together. The due flags for the next cycle
are computed by comparing the stored due cycles with the shared count and
are registered, so issue selection starts from registers. Because an
entry's contents never change while it waits, each entry sits behind its
own clock gate, which opens only when the entry is written.

The picks for issue are computed a cycle ahead. A second flag per entry
marks an edge due in the cycle after next (its due cycle equals the count
plus one, or W = 1 at insert) and becomes the due flag a cycle later.
From these flags and the age matrix the window picks the oldest and the
second oldest edge due next cycle, and takes edges inserted in the same
cycle with W = 0 after them, slot 0 before slot 1. The two one-hot picks
are registered, so T10 only reads the two chosen entries. The cycles and
the order of issue are the same as with picks made from the due flags in
the issue cycle.

An edge holds its entry for W + 1 cycles, and a pin receives at most two
edges per cycle, so the window sustains full rate only while

``2 (W + 1) <= EPC_WINDOW_DEPTH``

The plan set the depth at 16, which gives W up to 7. After the first
synthesis the depth was raised to 24, the top of the allowed range 8 to
24, because the partition came out far below its estimate of 15,000
cells (see the sizing section). At depth 24 the limit is W = 11, so
the corrected delay (offset, slope term, deskew and cycle start) must stay
under 12 periods. Offsets, deskews and the delay lines' delays are fixed
in ns, so the reach in ns depends on the grade.

.. list-table:: Full-rate reach of the window at depth 24
   :header-rows: 1

   * - Grade
     - Period
     - Fine unit
     - Corrected delay at full rate
   * - 137.5 MHz
     - 7.27 ns
     - 7.10 ps
     - under 87.2 ns
   * - 160 MHz
     - 6.25 ns
     - 6.10 ps
     - under 75.0 ns

A test program that corrects edges to 80 ns runs at full rate on the
137.5 MHz grade (W = 11, 24 entries) but needs 26 entries on the 160 MHz
grade, where the window drops edges as overflows. The segment tables of
each grade are calibrated in its own fine unit. The interface document
gives the drop rules for the two ways of exceeding the limit.

Period accumulator
~~~~~~~~~~~~~~~~~~

The time-set table has 32 entries of rate class (2 bits), whole cycles
(8 bits) and fraction (16 bits). T2 reads the entry that the request
names. T3 takes the phase as the request's cycle start, adds the
fraction modulo 65536, and compares the cycles since the last edge
request against the whole cycles plus the carry of the previous request.
The phase register, its adder and the pattern-start clear form one of
the three loops that bind the clock. The cycle start is registered in T3
and broadcast to all four pins, which take it into their T4 registers.

Configuration path
~~~~~~~~~~~~~~~~~~

Configuration packets travel in their own request slot. Each register is
written at the stage where requests read it, so a write acts on every
later request and on no earlier one: the time-set table and top
registers at T2, pin enables at the forwarding mask, segment SRAMs at T5
and deskews at T8. A segment access uses both SRAMs of the pin in a
cycle that carries no edge, so it can never collide with an edge lookup.
Every read returns at the same stage, so responses leave in request
order through a 16-word queue, and a read beyond 16 outstanding is
dropped.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and entry
     - Drives
   * - core_clk
     - 7.27 ns or 6.25 ns, by grade
     - Chip clock pad, southwest corner
     - Everything but the capture write side
   * - tmu_clk
     - 20 ns
     - Time-measurement unit, east edge, asynchronous
     - Capture input registers, write pointer, SRAM port A
   * - scan_clk
     - 40 ns
     - Test pad, southwest corner
     - Every scan flop, in shift mode only

Setup uncertainty is 0.22 ns on core_clk and scan_clk and 0.6 ns on
tmu_clk. Hold uncertainty is 0.05 ns on all three. The modes are func
(test_mode = 0, scan_en = 0) and shift (test_mode = 1, scan_en = 1). A
clock multiplexer at each root selects scan_clk when test_mode is 1, and
the tmu root then takes the core trunk's capture tap, so one scan clock
reaches every flop. core_clk and tmu_clk are never timed against each
other. Every crossing is a two-flop synchroniser or a Gray-coded pointer,
bounded by a maximum delay of one core period in both directions (7.27
or 6.25 ns). A pointer can
change at successive edges of its launching clock, so the bound is the
launching period for the read pointer and the shorter period for the
write pointer and the flags, which keeps every bit of one change ahead of
the next.

Both resets enter through a two-flop synchroniser in their own domain,
which asserts at once and releases after two edges. No register that
drives an SRAM input or a clock-gate enable, and none that feeds such a
register, has an asynchronous clear, so a reset never changes an SRAM
pin or a gate enable between clock edges. In the top this holds for
every register: all of them clear at a clock edge from the synchroniser
output or a registered copy of it, and ``rsp_valid`` is masked by the
reset port so that it falls at once. In a partition, only the registers
on the SRAM paths clear at an edge, and the rest clear asynchronously.
While the core reset lasts, the regional gates are held open, so that
the partitions' synchronous registers see edges, and they close once the
pins report idle after the release. Each reset also reaches the other
domain's capture pointers through a synchroniser, so either reset
empties the capture buffer.

SRAM read budget
~~~~~~~~~~~~~~~~

The single-port SRAM's clock-to-output is 5.13 to 5.43 ns at the slow
corner, about 5.70 ns with the 5% late derate. Less 0.22 ns of
uncertainty and the capture flop's setup, about 1.1 ns remains for the
wire from the SRAM pins to the T6 registers, so they sit in the register
band at the pins and take the data with no logic between. The address
side has over 3 ns of slack, so an SRAM's clock may lead its T6 registers
by up to 0.3 ns. The two-port capture SRAM leaves about 0.9 ns on the
same terms.

Clock structure
---------------

The core root sits at the southwest corner: the core_clk port, the test
multiplexer, then the trunk. The trunk runs east along the south strip
to the block's centre and branches there as a balanced H: from the
centre to x = W/4 and x = 3W/4, then to the four partition taps at the
middle of each partition's south edge. All four branches have the same
buffers and wire lengths, so pin 0, nearest the pad, gets no shortcut
and the four taps track each other at every corner. The trunk is routed
on Metal4 and Metal5 at double width and spacing.

Each partition has a regional gate (sg13g2_slgcp_1) at its tap, just
south of its clk pin. The capture path has one gate on core_clk at its
tap and one on tmu_clk after the tmu root. The enable register of each
core_clk gate sits beside the gate on a leaf of the top's balanced tree,
not on the ungated tap, so no flop runs 1.3 ns ahead of the others. The
tmu_clk gate's enable comes from a two-flop synchroniser of the capture
enable on ungated tmu_clk, held open by a pending result and by the tmu
reset.
Every gate's test enable is scan_en. Both clock pins of the capture SRAM
are leaves of their gates' trees, beside the registers that drive their
ports, so the 0.8 ns skew holds on tmu_clk as on core_clk. The write
port's hold time of up to 0.9 ns is met by hold padding on its inputs.

The top's own registers hang on local trees from the same taps and are
built to the partitions' latency (tap, gate and partition tree) within
0.2 ns. Registers with a common enable sit behind clock-gate wrappers in
the RTL: window entries, time-set rows, configuration and status
registers, capture registers, the request registers T1 to T3 and the
response queue words.

.. list-table:: Insertion budget at the slow corner
   :header-rows: 1

   * - Item
     - Plan
     - Limit
   * - Root and test multiplexer
     - 0.3 ns
     -
   * - Trunk to centre
     - 1.0 ns
     -
   * - H branches
     - 0.8 ns
     -
   * - Regional gate
     - 0.3 ns
     -
   * - Partition tree
     - 1.0 ns
     -
   * - Insertion, port to any flop or SRAM
     - 3.4 ns
     - 4.6 ns
   * - Skew block-wide
     - 0.6 ns
     - 0.8 ns
   * - Skew across the vernier registers of all pins
     - 0.2 ns
     - 0.5 ns

Each pin's vernier registers sit on one leaf group of an identical
partition layout, so their spread across pins comes from the taps alone.
Paths between regions whose clocks part at the centre lose about 0.25 ns
to the 5% derates on the trunk, so such paths (cycle start to the pins,
pin status to the top) are registered at both ends and kept within 60%
of the period. At the top each partition is a macro, timed through the
Liberty view of the routed partition, whose arcs from the clk pin carry
the partition's own tree. The top therefore lists no timing offset for
the clk pins, and flat timing across the levels gives the true arrival
at every register and SRAM clock pin.

Floorplan
---------

The outline is a 2.5:1 rectangle. The four partitions sit in a row on
the north edge, 20 um apart, with their ``vern_`` pins on the block's north
edge. The south strip below them holds the top logic and the capture
SRAM. The top routes nothing over a partition, and signals use Metal1 to
Metal5 only.

A partition is sized for 52% utilization (cells and macros over its
core). Its aspect is chosen so that the south strip is just tall enough
for the top. Derived so at RTL freeze, the outlines are 686.40 x
850.50 um for epc_pin and 2826.24 x 1130.22 um for epc_top, and they are
now fixed: the floorplan scripts take them as given and stop when a
netlist would need more. Inside it, the two SRAMs stay unrotated because their
supply pins run upright on Metal4 and need Metal5 straps across them. A
partition is too narrow for the pair side by side (2 x 416.6 um), so they
are stacked with facing pins and a shared register band in the southern
half, which holds both slots' address and read-data registers. The slot
datapaths lie north of the pair, and the window and vernier registers
fill the northern half.

In the south strip, from west to east, lie the clock root, the reset
synchronisers and the scan ports; under each partition its request
registers, delay stages, regional gate and tap; at the centre the
time-set table, accumulator, configuration decoder and response queue;
and at the east end the capture SRAM (702.8 x 137.0 um) on the south
edge with its pins facing north. Its two ports' pins interleave along the
whole pin edge, so one register band along that edge holds both ports'
registers, and the tmu_clk and core_clk local trees are rooted at the
middle of the band, where both clock pins are. Pin 3's request ports and
registers take the south edge west of the SRAM.

Power grid
----------

epc_pin builds its grid on Metal5 (horizontal, also across the SRAMs)
and TopMetal1 (vertical, its supply pins). epc_top uses TopMetal1 in the
strip and channels and TopMetal2 across the whole block, where its
supply pins are, and TopMetal2 joins the partitions' TopMetal1 pins. The
drops of the two levels add, so the 3% static IR-drop limit of each rail
is shared as 1.5% per level. Each level's sign-off run holds its own drop
on VDD and on VSS to 1.5%, and ``make ir-drop`` checks the sum of the two
levels on each rail against 3%.

Test
----

Flops are mux-D scan flops (sg13g2_sdfrbpq_1), swapped in after the
floorplan and stitched by location after a first global placement.
Chains hold at most 600 flops. Each partition has four chains and its
own chain ports, and the top has six. A chain that passes between clock
trees carries a lockup latch (sg13g2_dllrq_1), and no chain ends on a
synchroniser's first stage. The SRAMs' BIST inputs are tied inactive,
A_DLY and B_DLY are tied to 1 and the bit masks to all ones. In shift
mode the segment SRAMs are deselected.

Verification
------------

A Python model of the whole block at its ports is the reference for
this specification. The self-checking SystemVerilog testbench sits at
epc_top and is written from the specification. It replays cases that
the model generates and adds directed runs for resets, enables, the
capture buffer and the response stream. epc_pin is tested where it
stands, through the instance u_pin0, and all four copies are checked.
The run named workload sends a request every cycle with two edges for
every pin and prints ``FIGURE edges_per_pin_cycle``, the vernier edges
over its sustained window divided by four times the window's cycles. The
run named idle stops patterns and disables every pin, and gives the
activity for the idle power figure.

The window run ends with the case window_order, which tests the age
matrix and the pick trees at the ports. A wrong age bit shows only when
it changes which due edges leave or the order they leave in, and the
window run without this case decides only 19 to 32 of the 276 pairs of
entries per pin after all three updates of their bits. The case makes
every pair of entries fall due together after each of the three updates
of its bit (both entries taken by one request, the higher entry taken
alone, the lower one alone) and before either entry is taken again. The
pair falls due in a group of two or three edges with one fine code and
different types, so slot order is age order and each bit of the group
decides the vernier word. Every entry also falls due as the youngest of
three, where its two-or-more term decides.

The case also tests the nodes of each entry's two-or-more tree, which is
32 leaves wide with leaves 24 to 31 held at 0. A pair term (both children
set) decides alone when the entry falls due with exactly two older due
edges, one below each child of the node. An any term (either child set)
decides alone when the entry falls due with exactly one older due edge
below the node. Every node whose two children each hold an entry other
than the entry itself gives a pair bin, and every node that holds such an
entry gives an any bin, which makes 528 pair bins and 576 any bins at
depth 24. A bin counts when holding the term at 0 changes the vernier
word.

The generator model/make_window_order.py simulates the entries, due
cycles, age bits and trees as the Reorder window section of the Tonga-EPC
interface gives them, plans the requests greedily against the bins still
open and writes the case with the reference model's outputs. The case
holds 601 setup writes and 4,198 request cycles, and the same edges go to
all four pins. A test fails when the committed files differ from the
generator's output or when its coverage is incomplete. Each of the ten
patched windows in tests/window fails the case at the vernier ports, and
four of them (three age bits wrong after one kind of update and the pair
term of one tree node stuck at 0) pass the window run without it.

The coverage monitor tb/epc_tb_window_cover.sv binds itself to every
epc_pin_window when you compile it with the testbench on the RTL. In
each cycle it recomputes the registered picks with one age bit inverted,
with one entry's two-or-more term removed, or with one pair or any term
of one entry's tree held at 0, and counts the bin when the vernier word
would change. After the case it prints for each pin the share of pairs
decided after all three updates, the share of entries decided by their
two-or-more term and the shares of pair and any bins of the trees. It
names every missed bin and fails the run when any share is below 100%.
The monitor reaches inside the design, so it is not one of the bench
files that the sign-off design check reads.

The idle ratio is the standard-cell power of the idle run over that of
the workload run, both simulated on the routed netlists of both levels
and measured with the sign-off parasitics, without the SRAMs. Its limit
of 15% holds at the slow corner (1.08 V, 125 C), like every target that
names no corner. ``make idle-ratio`` simulates each run once, measures
both windows at the slow, typical and fast corners, and fails when the
slow corner's ratio exceeds the limit. On the release 1.1 layout (run
release-1.1) the ratio is 3.50% at the slow corner, 3.58% at the typical
corner and 3.63% at the fast corner; on the release 1.0 layout (run
measure-3) it was 3.49%, 3.57% and 3.62%.

RTL freeze
----------

The RTL is frozen at commit 9647be7. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and names it
in its commit. Coverage of lines and branches runs in CI from this
point. The outlines of both levels were fixed at the freeze.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - a0c3ad1
     - The capture read side reads empty while either reset is seen
     - Review finding C4

Release 1.1: capture_overflow cleared by a write
-------------------------------------------------

In release 1.0, STATUS bit 3 (capture_overflow) is cleared only by a
reset, which also empties the capture buffer, so a test program that
checks for lost results burst by burst must throw away the results it
still holds. Release 1.1 makes bit 3 read, write 1 to clear, like bits 0
to 2. doc/interface.rst gives the cycles of a drop, a clear and each
reset.

Release 1.1 (commit d739fe8) made the change as a functional ECO on the
routed top of release 1.0, with the RTL, model, model tests and testbench
changes kept as patches beside the 1.0 sources. The partitions were not
touched. From release 2.0 on, rtl/, model/, tests/ and tb/ hold the 1.1
function as plain sources, and the ECO's scripts stand only at that
commit.

.. list-table:: Release 1.1 logic
   :header-rows: 1

   * - Register
     - Clock
     - Next state
   * - u_capture.u_write.overflow_toggle (the 1.0 overflow flag)
     - tmu_clk
     - Inverts for each result judged at a full buffer. Cleared by the
       tmu reset alone, and held while the core reset is seen on the
       tmu_clk side.
   * - u_capture.u_read.u_overflow_sync (two stages, as in 1.0)
     - core_clk
     - The toggle, synchronised
   * - u_capture.u_read.toggle_seen (new)
     - core_clk
     - The synchronised toggle, in every cycle
   * - u_capture.u_read.overflow (new, STATUS bit 3)
     - core_clk
     - Cleared while either reset is seen. Otherwise set by a change of
       the synchronised toggle outside the read side's reset hold, and
       cleared by a STATUS write with bit 3 at 1 unless set in the same
       cycle.

The toggle crosses through the synchroniser of the 1.0 flag, so the
crossing keeps its bound of 7.27 ns into the first stage. Two toggles
are at least one tmu_clk period (20 ns) apart, and core_clk samples
every 7.27 ns, so the detector sees every change. The toggle must not
move on a core reset: the core side's hold ends a few core cycles after
the release, while the tmu_clk side may see the reset for two tmu_clk
cycles longer, and a toggle cleared there would arrive after the hold
and read as a drop. A tmu reset lasts at least four tmu_clk cycles, so
the toggle's clear reaches the detector within the read side's hold.

The two new flops are scan flops. They are stitched into the top chain
that passes the synchroniser, between its last stage and the next flop,
so that chain is two flops longer than in 1.0. The ECO script finds the
released cells by query, adds nine cells (three gates on the tmu_clk
side, the two flops, two gates of the detector, the clear's gate and a
tie cell), reuses the two gates of the 1.0 flag's next state for the
sticky bit, and places the new cells with every released cell locked.
Its own sign-off configuration included the top's limits unchanged,
added the toggle's crossing and a [frozen] table, and bounded the cells
added at 50 with none moved or removed.

Release 2.0: the 160 MHz grade
------------------------------

The chip's faster product runs core_clk at 160 MHz (6.25 ns). Release
2.0 lays the release 1.1 function out at 6.25 ns and signs the one
layout off at 6.25 ns against the grade's limits and at 7.27 ns against
the requirements'. The function, the ports and every cycle of the
interface document are unchanged, and so are the outlines and die areas
of both levels, the partitions' places and pins, the clock structure,
the power grid, tmu_clk at 20 ns, scan_clk at 40 ns, the uncertainties,
the top's port budgets in ns and every target of the requirements.

Constraints
~~~~~~~~~~~

Each mode's constraints read the core period from the variable
EPC_CORE_PERIOD, which the sign-off configuration of each grade sets and
the make files set to 6.25 ns for synthesis and layout. Every bound that
derives from the period follows it: the reset ports' and the crossings'
path-delay bounds are one core period, and a Gray pointer's bound never
exceeds its launching clock's period (for the tmu-to-core direction the
shorter of the two periods). A check in CI evaluates the functional
constraints at both periods and fails on any crossing or reset bound
above the core period.

The partition's port budgets split the period between the top and the
partition. The part outside the partition is set by wires of the top
that do not scale with the period, so it keeps its length in ns, and the
partition's part is the rest of the period.

.. list-table:: Partition port budgets (ns)
   :header-rows: 1

   * - Ports
     - Outside the partition
     - Inside at 7.27 ns
     - Inside at 6.25 ns
     - Reason for the outside part
   * - ``in_``
     - 2.0
     - 5.27
     - 4.25
     - T3 register under the partition, route to the SRAM register band
   * - rst_n
     - 3.0
     - 4.27
     - 3.25
     - reset synchroniser at the southwest corner, up to 3 mm away
   * - ``out_``
     - 3.0
     - 4.27
     - 3.25
     - top registers up to 1,500 um away
   * - ``vern_``
     - 2.6
     - 4.67
     - 3.65
     - the block's own budget, the delay lines abut

Every ``in_`` and ``out_`` bit is registered at the partition's edge or in the
register band, so the inside part needs about 1 ns, and rst_n needs the
reset tree's depth. The recovery path from rst_n keeps +0.57 ns at
6.25 ns because the partition's reset tree is built from the placed
loads (a hook takes down synthesis's reset buffers ahead of the
placement repair).

Window issue
~~~~~~~~~~~~

At 6.25 ns the issue path of release 1.1 (due flags, age-matrix picks,
one-hot read of the entries) missed by 0.11 ns. The picks are now
computed a cycle ahead and registered, as the reorder window section
describes, so issue starts from registers.

SRAM clocks
~~~~~~~~~~~

The single-port SRAM's clock-to-output is 5.13 to 5.44 ns at the slow
corner and the two-port macro's 5.26 to 5.57 ns, about 5.7 ns with the
late derate, which leaves under 0.2 ns at 6.25 ns for a register beside
the macro. The clock tree script therefore moves each segment SRAM's
clock pin onto a branch that leads its read registers by 0.2 to 0.3 ns,
trying taps and buffer sizes until the lead lands in that window. The
capture SRAM's B_CLK cannot lead, because its read enable comes from
configuration address bits registered under partition 0, 2.1 mm away;
its read data registers take a leaf of their own instead, delayed by
buffers until they lag B_CLK by 0.35 to 0.5 ns, which their path into
the response queue pays. Placement timing sets the same offsets on the
clock pins as planned latencies.

Utilization
~~~~~~~~~~~

The registered picks add about 70 flops and 8,600 um2 to the partition,
so its netlist needs more core than the fixed outline gives at 52%. The
outline stays as released, and the final utilization is judged against
the project's band of 51% to 53%.

Release 2.1: spare cells and the top's clock by tap
---------------------------------------------------

Release 2.1 makes the layout the base revision for later metal-only
changes and gives back margin that release 2.0 left thin. It adds spare
cells to both levels, hangs the top's sinks from the clock taps by logic
group and keeps a margin in the antenna repairs. Release 2.0's block-wide
core_clk skew was 0.768 ns at the slow corner against the limit of
0.8 ns, and its worst antenna ratio was 198.2 against the rule of 200.
The function, every cycle of the interface document, the ports and pins,
the outlines and die areas of both levels, the partitions' places, the
power grid and the two speed grades are unchanged.

Spare cells
~~~~~~~~~~~

Both levels carry spare groups of 18 cells in two adjacent rows, about
283 um2 each: two scan flops, a buffer, a multiplexer, two NAND and two
NOR gates, two inverters, an AOI, an OAI, an XOR and the tie cells.
The partition has 12 groups, and the top has 20 and one on tmu_clk.
Every input is tied to the group's own tie cells, every output is open,
the spare flops are clocked but stay out of the scan chains, and every
spare cell is fixed in place. The Integration notes, section Spare
cells, give the cells, their places and clocks, the hand-off lists and
the steps of a metal-only change.

The plan had one tie-low cell per group. The kit's Liberty sets a
default maximum fanout of 8 on every output, which the sign-off
command's electrical check enforces, and a group has 28 inputs to hold
low, so each group has four tie-low cells with 7 loads each. The spares
take the partition's utilization from 52.3% to 52.9% (216 cells,
3,397 um2 over the 560,573 um2 core), inside the band of 51% to 53%.

Clock by tap
~~~~~~~~~~~~

A path whose ends hang from different taps shares its clock only down
to the trunk's centre, so release 2.1 gives the top's sinks their tap by
logic group instead of by position. Each lane's registers and gates hang
from the tap under its own partition. The centre cluster, which holds
every other top register on core_clk, hangs whole from a new tap,
clock_tap_centre, placed at the trunk's centre and driven by
clock_centre, two stages earlier than the side taps. The latency match
pads that back, and it pads the four regional gates until the
partitions wait for the full mean of the latest top group. The capture
read side takes the tap nearest the middle of its span, and a spare
group the side tap nearest it. Lane 3's registers and gates are held by
a placement region west of the capture SRAM, because left free its
event counters are placed beside the response logic that reads them,
1.3 mm from tap 3.

The capture read data registers are on an ordinary leaf of their
group's tree, and B_CLK leads them through the clock tree alone. B_CLK
is moved from its leaf to the end of the delay chain behind the read gate
and then up the chain, one stage at a time, until the estimated lead
falls within its window. The Integration notes, section Clock trunk
plan, give the taps and the region, and section SRAM clocks gives the
lead.

Antennas
~~~~~~~~

Both levels' antenna repairs keep a ratio margin of 10%, after global
and after detailed routing (flow/scripts/antenna_margin.tcl), and route
in detail again only where the repair added cells. The rule stays the
kit's 200, and the goal is a worst ratio of at most 190 in the project's
strict antenna check (``make antenna`` on the merged top GDS). Release
2.0's worst ratio was on a top input port net. On a trial top with the
margin, the top's nets came out at 179.3 at most.

The partition's router repair found nothing to add at a margin of 10% or
20%. Its model counts the driver's diffusion as protection on every
layer, whereas the strict check counts a driver only where the lower
layers reach it. The partition's worst ratio in the strict check was
154.7 on a routed layout with spares, and the release layout's worst
over the whole merged top is 178.9 (run release-2.1). Each of the
abstract's 110 input pins gives at least the gate area that its net
reaches inside the partition (``make abstract-antenna``), so the abstract
needed no correction.

Checks and reports
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check or report
     - Run by
     - Holds or reports
   * - Spare groups (scripts/check_spares.py)
     - ``make pin-check`` in CI, ``make pin-check-final`` and
       ``make top-check-final`` in ``make signoff``
     - Each level's groups against the plan, with a largest
       row-to-group distance of at most 200 um
   * - Cross-tap paths (flow/scripts/cross_tap.tcl,
       scripts/cross_tap_check.py)
     - ``make cross-tap``, in ``make signoff`` at 6.25 and 7.27 ns
     - The data delay of every core_clk register-to-register setup path
       whose ends hang from different taps, at most 60% of the period
       for the top's own ends (3.75 ns at 6.25 ns, 4.362 ns at 7.27 ns)
   * - Clock goals (scripts/clock_goals.py)
     - ``make flat-timing``
     - Flat timing's regions against the release goals, reported and
       not a limit
   * - Spare lists
     - ``make handoff``
     - epc_pin_spares.tsv and epc_top_spares.tsv

The data delay of a cross-tap path is its data arrival less the launch
clock's arrival. Paths that start or end at a partition's pins are
listed apart and not judged, because their data delay includes the
partition's own clock tree and inside path, which its port budgets
bound.

The clock goals are a block-wide core_clk skew of at most 0.6 ns, a
latest core_clk sink of at most 4.0 ns, the top's latest sink within
0.3 ns of the mean of the partition registers, and a vernier spread of
at most 0.198 ns. They are compared at the slow corner, with the fast
corner shown beside.

Release 2.2: spacing_check_off as a metal-only ECO
--------------------------------------------------

Release 2.2 adds CONTROL bit 5, spacing_check_off, which turns the
spacing check off around sections of a pattern that hold a cycle on
purpose (the Interface document, section Registers, gives its
behaviour). The change is made in the metal layers of the release 2.1
top alone, with its spare cells. The partitions, every cell place and
size, the clock tree and the power grid stay those of release 2.1. At
commit e272b4b the RTL, model, bench and test changes are patches in
eco/spacing_check_off/, applied to a copy under the build folder.
Release 3.0 applies them to rtl/, model/, tb/ and tests/ and lays both
levels out afresh, so the sections below describe release 2.2's
layout.

Logic
~~~~~

The RTL patch adds two registers in u_config and three terms.

.. list-table::
   :header-rows: 1

   * - Register or term
     - Function
   * - u_config.spacing_check_off
     - Loaded by a CONTROL write from request bit 5 (t1_word[5]) at the
       end of cycle r + 1, cleared at a core_clk edge while clear is
       asserted. It has no asynchronous clear, because it reaches the
       STATUS gate's enable.
   * - u_config.control_read
     - The decode of T1 address 0x0000, taken in every cycle beside
       response stage 1. It has no reset, because stage 2 loads only
       for a read, whose T1 address is known.
   * - status_set[0]
     - spacing_violation AND NOT spacing_check_off, so that a masked
       violation neither sets STATUS bit 0 nor opens the STATUS gate.
   * - stage2_data[5]
     - ORs in control_read AND spacing_check_off. Stage 2 samples at the
       end of cycle r + 2 for a read in cycle r, so a read returns the
       value written by every request before it and by none after it.

Bit 5 does not pass through the T1 read mux. That mux starts at the
lanes' T1 registers and holds the top's longest path class
(g_lane[0].u_lane.t1_edges[35] into u_response.stage1_data[2], 4.972 ns
with +0.271 ns at 6.25 ns in run release-2.1), and spare cells 200 to
400 um away would add 0.2 to 0.3 ns to it. Stage 2 had +3.442 ns into
stage2_data[5] on the routed 2.1 top at 6.25 ns (slow corner, sign-off
parasitics), far more than the added gates and their detour need.

Layout
~~~~~~

The ECO uses 12 of the top's 378 spare cells, from three groups, and
leaves 18 of the 21 groups complete. The register group is the one
nearest the STATUS register (g08), the read group the one nearest
response stage 2 (g11), and a third group's buffer (g03) repeats request
bit 5 from the lane 0 T1 register, about 700 um west of g08. Both new
flops are spare flops, which hang from their side tap's ungated root
already, so no clock net changes. Each is stitched into the top chain
link nearest it, with its group's buffer in the scan input as a hold
delay.

The change was made by release 2.2's ECO stages (flow/eco.mk). The
planner (scripts/eco_plan.py) finds the nets that carry the terms of the
change by simulating the routed netlist, so it does not depend on the
names that synthesis and repair gave them, and it checks the rewired
next-state functions against the change before anything is written. The
rewiring stage makes the connections in the routed database and takes
the wiring off every net that gained or lost a pin. Only those nets are
routed, in a scratch copy of the layout in which every other net is held
as special wiring, because the router moves neighbouring wires and clock
trunks even when they are marked fixed. The routes are spliced back, and
every net outside the list is compared with release 2.1's wire by wire.
The changed nets keep at least 2 um from every other wire, since a first
route ran 0.64 um beside a gated clock net and cost the top's worst hold
path 11 ps, and every held clock wire on Metal4 and Metal5 is ringed by
blockages from 0.5 to 1.5 um, since the router did not keep that rule
against every held wire and a later route ran 0.22 um beside a leaf
clock net (runs/eco_spacing_check_off_1.rst).

.. list-table::
   :header-rows: 1

   * - Frozen item
     - Goal
   * - Cells added, moved, removed, resized
     - 0
   * - Nets rerouted
     - at most the ECO's list of changed nets (29)
   * - Ports, pins, pin order, outline, placement, base layers, clock tree
     - as release 2.1
   * - TopMetal1, TopMetal2 and their vias
     - as release 2.1

Timing
~~~~~~

The new paths are the T1 data and decode into the two new flops, the
bit into the STATUS register and its clock gate's enable, the bit into
response stage 2, and the shift paths through the two stitched flops.
``make eco-paths`` reports the worst setup and hold path through every
rewired input pin at the slow and fast corners, in functional and shift
mode, at each period, from the sign-off runs' layouts and parasitics,
and fails on a negative slack. The two flops hang from a side tap's
ungated root, which is up to 0.14 ns later than the centre tap's
earliest sinks at the fast corner, so each stitched flop takes its
group's buffer in its scan input as a hold delay.

The top's worst setup path of release 2.1 (rsp_ready into the response
queue's count) and its worst hold path (a lane 1 T2 register into the
request's deskew register, shift input) are on no changed net, and the
release record gives both before and after. The rsp_ready port budget
is taken against the mean of the core_clk register arrivals, which the
two used spare flops now join.

Checks
~~~~~~

Release 2.2's own checks are listed below. The ECO stages that ran them
stay at commit e272b4b, and of the scripts only scripts/eco_def.py, the
changed-net routing script and the used-list options of the spare and
scan checks remain for the next metal-only change.

.. list-table::
   :header-rows: 1

   * - Check or report
     - Run by
     - Holds or reports
   * - Planner self-check (scripts/eco_plan.py)
     - ``make eco-plan``
     - The rewired next-state functions against the change, by
       simulation, and the fanout limit of every net that gains a load
   * - Held wiring (scripts/eco_def.py compare)
     - ``make eco-route``
     - Every net outside the ECO's list, the special nets, the
       components and the pins equal to release 2.1's
   * - Rerouted-net bound
     - ``make eco-apply``
     - The sign-off goal nets_rerouted equal to the ECO's list length
   * - Rewired pins' slack (flow/eco/eco_paths.tcl)
     - ``make eco-paths``, in ``make signoff`` at both periods
     - No negative slack through a rewired pin
   * - Spare and scan checks with the used list
     - ``make top-check-final`` and ``make scan-shift``
     - Every unused spare held to the release 2.1 rules, every used one
       out of its spare state, a used spare flop on a chain counted as a
       chain flop
   * - Idle power split
     - ``make idle-ratio``
     - The idle run's standard-cell power of the spare flops, of the
       top's latency padding ahead of the regional gates and of the rest

Release 3.0: power recovery
---------------------------

Release 3.0 folds release 2.2's patches into the sources, lays both
levels out afresh at 6.25 ns and signs the one layout off at both grades,
as release 2.1 did. Its aim is the block's standard-cell power in the
workload run, which the regional gates leave untouched because every pin
is busy. The function, every cycle of the interface document, the ports,
pins and outlines, the partitions' places, the clock structure (root,
trunk, H and the regional gates at the taps), the spare plan and every
limit of the four configurations stay as in release 2.2.

Power target
~~~~~~~~~~~~

The figure is the block's standard-cell power over the workload run's
window at the slow corner, from ``make idle-ratio`` on the final netlists
with extracted parasitics. SRAM power is reported beside it and is not
part of it. The sign-off command's power figures are taken at the typical
corner over the whole bench run, most of which is configuration traffic,
so they measure another activity and carry no bound.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Release 2.2
     - Bound
   * - Workload run, 6.25 ns
     - 61.72 mW
     - 55.5 mW
   * - Workload run, 7.27 ns
     - 53.07 mW
     - 47.7 mW
   * - Idle run, 6.25 ns
     - 3.28 mW
     - 3.28 mW

``make idle-ratio`` fails above any of these. Its split table gives each
level's registers, clock tree (every cell that drives a clock net, the
clock gates included) and logic, and one group for each register bank
that a measure below changes.

Registers that load only with their valids
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.2 several banks followed their source in every cycle, though
the workload sends no configuration access. Each now loads only while
its valid is set, behind a clock gate that the bank shares, with scan_en
as the gate's test enable. A register that gains an enable holds its last
value, so a read-back returns the same data in the same cycle as before.
Nothing changes at the block's ports, because the top's response path
takes a partition's read data only in the cycle that marks that
partition's read.

.. list-table::
   :header-rows: 1

   * - Bank (per partition)
     - Flops
     - Loads while
   * - sram_write_data
     - 32
     - a write is at the SRAM register band (in_cfg_valid and
       in_cfg_write)
   * - t5_deskew_data to t7_deskew_data
     - 42
     - a deskew write is in T4, T5 or T6
   * - t7_read_data, t8_read_data, out_rdata
     - 96
     - a read is in T6, T7 or T8

The stages of a pipeline share one gate, and each stage loads the one
before it whenever the gate is open, so a value moves with its valid.
sram_write_data has no reset. After a reset it reaches only the SRAMs'
data pins and the deskew pipeline, neither of which takes it before a
write has loaded it, and the four-state check shows no control output
unknown after reset.

The time-set table's rows are gated per row, but their D pins took
t1_word[25:0], lane 0's T1 edge register, which loads on every edge
request. The table's write data is now t1_word[25:0] ANDed with
timeset_write at T1. The write still lands at the end of the packet's T1
cycle, so an edge request in the next slot reads the new entry.
t2_data and t2_address, which also follow t1_word, are behind the pin
configuration gate already and cost 0.08 mW together, so they stay.

Age matrix
~~~~~~~~~~

The window's 276 age bits shared one gate that opened on every insert,
though an insert changes only the bits of its own entry. The 24 entries
now form four groups of six, and the bits between two groups (or within
one) share a gate that opens when an entry of either group is inserted.
That is ten gates. Under the workload, where each cycle reinserts one
pair of entries, about 45% of the bits are clocked in a cycle instead of
all of them.
Clock trees
~~~~~~~~~~~

Both levels' trees are built with cells up to 450 um apart, near the
fastest spacing of a buf_8 stage on the clock wire as the flow prices it
(2.5 ohm and 0.145 fF per um), and with the kit's inverters and buffers
listed, since the tree builder otherwise keeps to buffers alone at that
spacing. At 160 um the partition's tree had a cell on nearly every
branch and 17 levels, and at the top's 100 um the centre cluster's tree
was a chain of small inverters. The top pads each of its own groups up to
the latest group ahead of the group's local root, with sg13g2_buf_2
stages (0.100 ns each, a fifth less power per ns than sg13g2_buf_4).
With the leaner trees the partitions are the latest group, so no
padding stands ahead of a regional gate, and the idle run's padding is
what remains ahead of the ungated roots and the taps.

The top's repairs at the tree and at global route keep 0.4 ns of setup
in hand. Routed and extracted, the top's long paths across the strip
came out up to 0.3 ns slower than the global route's estimate, where
small cells drive wires of 130 to 220 fF.

Each segment SRAM's clock tap is chosen twice. The tree step picks a tap
and a buffer size at the placement estimate, and after global routing
flow/scripts/sram_clock_trim.tcl tries every tap on the read registers'
branches with buf_1 to buf_4 on the global routes' wires. It keeps the
lead within 0.2 to 0.3 ns nearest 0.27 ns that leaves 0.40 ns of read
slack, or else the one with the most read slack. The placement estimate
prices the long SRAM clock wire at about four times the resistance of
the Metal4 and Metal5 it is routed on, while the global routes' estimate
came within 0.02 ns of the extracted lead.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check or report
     - Run by
     - Holds or reports
   * - Power bounds and split
     - ``make idle-ratio``, in ``make signoff`` at both periods
     - The workload and idle bounds above at the slow corner, the idle
       ratio at most 15%, and the split by level and measure, whose parts
       must add up to the standard-cell total within 0.01 mW
   * - Clock goals
     - ``make flat-timing``
     - Skew at most 0.6 ns, insertion at most 4.0 ns, the top's latest
       sink at most 0.3 ns after the partitions' mean, vernier spread at
       most 0.198 ns, reported against their goals
   * - SRAM leads
     - ``make sram-report``
     - Each SRAM's lead and read data slack at both corners
   * - Utilization
     - ``make utilization``
     - The partition's utilization with the spares within 51% to 53%,
       and the gated share at least 90%

Release 3.1: the testbench watches the regional gates
-----------------------------------------------------

Release 3.1 changes the testbench, its bench model, the tests and the
make targets around them. rtl/, the constraints, the floorplan and the
flow are those of release 3.0 (179c10a), so ``make signoff`` rebuilds the
release 3.0 layout and every layout figure comes out equal. The bench
reads its replay cases from tests/cases.

Gate check
~~~~~~~~~~

The interface document's section Regional clock gates gives, in port
events and cycle numbers, which clock edges each regional gate passes:
the four pin gates, the capture read gate on core_clk and the capture
write gate on tmu_clk. The bench model (epc_gate_model in the bench's
package) predicts every edge from the requests that the bench sends, the
resets and the measurement port, and the bench compares each core cycle,
and each tmu_clk edge of the write gate, with the edges counted at the
gates. A gate that passes an edge it should not, or stops one, fails the
run with a ``MISMATCH gate`` line. The counted clocks are also checked for
unknown levels from the fourth core_clk edge and the second tmu_clk edge.
Where a term crosses between the clocks, the bench accepts either
outcome for the one edge that the crossing leaves open. In scan shift
every gate is open by its test enable, which the scan shift check covers,
so the check is suspended in test mode.

The sign-off command fails a bench file of the design that reaches inside
it, so the edges are counted by probes in tb/epc_tb_gates.sv, which
bind themselves to every clock gate cell and keep the six regional gates
by instance name. The cells keep their names in the RTL, in the flattened
design of a mutant run and in both netlists. Without the probes the bench
checks the ports alone and says so, and with ``+gate_check`` it fails
when no probe is bound.

``make gate-check`` runs all twelve bench runs with the probes at 7.27
and 6.25 ns in the four-state simulator, on the RTL in CI and also on
the synthesized and the final netlists of both levels in ``make
signoff``. On the RTL it also binds the window coverage monitor and
fails unless the window run reports every share at 100% on all four
pins. The sign-off configurations run the bench with the probes once
more as an extra bench, so that their mutant draws see the gated clocks.
The command's release bars count the design's own bench alone.

Counter clears
~~~~~~~~~~~~~~

A counter is cleared by a write to its own address. The config run ends
by writing STATUS and every time-set and segment entry whose low address
bits equal a counter's, and reads every counter again, so a clear that
decodes only the low bits fails the run.

Release 3.2: capture write side in a core reset
-----------------------------------------------

The capture write side takes no result at a tmu_clk edge at which it
sees a core reset. Its pending register loads ``meas_valid`` only with
capture enabled on the tmu_clk side and with the write side's copy of
the core reset released. The capture enable's synchroniser has no reset
and holds the enable from before a core reset for up to two tmu_clk
edges after the reset has cleared it. The write gate's rules are
unchanged, and at the edges that it still passes on that enable the
pending register loads 0.

The interface document also states the tmu_clk periods and stops that
the capture buffer allows (sections Ports and Resets).

The partition and the flow are those of release 3.1, so the partition's
layout comes out the same. The top is synthesized and laid out again
from the sources by ``make signoff``.

Verification
~~~~~~~~~~~~

The capture run of the bench has a core reset of four core
periods and 0.1 ns that falls 0.5 ns after a core_clk edge, with a
tmu_clk edge 3.0 ns before the core_clk edge that clears the capture
enable and a result at every tmu_clk edge. From the first accepted cycle
it reads CAPTURE_POP and CAPTURE_COUNT in turn for 30 cycles and expects
the empty response from each. The sign-off configurations of the top
plant the old pending term as a fault that this bench must fail. The
gate check's bench model takes the same term.
