Antennas across the partition edge
==================================

The sign-off antenna check reads the top with each partition as an
abstract, so it does not see a net that runs from a top wire into a gate
inside a partition, or from a partition's output into a top gate. The
kit's own antenna deck run on the merged GDS passes most such nets,
because it counts a driver that only a higher metal joins. Run antenna-1
ran the project's antenna check: the kit's deck, copied at run time
under build/ with a diode counted only where the lower layers reach it,
on the merged GDS of the top.

.. list-table::
   :header-rows: 1

   * - Layout
     - Deck
     - Time
     - Result
   * - Top of 11:21
     - strict
     - 11 min
     - PASS, worst ratio 199.20 (listing from 50 up)
   * - Same, with the 728 partition-edge diodes deleted
     - strict
     - 11 min
     - FAIL, 43 gate pins over 200, worst 759.42
   * - Same, without the diodes
     - the kit's own
     - 12 min
     - 0 markers
   * - rc-2
     - strict
     - 11 min
     - PASS, worst ratio 195.84

Without its diodes the top breaks the rule on 43 pins: 33 partition input
gates and 10 top gates driven by partition outputs, each first over on
Metal3 or Metal4, the worst ``u_pin0/input543/A`` on
``in_cycle_start[13]`` at 757 on Metal3. The kit's own deck passes every
one of them. The top's flow places a diode beside each of the 440
partition inputs and each of the 288 top gates that a partition drives
(global_route_pre.tcl), and with them no ratio reaches 200. The nearest
are ordinary top nets (199.20 on ``rebuffer4893/A`` in the layout of
11:21, 195.84 in rc-2). The largest on a crossing net inside a partition,
167.67 on ``u_pin2/input541/A``, comes mostly from the partition's own
135 um Metal3 run from its pin to the buffer. Nothing stands over the
limit, so no repair was made. A diode beside each input port's first
gate inside the partition would add margin there.
