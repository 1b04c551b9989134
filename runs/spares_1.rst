Spare cells
===========

Release 2.1 places spare groups at the floorplan of both levels. Runs
spares-1 to spares-4 built the groups and judged their places by the
largest Manhattan distance from a row point to a group, as the flow's
script measures it and as the spare check (scripts/check_spares.py)
measures it on the written DEF.

Group
-----

The plan's group of 15 cells has one tie-low cell for 28 inputs. The
kit's Liberty gives every output a default maximum fanout of 8, and the
sign-off command's electrical check holds every net to it, so the group
has four tie-low cells of 7 loads each and 18 cells in all, about
283 um2. The extra three cells cost 0.07 points of partition utilization.

Places
------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Choice of centres
     - Groups
     - Largest distance (um)
   * - spares-1
     - epc_pin
     - farthest point, then minimax rounds, distance to the centre
     - 12
     - 203.5 (script), 206.9 (check)
   * - spares-2
     - epc_pin
     - distance to the group's outline, each row's east end sampled
     - 12
     - 179.0
   * - spares-3
     - epc_top
     - groups added until every point is within 200 um
     - 19
     - 199.6
   * - spares-4
     - epc_top
     - the same within 190 um
     - 21 (20 and tmu)
     - 173.1

The script in spares-1 sampled each row from its west end in steps of
10 um and never its east end, so it read 203.5 um where the check, which
samples every 5 um to the end, read 206.9 um at the partition's east
edge. Measuring to the outline of a group, as the check does, and
sampling each row's end gave 179.0 um with the same 12 groups. At the top
a bound of 200 um gave 19 groups at 199.6 um. The release keeps 190 um,
for 21 groups at 173.1 um, so that the check's bound of 200 um holds
with room.

Checks
------

The spare check passed on the release's routed partition and top::

   [check] PASS 12 groups of 18 cells each with their masters
   [check] PASS 360 of 360 spare inputs tied (RESET_B high, the others low) to their own group's tie cells
   [check] PASS 24 spare flops on the ungated tree of port clk
   [check] PASS largest row-to-group distance 179.0 um at (7.68, 572.67) in row ROW_149, nearest group g03
   [check] PASS 42 spare flops on the ungated tree of the tap nearest in x (clock_tap_0 to 3), tmu on clock_direct_tmu
   [check] PASS largest row-to-group distance 173.1 um at (1640.08, 255.15) in row ROW_65, nearest group g11

The sign-off command's structure, equivalence and RTL checks passed on
the partition with spares in, first on the layout of spares-1 (``--only
slack,electrical,structure,equiv,rtl,placement,antenna,clocks``) and then
in the whole runs, with no entry for the spares: they drive nothing. Utilization of the partition is 52.9% with the spares and 52.3%
without them (3,397 um2 of spares over the 560,573 um2 core).

Clock tree
----------

With the 24 spare flops the partition's tree builder made a tree of 18
levels where it made 16 without them, and the partition's registers
arrive about 0.3 ns later (1.112 to 1.674 ns at the tree stage, against
0.723 to 1.359 ns in a build without spares from the same netlist). The
spare flops are not the latest sinks: at sign-off they arrive at 1.511
to 1.581 ns, the latest registers at 1.623 ns. The top's latency match
follows the partition's measured tree, so the block's insertion carries
this.

Run spares-5 bounded the partition's tree builder by its skew
(``-max_skew 0.1``, the top's setting). At the tree stage the registers
then arrived at 1.489 to 1.594 ns (105 ps of skew), but after the SRAM
clock taps, the repairs and routing the partition's measured tree was
1.354 to 1.737 ns with a mean of 1.623 ns, against 1.315 to 1.704 ns and
1.645 ns without the bound. A trial top on that partition had -0.028 ns
of setup at 6.25 ns at sign-off, so the bound was dropped.
