Testbench of release 1.1
========================

Run tb-1.1 wrote the release 1.1 testbench from doc/interface.rst and
showed each new check failing on a wrong copy of the RTL. The testbench
is eco/capture_overflow_clear/tb.patch on release 1.0's tb/epc_tb.sv;
``make eco-source eco-bench`` applies it and runs it through the sign-off
command. All eleven runs end in BENCH PASS on the patched RTL::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 65 s

The new run capture_overflow simulates 103 us and makes 64,876 checks.
The bench keeps a history of drops, clears and resets and derives the
expected bit 3 of every STATUS read from it: a drop judged at J sets the
bit at the end of cycle q + 2, where q ends at the first core_clk edge
after J, a write of 1 clears it at the end of r + 1, and a set in the
same cycle wins.

.. list-table:: Sections of the capture_overflow run
   :header-rows: 1

   * - Section
     - What it checks
   * - Basics, tmu_clk 13.1 ns
     - A clear with no overflow; the buffer filled to 256; one drop
       sets the bit; writes of 0x7 and 0x0 keep it, 0x8 clears it; a
       later drop sets it again; twelve drops in back-to-back tmu_clk
       cycles with a clear every fourth core cycle, so that no drop may
       be lost
   * - Sweep, tmu_clk 20 ns
     - 96 drops: eight phases of J within a core cycle, six write cycles
       from q - 2 to q + 3, bit 3 at 1 or at 0 before the drop, 1,241
       STATUS reads. The bench moves J by holding one low half of
       tmu_clk longer and checks the logged J to 2 ps
   * - Capture disable and enable
     - The bit keeps its value while capture is off, a clear then holds,
       and drops set it again once capture is on
   * - Core reset alone
     - Bit 3 set or cleared before, a STATUS read or write in the first
       accepted cycle (e2), a read at e1 that gets no response, and ten
       tmu_clk cycles of reads after the release
   * - tmu reset alone
     - The same four cases, with the fall at four core phases; STATUS is
       read in every cycle and written during the reset, as tmu_rst_n
       rises and where the read side's hold ends
   * - E1
     - Twelve core resets of exactly four core periods, the fall just
       after a tmu_clk edge and the release late in a core cycle, at
       20 ns and at 31.7 ns, the slowest tmu_clk of the capture run; two
       of them with drops up to the reset

The capture run's 1.0 checks of bit 3 now follow the 1.1 cycles: reads
up to q + 1 see 0, reads from q + 2 see 1, a write of 0xF clears it, and
the later STATUS values are 0x4 and 0x0 in bits 3:2.

Each variant below is one edit on a copy of the patched RTL, run with
the final testbench in Verilator as the sign-off command's bench does.

.. list-table:: Wrong copies of the RTL
   :header-rows: 1

   * - Variant
     - Result
   * - The toggle cleared by either reset (the plan's first scheme, E1)
     - capture_overflow fails, 244 checks, first in the 31.7 ns E1 case
       at tmu phase 0.01
   * - The toggle moves while tmu_clk sees a core reset (E2)
     - fails, 117 checks, only in the two E1 cases with drops up to the
       reset
   * - A clear wins over a set
     - fails in the basics and at the sweep's meeting row
   * - The set one cycle later
     - capture_overflow and capture fail
   * - Only a rising toggle counts
     - fails, 437 checks
   * - Any STATUS write clears bit 3
     - fails on the writes of 0x7 and 0x0
   * - Neither reset clears bit 3
     - fails, 198 checks
   * - The detector's mask of the read side's hold removed
     - passes every run (finding E6)
   * - Release 1.0 RTL
     - capture fails ("STATUS 00000008 after a write of 1 to
       capture_overflow, expected the bit cleared") and capture_overflow
       fails; the other nine runs pass

The first version of the E1 section used the bench's ordinary reset
step, which holds the reset for about 31.7 ns, and did not catch the
first scheme at any phase. The section now drives each reset at chosen
times, because the scheme fails only when the reset is close to the
minimum and ends late in a core cycle. At 20 ns no phase catches it.

The patch also fixes a defect of the 1.0 bench (E7): Verilator truncated
$realtime inside an assignment pattern to whole nanoseconds, so every
logged measurement time was up to 1 ns early. With exact times every 1.0
run still passes.

The bench's simulation time went from 1.66 s to 3.70 s for all runs, and
the sign-off bench stage from 37 s to 50 to 66 s, most of it compilation.
Gate-level simulation, coverage and mutants were not part of this run;
the release run judges them.
