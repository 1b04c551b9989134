Idle ratio at three corners and IR drop by rail
===============================================

Run measure-3 ran ``make idle-ratio`` and the new ``make ir-drop`` on
the release-1.0 layout, with the netlists, parasitics and reports of its
whole sign-off runs, on 4 threads. The idle ratio took 97 seconds of wall
time and the IR-drop sums under 2 seconds. Both passed. The tables are in
runs/excerpts/idle_ratio_3.tsv and ir_drop_3.tsv.

Idle ratio
----------

Release 1.0 measured the idle ratio at the typical corner only, but its
limit of 15%, like every target that names no corner, holds at the slow
corner. ``make idle-ratio`` now simulates the workload and idle runs once
and measures both windows at the slow, typical and fast corners, each
with its own cell and SRAM libraries and its sign-off parasitics. Only
the slow corner is judged.

::

   idle ratio: slow (slow_1p08V_125C, judged): workload 50.672 mW, idle 1.768 mW (standard cells), ratio 3.49%
   idle ratio: typ (typ_1p20V_25C, reported): workload 60.553 mW, idle 2.159 mW (standard cells), ratio 3.57%
   idle ratio: fast (fast_1p32V_m40C, reported): workload 73.563 mW, idle 2.662 mW (standard cells), ratio 3.62%
   idle ratio: PASS, 3.49% at the slow corner is at most 15%

.. list-table:: Idle ratio, standard cells
   :header-rows: 1

   * - Corner
     - release-1.0
     - measure-3
   * - Slow (1.08 V, 125 C)
     - not measured
     - 3.49% (1.768 of 50.672 mW)
   * - Typical (1.20 V, 25 C)
     - 3.57% (2.159 of 60.553 mW)
     - 3.57% (2.159 of 60.553 mW)
   * - Fast (1.32 V, -40 C)
     - not measured
     - 3.62% (2.662 of 73.563 mW)

The typical figures match those of release-1.0 to the last digit. At the
slow corner the idle run draws 1.77 mW, of which 1.45 mW is clock power
in the trunk and the trees up to the closed gates. Leakage of the
standard cells is 0.058 mW at 125 C, against 0.013 mW at the typical
corner, so it does not set the ratio. The lower supply cuts switching
and internal power of both runs alike, and the ratio moves by less than
0.2 points across the corners.

To see the check fail, ``make idle-ratio`` was run once more with
``IDLE_ARGS="--limit 3"`` and a scratch MEASURE_DIR. It stopped with
``FAIL, 3.49% at the slow corner is above 3%`` and make exited with
status 2. tests/test_idle_ratio.py repeats the verdicts with a stand-in
timer: a slow ratio of 16% fails while the typical one stays at 3.33%, a
miss at a reported corner passes, and a missing slow parasitics file, a
timer failure at one corner or an unannotated pin fails.

IR drop by rail
---------------

The sign-off report of each level gives its worst static drop on VDD and
on VSS against its share of 1.5%. ``make ir-drop`` reads both rails of
both levels from the reports and adds each rail over the levels against
the 3% limit. It fails when a report has no IR-drop check, lacks a rail
or gives a line that it cannot read, and when the worst rail differs from
the report's own ir_drop_pct figure.

.. list-table:: Worst static IR drop (% of 1.2 V), sign-off runs of release-1.0
   :header-rows: 1

   * - Rail
     - epc_pin
     - epc_top
     - Both levels
     - Limit
   * - VDD
     - 0.107 (1.28 mV)
     - 0.107 (1.29 mV)
     - 0.214
     - 3
   * - VSS
     - 0.070 (0.84 mV)
     - 0.093 (1.11 mV)
     - 0.163
     - 3

Asked for a third rail, VDDA, that neither report has, ``make ir-drop``
failed with ``gives no drop on VDDA`` for both levels.

Not checked: the sum takes the worst point of each level, which lie in
different places, so it bounds the drop rather than giving it at one
cell. ``make signoff`` does not include ``make ir-drop``.
