Tonga-EPC interface
===================

Tonga-EPC takes tester cycles from the sequencer on its south edge and
drives the vernier delay lines of four pins on its north edge. Every
request is one 168-bit word. An edge request carries up to two edges for
each pin, and the block hands each edge to the pin's vernier port after a
fixed latency plus the whole periods that its corrected time carries. A
configuration packet uses the same request slot to write or read the
block's tables and registers, and reads return on a valid/ready response
stream in request order. Time-measurement results arrive on their own
clock at the east edge and are read back through the response stream.

This document gives what you see at the ports and in the registers, with
the cycle in which each effect appears. Cycle numbers count core_clk
cycles. A request that is on ``req_`` in cycle r is sampled at the rising
edge that ends cycle r.

Ports
-----

.. list-table:: epc_top ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - Core clock, 137.5 MHz (7.27 ns) or 160 MHz (6.25 ns) by grade
   * - core_rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - req_valid
     - in
     - 1
     - core_clk
     - A request is on ``req_`` in this cycle
   * - req_cfg
     - in
     - 1
     - core_clk
     - 1 for a configuration packet, 0 for an edge request
   * - req_data
     - in
     - 166
     - core_clk
     - Request word, see below
   * - rsp_valid
     - out
     - 1
     - core_clk
     - A read response is on ``rsp_data``
   * - rsp_ready
     - in
     - 1
     - core_clk
     - The sequencer takes the response in this cycle
   * - rsp_data
     - out
     - 32
     - core_clk
     - Read data
   * - vernP_valid
     - out
     - 2
     - core_clk
     - Pin P (0 to 3), bit s: an edge leaves on slot s
   * - vernP_type
     - out
     - 6
     - core_clk
     - Pin P, bits 3s+2 to 3s: the edge type of slot s
   * - vernP_fine
     - out
     - 20
     - core_clk
     - Pin P, bits 10s+9 to 10s: the fine code of slot s
   * - tmu_clk
     - in
     - 1
     -
     - Measurement clock, rated 50 MHz, asynchronous to core_clk
   * - tmu_rst_n
     - in
     - 1
     - async
     - Measurement reset, active low
   * - meas_valid
     - in
     - 1
     - tmu_clk
     - A result is on ``meas_result``
   * - meas_result
     - in
     - 32
     - tmu_clk
     - Measurement result
   * - scan_clk
     - in
     - 1
     -
     - Scan clock, 25 MHz, used when test_mode is 1
   * - test_mode
     - in
     - 1
     - static
     - 1 selects scan_clk on every clock root and bypasses the reset synchronisers
   * - scan_en
     - in
     - 1
     - scan_clk
     - Scan shift enable, also the test enable of every clock gate
   * - scan_in
     - in
     - 22
     - scan_clk
     - Scan chain inputs
   * - scan_out
     - out
     - 22
     - scan_clk
     - Scan chain outputs

tmu_clk runs with a period of 20 ns or longer, and the block is timed at
20 ns. Any two judging edges of the capture buffer (see Capture buffer)
are then more than one core_clk period apart at both grades, as the drop
toggle needs. Outside a reset tmu_clk may stop. A result sampled at the
last rising edge before a stop is judged, and written or dropped, only at
the next rising edge, when tmu_clk runs again. Throughout every core
reset tmu_clk runs at 20 ns (see Resets).

Scan chains 0 to 5 run through the top's own registers. Chain 6 + 4p + c
is chain c of pin partition p. Hold test_mode and scan_en at 0 in
functional operation.

Request word
------------

In an edge request (``req_cfg`` = 0) the fields are as follows. Pin p
(0 to 3) and slot s (0 or 1) own bits 40p + 20s + 19 down to 40p + 20s.

.. list-table:: Edge request
   :header-rows: 1

   * - Bits
     - Field
   * - 40p + 20s + 19
     - Edge valid
   * - 40p + 20s + 18 to 40p + 20s + 16
     - Edge type
   * - 40p + 20s + 15 to 40p + 20s
     - Delay code
   * - 164 to 160
     - Time set (0 to 31)
   * - 165
     - Pattern start

An edge request is a tester cycle even when none of its edge valid bits
is set.

In a configuration packet (``req_cfg`` = 1) only bits 49 to 0 are read.

.. list-table:: Configuration packet
   :header-rows: 1

   * - Bits
     - Field
   * - 31 to 0
     - Write data
   * - 47 to 32
     - Address
   * - 49 to 48
     - Operation: 1 writes, 2 reads, 0 and 3 do nothing

A packet with operation 0 or 3 takes its request slot and has no other
effect. Configuration packets are not tester cycles. They do not advance
the period accumulator, but the cycles that they occupy count in the
spacing between edge requests.

Edge processing
---------------

Each edge request takes the current phase of the period accumulator as
its cycle start. The phase is a 16-bit fraction of a core cycle. The
request's time-set entry gives a rate class (2 bits), whole cycles
(8 bits) and a fraction (16 bits, in 65536ths of a cycle). After the
request the phase advances by the fraction modulo 65536, and the carry
out of that addition plus the whole cycles is the spacing in core cycles
that the next edge request must keep. A request with the pattern-start
bit set takes cycle start 0, is not checked, and the phase then becomes
its fraction. The first edge request after a core reset is not checked
either, and the phase starts at 0.

An edge request that arrives at another spacing is processed as if it
were on time and sets the sticky ``spacing_error`` bit. The spacing counts
every core cycle from one edge request to the next, including cycles that
are idle or hold configuration packets.

For each valid edge of an enabled pin the segment address is
{type, rate class, code[15:13]}. The segment entry holds offset[17:0] in
fine units (1/1024 of a core cycle) and slope[13:0], unsigned with 13
fraction bits. With the pin's deskew d (14 bits, fine units) and the
phase c, the corrected time in 1/64 fine units is

``T = 64 * offset + 64 * d + c + floor(slope * code[12:0] / 128)``

and the rounded time in fine units is ``F = floor((T + 32) / 64)``. The
fine code is F[9:0] and the whole periods carried are W = F[18:10], at
most 288.

The edge leaves the pin's vernier port in cycle r + 11 + W. In each cycle
a pin issues at most two edges. Slot 0 carries the edge with the smaller
fine code. For equal codes the edge of the older request goes in slot 0,
and between the two edges of one request the one from slot 0 of the
request. When a pin issues a single edge in a cycle, it leaves on slot 0.
A slot with ``vernP_valid`` low carries type 0 and fine code 0.

Reorder window
~~~~~~~~~~~~~~

Each pin holds its corrected edges in a reorder window of
EPC_WINDOW_DEPTH entries until they are due. An edge enters the window at
the end of cycle r + 8 and holds its entry for W + 1 cycles, up to and
including the cycle in which it is selected for issue. An entry that is
freed at the end of a cycle can take a new edge at the end of that same
cycle.

When more than two edges of a pin are due in one cycle, the two oldest
leave: the edges of the oldest request first, and of one request slot 0
before slot 1. These two are then put in fine-code order. Every other due
edge is dropped and counted as a collision of that pin.

When an edge finds no free entry, it is dropped and counted as an
overflow of that pin.

The entries are numbered 0 to EPC_WINDOW_DEPTH - 1. An entry is free at
the end of cycle t when it holds no edge or its edge is selected for
issue or dropped as a collision in cycle t, that is, due on the vernier
port in cycle t + 2. Of the
edges inserted at the end of cycle t, slot 0's edge takes the lowest free
entry, and slot 1's edge the next free entry above it, or the lowest free
entry when slot 0 carries no edge. Entry numbers do not show at the
ports. They fix which edges share the window's age bits, which the
testbench aims at.

At two edges in every cycle and a common W the window holds 2(W + 1)
edges, so the pin runs at full rate only while 2(W + 1) is at most
EPC_WINDOW_DEPTH. At the depth of this design (24) that is W up to 11. A
larger W, or a burst of larger W, overflows the window.

Turning the spacing check off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sequencer can hold a cycle on purpose, for example while a match loop
waits for the device. Every exit from such a loop arrives at another
spacing than its time set gives, and the spacing_error bit that it sets
would hide a real spacing error elsewhere in the pattern. From release
2.2 you can turn the check off around such sections with CONTROL bit 5
(spacing_check_off).

While the bit is 1, an edge request at another spacing does not set
``spacing_error``. The request is still processed as if it were on time,
and the phase, the spacing that the next request must keep and the count
of cycles since the last request run on exactly as with the check on. The
first edge request after the bit returns to 0 is therefore judged against
the spacing that its predecessor set, even if that predecessor came while
the check was off.

The bit is written like the other CONTROL bits, so a write of it takes
effect for every edge request after the write and for none before it. An
edge request at another spacing in the slot just before a write that sets
the bit still sets ``spacing_error``, and one in the slot just after it
does not. When the bit is cleared, a request just before the write is not
flagged and a request just after it is.

Releases up to 2.1 have no bit 5. They ignore a write of it and read 0
there, so you can tell the releases apart by writing CONTROL with bit 5
at 1 and reading it back.

Configuration
-------------

Configuration packets are processed in program order with the edge
requests. A write takes effect for every request after it and for none
before it. A read returns the value as written by every request before
it.

Registers
~~~~~~~~~

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - CONTROL
     - read, write
     - [3:0] pin enable, [4] capture enable, [5] spacing_check_off
       (release 2.2 and later)
   * - 0x0001
     - STATUS
     - read, write 1 to clear
     - [0] spacing_error, [1] response_overflow, [2] capture_underflow, [3] capture_overflow
   * - 0x0002
     - CAPTURE_COUNT
     - read
     - [8:0] results held, 0 to 256
   * - 0x0003
     - CAPTURE_POP
     - read
     - [31:0] the oldest result, which is removed
   * - 0x0010 + 4p
     - COLLISIONS p
     - read, write clears
     - [15:0] collisions of pin p
   * - 0x0011 + 4p
     - OVERFLOWS p
     - read, write clears
     - [15:0] window overflows of pin p
   * - 0x0012 + 4p
     - DISABLED_DROPS p
     - read, write clears
     - [15:0] edges dropped because pin p was disabled
   * - 0x0020 + i
     - TIMESET i (0 to 31)
     - read, write
     - [25:24] rate class, [23:16] whole cycles, [15:0] fraction

.. list-table:: Pin registers, pin p at base 0x1000 * (p + 1)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x000 + a
     - SEGMENT a (0 to 255)
     - read, write
     - [31:14] offset, [13:0] slope
   * - 0x100 + a
     - SEGMENT_COPY a
     - read, write
     - The same entry, read from the slot 1 copy
   * - 0x200
     - DESKEW
     - read, write
     - [13:0] deskew in fine units

A write to SEGMENT or SEGMENT_COPY writes both copies of the entry in the
same cycle. A read of SEGMENT returns the copy used by slot 0 and a read
of SEGMENT_COPY the copy used by slot 1. The segment tables are not reset
and hold unknown values after power-up. Writes to CAPTURE_COUNT,
CAPTURE_POP and other addresses are ignored. Reads of addresses not
listed return 0, as do bits not listed above.

The counters saturate at 0xFFFF. A collision or overflow is counted
within four cycles of the cycle in which the pin dropped the edge, and
the order between such a count and a read of the counter in those cycles
is free. A collision is dropped in the cycle in which the two edges that
leave are selected, two cycles before they are on the vernier port, and
an overflow in cycle r + 8 of the edge's request. An edge dropped
by a disabled pin is counted at the end of cycle r + 2 of its request.
When a write clears a counter in the same cycle as a count, the clear
wins. A STATUS bit that is set and written with 1 in the same cycle stays
set.

Timing of accesses
~~~~~~~~~~~~~~~~~~

.. list-table:: Where each access acts (request on ``req_`` in cycle r)
   :header-rows: 1

   * - Access
     - Acts at the end of cycle
   * - Top register read and write, TIMESET write
     - r + 1
   * - SEGMENT write and read
     - r + 4
   * - DESKEW write and read
     - r + 7
   * - spacing_error set by an edge request
     - r + 2

A read of STATUS in cycle r' therefore sees a spacing error of an edge
request in cycle r exactly when r' is at least r + 2. The same holds for
a read of DISABLED_DROPS and an edge request that the count includes.
The response_overflow and capture_underflow bits are set at the end of
cycle r + 1 of the read that causes them. A write of STATUS in cycle r
clears the bits written with 1 at the end of cycle r + 1, capture_overflow
included. The cycle in which capture_overflow is set is given under
Capture buffer.

A STATUS write in cycle r + 1 that writes bit 0 with 1 meets the set of
an edge request at another spacing in cycle r at the end of cycle r + 2.
While the check is on, the set wins as for every STATUS bit. An edge
request that spacing_check_off exempts sets nothing, so the clear then
acts alone:

.. list-table:: spacing_error after an edge request at another spacing in cycle r and a write of STATUS bit 0 in cycle r + 1
   :header-rows: 1

   * - spacing_check_off for the request
     - spacing_error at the end of cycle r + 2
   * - 0
     - 1
   * - 1
     - 0

Read responses
~~~~~~~~~~~~~~

Every read that is accepted returns exactly one response, in request
order. With no older response waiting, the response of a read in cycle
r is on ``rsp_`` in cycle r + 10, whatever ``rsp_ready`` does. A response
is taken in a cycle in which ``rsp_valid`` and ``rsp_ready`` are both high.
``rsp_data`` holds its value while ``rsp_valid`` is high and ``rsp_ready``
is low. Waiting responses leave back to back, one in each cycle in which
``rsp_ready`` is high.

The response queue holds 16 responses. A read is outstanding from its
request until its response is taken. A read that arrives while 16 reads
are outstanding is dropped, returns no response and sets the sticky
``response_overflow`` bit. A read taken in cycle t frees its place for a
read on ``req_`` in cycle t or later.

A read of a disabled pin's registers returns 0, and a write to them is
dropped.

Capture buffer
--------------

The capture buffer holds up to 256 measurement results in a two-port
SRAM. While capture is enabled, each rising edge of tmu_clk with
``meas_valid`` high takes ``meas_result`` into the buffer, except at the
edges at which the write side sees a reset (see Resets). A result that
arrives while the buffer is full is dropped, the stored results are kept,
and the sticky ``capture_overflow`` bit is set. The buffer counts as full
on the write side when it holds 256 results by the read pointer as last
synchronised into tmu_clk. The read pointer passes a two-flop
synchroniser, so a pop frees its place for a result sampled one to two
tmu_clk cycles after the pop acts, and not before.

Dropped results and capture_overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write side judges each result at the tmu_clk edge after the one that
sampled it, and there writes the result or drops it. Call that edge the
judging edge J of the result. Each drop toggles an event register on
tmu_clk, at most once per tmu_clk cycle, and the toggle reaches core_clk
through a two-flop synchroniser. Let q be the core_clk cycle that ends at
the first core_clk edge after J. The first synchroniser stage takes the
new value at that edge, or at the next one when J falls inside the
stage's setup and hold window, which happens in hardware but not in a
zero-delay simulation. With the first of these, capture_overflow is set at the end of cycle q + 2:

.. list-table:: capture_overflow after a drop judged at J (first stage takes it at the end of cycle q)
   :header-rows: 1

   * - Access on ``req_`` in cycle r
     - Result
   * - STATUS read, r at most q + 1
     - capture_overflow as it was before the drop
   * - STATUS read, r at least q + 2
     - capture_overflow = 1
   * - STATUS write with bit 3 at 1, r at most q
     - clears the bit at the end of cycle r + 1, and the drop sets it
       again at the end of cycle q + 2
   * - STATUS write with bit 3 at 1, r = q + 1
     - the set and the clear meet at the end of cycle q + 2, and the
       bit stays set
   * - STATUS write with bit 3 at 1, r at least q + 2
     - clears the bit at the end of cycle r + 1

When the first stage takes the toggle one edge later, every cycle above
moves one cycle later. In terms of time, a STATUS read whose request is
sampled four or more core cycles after J sees the drop, and one sampled
less than two core cycles after J does not.

Every drop sets capture_overflow, also when it is set already, so a clear
is followed by a set for each drop whose set falls after the clear. Two
judging edges are at least one tmu_clk period apart and core_clk samples
the toggle in every cycle, so no drop is lost, including drops in back
to back tmu_clk cycles. capture_overflow keeps its value while capture is
disabled, since a disabled buffer takes no result and drops none.

In release 1.0, capture_overflow was read only and was cleared only by a
reset, which also empties the buffer. A STATUS read there saw a drop
three or more core cycles after J.

A read of CAPTURE_POP returns the oldest result and removes it. A pop of
an empty buffer returns 0 and sets the sticky ``capture_underflow`` bit. A
result is held by CAPTURE_COUNT and can be popped no later than two
tmu_clk cycles plus three core cycles after the edge that took it.

Enabling capture takes effect on the tmu_clk side two to three tmu_clk
cycles after the write, and ``meas_valid`` is taken from then on.
Disabling capture stops new results only after the same delay. Results
already stored stay in the buffer and can be counted and popped while
capture is disabled. A result taken before the disable has reached the
tmu_clk side is written to the buffer.

Pin enable and disable
----------------------

Every pin comes out of reset disabled. A write of CONTROL in cycle r
enables a pin for every edge request from cycle r + 1 on. The pin's
regional clock gate passes its first edge at the end of cycle r + 2, two
edges before the next request reaches the pin, so an access in the very
next request slot is processed.

A write that disables a pin drops the pin's edges of every later request
at once and counts them in DISABLED_DROPS. Configuration packets for the
pin are dropped from then on too. Edges and reads sent to the pin before
the disable are completed, and the pin's gate stays open until the pin
has drained. The exact cycles are given under Regional clock gates. A pin
whose gate is closed holds ``vernP_valid`` at 0.

Enabling a pin again while its gate is still open from a disable is
allowed and takes effect as above.

Regional clock gates
--------------------

Each pin partition and the capture path sit behind their own clock gates
at the clock trunk's taps: one gate on core_clk for each pin, one on
core_clk for the capture buffer's read side and one on tmu_clk for its
write side. A gate passes whole clock pulses only. This section gives,
for each gate, the rising edges of its clock that it passes, in terms of
port events. It holds in the functional mode. In scan shift every gate
is open through its test enable.

Cycle c runs from one rising edge of core_clk to the next, and the edge
at the end of cycle c is the one that ends it. A request on ``req_`` in
cycle r is sampled at the end of cycle r. An accepted request is one that
the block takes (after the first accepted cycle of a reset, and for a
read, with a free place in the response queue).

Pin gates
~~~~~~~~~

The pin's gate passes the edge at the end of cycle c when either of these
holds:

- The last CONTROL write accepted in a cycle up to c - 2 enables the pin.
- The gate passed the edge at the end of cycle c - 1 and the pin had not
  drained by cycle c - 1.

A request is forwarded to a pin when it is accepted in a cycle in which
the pin is enabled and it carries a valid edge for the pin, or it is a
SEGMENT, SEGMENT_COPY or DESKEW read or write of the pin. For a pin that
a CONTROL write in cycle d disables, the drain cycle is the latest of the
terms below, over every request forwarded to the pin, where f is the
cycle of that request:

.. list-table:: Drain cycle of a disabled pin
   :header-rows: 1

   * - Term
     - Drain cycle at least
   * - The disable itself
     - d + 2
   * - Any forwarded request (hold-off)
     - f + 6
   * - An edge that takes a window entry, with v = f + 11 + W the cycle
       in which it is due on the vernier port (issued or dropped as a
       collision)
     - v + 2
   * - An edge dropped as an overflow
     - f + 11
   * - SEGMENT, SEGMENT_COPY or DESKEW read
     - f + 11
   * - DESKEW write
     - f + 10
   * - SEGMENT or SEGMENT_COPY write
     - f + 6

The pin has drained by cycle c when c is at least its drain cycle. The
gate then passes the edge at the end of the drain cycle and no edge after
it, until a CONTROL write enables the pin again. A disable that finds the
pin idle, with every term at most d + 2, lets the gate pass its last edge
at the end of cycle d + 2.

The drain never waits for a response to leave ``rsp_``. A read that
``rsp_ready`` holds in the response queue has left the pin long before,
so the pin's gate can close while its response is still waiting.

The terms follow from the pin's own pipeline. An edge request reaches the
pin's input registers at the end of cycle f + 2 and is inserted into the
window at the end of cycle f + 8, a read leaves the pin at the end of
cycle f + 8 and a DESKEW write acts at the end of cycle f + 7. The pin
reports idle one cycle after its last busy cycle, and the top registers
that report and the hold-off of three cycles before it closes the gate.

Capture read gate
~~~~~~~~~~~~~~~~~

The capture buffer's read side, on core_clk, passes the edge at the end
of cycle c when any of these holds:

- Capture is enabled by the last CONTROL write accepted in a cycle up to
  c - 3. After a write in cycle r that enables capture, the first edge is
  the one at the end of cycle r + 3. After a write in cycle r that
  disables it, this term's last edge is the one at the end of cycle r + 2.
- A CAPTURE_COUNT read in cycle c - 2 would return a count above 0. After
  a CAPTURE_POP read in cycle r that empties the buffer, this term's last
  edge is the one at the end of cycle r + 2.
- The write side was active at the core_clk edge at the end of cycle
  c - 3. The write side is active after every tmu_clk edge that its own
  gate passed with capture enabled on the tmu_clk side or with a result
  pending, as given under Capture write gate, but not after an edge at
  which it sees a reset: a tmu reset as given under Capture write gate,
  a core reset as given under Resets.
- A reset is seen, as given under Resets and gates.

The activity term crosses from tmu_clk through a two-flop synchroniser.
Its first stage can take a change one core_clk edge later when the
tmu_clk edge falls in its setup and hold window, so the edge that ends
this term can come one cycle later than stated. The testbench accepts
that edge either way.

Capture write gate
~~~~~~~~~~~~~~~~~~

The capture buffer's write side, on tmu_clk, passes a rising edge of
tmu_clk when any of these holds:

- Capture is enabled on the tmu_clk side. A CONTROL write in cycle r
  changes the capture enable at the core_clk edge at the end of cycle
  r + 1, and a core reset that falls in cycle F clears it at the edge at
  the end of cycle F + 1. A two-flop synchroniser on tmu_clk takes it at
  the next two tmu_clk edges, so the gate passes its first edge at the
  third tmu_clk edge after that core_clk edge, and after a disable or a
  core reset its last edge at the second.
- The edge is the judging edge of a result taken at the edge before it,
  so a result taken at the last enabled edge is still written.
- A tmu reset is seen, from the first tmu_clk edge after tmu_rst_n falls
  up to and including the second tmu_clk edge at which tmu_rst_n is
  sampled high.

A tmu_clk edge that coincides with the core_clk edge can be taken by the
synchroniser's first stage or not, so in that case the first and the last
edge of the enable term can each come one tmu_clk edge later. In
hardware the same happens when the core_clk edge falls in the first
stage's setup and hold window. The first and last edges thus come two to
three tmu_clk cycles after the write, as given under Capture buffer.

Resets and gates
~~~~~~~~~~~~~~~~

The gates' enable registers have no asynchronous reset. They load from
the core reset's synchronised copy at core_clk edges, so a closed gate
opens on the third core_clk edge after core_rst_n falls. Let core_rst_n
fall in cycle F and rise in cycle j, so that e0, the first edge at which
it is sampled high, ends cycle j. Each pin gate and the capture read gate
then pass:

- the edges at the end of cycles F and F + 1 as if no reset had come,
- every edge from the end of cycle F + 2 up to the end of cycle j + 3,
  that is, e0 to e3 for a reset of the minimum length,
- from the end of cycle j + 4 on, the edges that the rules above give
  with every pin and capture disabled, no result held and nothing
  forwarded before the reset. A CONTROL write in the first accepted cycle
  j + 2 that enables a pin therefore keeps its gate open without a gap.

At power-up with core_rst_n low from the start, the reset synchroniser
is cleared at the first core_clk edge. The gates are then unknown up to
the third core_clk edge and pass every edge from the fourth edge on, as
for a fall just after the first edge.

With tmu_rst_n low from the start, the capture write gate is unknown at
the first tmu_clk edge and passes every edge from the second one up to
the second edge at which tmu_rst_n is sampled high.

A tmu reset does not touch the pin gates. The capture read gate sees it
through the tmu reset's synchronised copy on core_clk. With tmu_rst_n
falling in cycle k and rising in cycle m, the read gate passes every edge
from the end of cycle k + 2 up to the end of cycle m + 3, or m + 4 when
the rise falls in the first stage's setup and hold window. The capture
write gate is open through a tmu reset as given above, and a core reset
closes it as it clears the capture enable.

Resets
------

core_rst_n and tmu_rst_n are asserted asynchronously and released
through two-flop synchronisers in their own domains. core_rst_n must
stay low for at least four core_clk periods, with core_clk running and
tmu_clk running at 20 ns throughout, and tmu_rst_n for at least four
tmu_clk periods with tmu_clk running.

A core reset alone clears the time-set table, every CONTROL bit
(spacing_check_off included), the deskews, the counters and STATUS,
empties the response queue and drops every request in flight. The
capture buffer is emptied from both sides. The segment tables keep their contents: the
registers that drive the SRAM inputs and the clock-gate enables are
cleared at a core_clk edge, never by an asynchronous clear, so a reset
cannot change an SRAM input between clock edges. A segment write that
was accepted before the reset is written completely or not at all. While
the core reset lasts, ``req_`` is ignored, and ``rsp_valid`` and every
``vernP_valid`` are 0 from the fall of core_rst_n. The capture buffer's
write side sees the core reset from the first tmu_clk edge after
core_rst_n falls up to and including the second tmu_clk edge at which
core_rst_n is sampled high, and ignores ``meas_valid`` at each of those
edges.

A tmu reset alone clears the write side of the capture buffer and
empties it from both sides. ``meas_valid`` is ignored while it lasts.
Edge processing, CONTROL and the responses are not affected. The read
side is held empty from the assertion on, so that no read sees the write
pointer while it jumps back to 0. Let k be the core_clk cycle in which tmu_rst_n
falls:

.. list-table:: Capture reads around a tmu reset
   :header-rows: 1

   * - CAPTURE_COUNT or CAPTURE_POP acts at the end of cycle
     - Result
   * - k or earlier
     - The buffer as it was before the reset
   * - k + 1
     - Either the buffer as it was or the empty response, since the fall
       of tmu_rst_n is asynchronous to core_clk
   * - k + 2 up to the end of the reset
     - The empty response
   * - After the reset
     - The empty response until the first result taken after the
       reset is held, as described under Capture buffer

The empty response is a count of 0, and a pop that returns 0 and sets
``capture_underflow``. The hold ends three or four core cycles after
tmu_rst_n rises, when the core side's copy of the reset is released. The
write pointer has crossed to core_clk as 0 long before then, because the
reset lasts at least four tmu_clk cycles.
A core reset empties the buffer in the same way from the core side.

capture_overflow follows either reset. A core reset clears it at the
first core_clk edge after core_rst_n falls. A
tmu reset clears it in the cycles of the table above: a STATUS read
that acts at the end of cycle k or earlier sees the bit as it was, one
at the end of cycle k + 1 sees either value, and one that acts from the
end of cycle k + 2 on sees 0. STATUS stays accessible through a tmu
reset, and a write to it then leaves the bit at 0.

Neither reset can set capture_overflow. The drop toggle on tmu_clk is
cleared by a tmu reset alone, and it holds its value while the tmu_clk
side sees a core reset, from the fall of core_rst_n until two tmu_clk
edges after its rise, so a core reset never moves it. The core side
ignores changes of the toggle from the cycle after a reset is first seen
until the read side's hold ends, and a tmu reset lasts long enough for
the cleared toggle to cross inside that hold. After either reset,
capture_overflow reads 0 until a result taken after the reset is
dropped.

First accepted cycle
~~~~~~~~~~~~~~~~~~~~

Number the rising edges of core_clk from the first one at which
core_rst_n is sampled high, as e0, e1, e2 and so on. A request sampled
at e1 or earlier is ignored. The first request that is accepted is the
one sampled at e2, that is, on ``req_`` in the cycle that ends at e2.

For tmu_rst_n, with the tmu_clk edges numbered in the same way, the
first result taken is the one sampled at e2, provided that capture is
enabled.

A STATUS read in the first accepted cycle after either reset returns
capture_overflow = 0, and a STATUS write there that writes bit 3 with 1
leaves it at 0. After a tmu reset alone every cycle is accepted, and the
same holds for the first access after the read side's hold ends.

After a core reset a CONTROL read in the first accepted cycle returns 0,
and the spacing check is on from that cycle, even if spacing_check_off
was 1 before the reset.

Test mode
---------

With test_mode at 1, every clock root takes scan_clk and both reset
synchronisers pass their reset port straight through. Every SRAM is
deselected, so the capture buffer takes no result and CAPTURE_POP
returns whatever its read register last held. With scan_en at 1
every scan chain shifts by one bit on each rising edge of scan_clk, and
every clock gate is open. The tester holds core_rst_n and tmu_rst_n
high during shift.

Latency summary
---------------

.. list-table::
   :header-rows: 1

   * - From request in cycle r
     - Result
   * - Edge with W whole periods
     - On the vernier port in cycle r + 11 + W
   * - Read, with no older response waiting
     - On ``rsp_`` in cycle r + 10
   * - Write
     - Seen by the next request

The fixed latency of 11 cycles holds for every edge. Two stages are held
in reserve in the plan for repeater registers. Any change of it is a
change of this specification.
