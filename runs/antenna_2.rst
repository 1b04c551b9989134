Antenna margin
==============

Release 2.0's worst ratio in the strict antenna check (``make antenna``,
the kit's deck with a diode counted only where the lower layers reach
it) was 198.22 on the top's input port net req_data[30], and the
partition's worst was 191.58 on a scan data net inside it. Release 2.1
aims at 190 at both levels with the rule left at the kit's 200. Runs
antenna-2 to antenna-4 ran the strict check after routing with both
levels' repairs keeping 10% below the rules (flow/scripts/antenna_margin.tcl
after global and after detailed routing).

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Worst top net
     - Worst partition net
   * - release-2.0
     - no margin
     - 198.22 (input3125/A, req_data[30])
     - 191.58 (busy_q SCD, net715)
   * - antenna-2
     - trial top grade-tap-4 with the margin, release 2.0's partition
     - 179.30 (input3096/A, req_data[154])
     - 191.58 (the same partition)
   * - antenna-3
     - partition with spares, margin 20%, checked alone
     - not in it
     - 154.67 (load_slew2404/A)
   * - antenna-4
     - release layout, margin 10% at both levels
     - 178.91 (an sg13g2_and2_1 input whose net the check could not name)
     - under 178.91

For the margin the top's repair added 14 diodes at global route in the
trial, and 10 at global route and 2 after detailed routing in the
release layout. The
partition's repair added none at 10% or at 20%: the router counts the
driver's diffusion on a net as protection at every layer, while the
strict check counts it only where the lower layers reach it, so the nets
that the strict check lists never reach the router's margin. The release
partition came out at 154.7 because its routes changed with the spares,
not because of the margin. Diodes at the partition's inputs were not
needed.

::

   Antennas: 0 violations at the rules, 10 diodes added for a margin of 10%
   Antennas: 0 violations at the rules, 2 diodes added for a margin of 10%
   Antennas: 0 violations at the rules after routing again
   antenna: worst ratio: 178.91 (limit 200)
   antenna: 0 gate pins over the limit, 0 of them within the allowance of 220
   antenna: PASS
