Four-state reset run, STATUS read after reset
=============================================

Run measure-1 recorded that, from an all-unknown start, the testbench's
idle run on the routed netlists read STATUS with bit 0 unknown. Run
xprop-1 looked for the register behind it.

On every netlist of the current configuration, the idle run with the
kit's cell models from an all-unknown start (no register
initialisation) passes: 15,290 checks, 0 failed, on both levels' routed
netlists, the sign-off runs' netlists and the synthesized ones. The
project's four-state check passes too (114 checks, 0 failed, 14 s).

The routed top of measure-1 was built from the RTL before commit
9647be7 and no longer exists. Two netlists were rebuilt to reproduce
it: that RTL synthesized again, and the current routed top with the
reset term of the capture write gate's enable tied off. Both give the
recorded line::

   MISMATCH read of 0001 ... expected 00000000, seen 0000000X

The printed digit covers bits 3 to 0, and the dump shows bits 2 to 0 at
0 and bit 3, ``capture_overflow``, unknown. The misreading as bit 0 came
from the hexadecimal print.

The chain: ``u_capture.u_write.pending`` powers up unknown, and its own
clock gate's enable (``enable_sync | pending``) is then unknown too, so
the gated clock only moves between 0 and unknown and the flop never
loads the 0 that reset applies. After the tmu reset ends, the SRAM write
enable, the write pointer, ``full`` and the write side's overflow flag
become unknown in turn, and the flag reaches STATUS bit 3 through its
synchroniser. From random 0 and 1 starts the same netlists always read
STATUS as 0 (52 runs over 15 to 20 seeds each): a ``pending`` that
starts at 1 opens its own gate and is cleared, and one that starts at 0
stays there. The unknown is therefore the cell models' four-state
pessimism and not a state that the hardware can reach. Commit 9647be7
holds that gate open while the tmu reset lasts, which removes it, and
every clock-gate enable in the RTL now has a reset term.

.. list-table:: Four-state check on the netlists (RTL, all-unknown start, four random starts)
   :header-rows: 1

   * - Netlist
     - Result
   * - Current routed netlists of both levels
     - 114 passed, 0 failed
   * - Current routed top with the gate's reset term tied off
     - 112 passed, 2 failed (rsp_data known, STATUS exactly 0)
   * - RTL before 9647be7, synthesized again
     - 74 passed, 2 failed (two random starts)

The check now prints the unknown bits of each read by field name, for
example ``unknown bits 3 capture_overflow``. What it does not see: the
runs are untimed (no glitches or reset-release races), SRAM contents stay
unknown in every start, and four random starts are a sample.
