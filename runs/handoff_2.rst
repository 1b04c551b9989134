Typical corner of the hand-off Liberty against flat timing
==========================================================

Run handoff-2 compared the typical corner's Liberty view, epc_top_typ.lib,
with flat timing of the routed block at its ports. Release 1.0 had written
and read back that view but compared only the slow and fast views. The
port comparison of ``make handoff`` now takes all three corners. The run
was ``make handoff`` on the release-1.0 layout, on 4 threads. The views,
constraints and read-backs were up to date, so only the typical flat port
timing and the comparison ran, in 48 seconds of wall time.

Flat timing at the typical corner links both levels' routed netlists
from their whole sign-off runs with the kit's typical cell and SRAM
libraries (typ_1p20V_25C), reads each level's typical parasitics from its
sign-off run, and applies the hand-off's typical functional constraints
(epc_top_func_typ.sdc) with every port budget at zero. Every driver with a
load had parasitics, and the 36 unannotated drivers are unloaded SRAM
outputs, as at the other corners.

::

   Hand-off: flat port timing at the typ corner, partitions u_pin0 u_pin1 u_pin2 u_pin3
   Hand-off: 347 ports timed flat, table ports_typ.tsv.new
   check log: ports_typ.log: clean, 2 lines
   compare ports: PASS: every port arc within 50 ps of flat timing

.. list-table:: Typical Liberty against flat timing, worst difference by port group
   :header-rows: 1

   * - Group
     - Arc
     - Ports
     - View (ns)
     - Flat (ns)
     - Worst difference (ps)
     - At port
   * - request
     - setup
     - 169
     - -0.5099
     - -0.5100
     - +0.4
     - req_data[49]
   * - request
     - hold
     - 169
     - 1.6539
     - 1.6546
     - -1.0
     - req_valid
   * - measurement
     - setup
     - 33
     - 0.0374
     - 0.0377
     - -0.4
     - meas_result[24]
   * - measurement
     - hold
     - 33
     - 0.6182
     - 0.6227
     - -4.7
     - meas_result[13]
   * - response
     - clock to output, late
     - 33
     - 3.4998
     - 3.5004
     - -1.1
     - rsp_valid
   * - response
     - clock to output, early
     - 33
     - 2.2564
     - 2.2578
     - -2.3
     - rsp_data[2]
   * - vernier
     - clock to output, late
     - 112
     - 2.7056
     - 2.7048
     - +4.4
     - vern1_fine[18]
   * - vernier
     - clock to output, early
     - 112
     - 2.2858
     - 2.2867
     - +2.5
     - vern3_fine[18]

The view and flat timing differ by at most 4.7 ps at the typical corner,
against the margin of 50 ps, with the derates on the view's
clock-to-output arcs as at the other corners. The slow and fast rows came
out as in release-1.0.

.. list-table:: Largest difference of any port arc (ps)
   :header-rows: 1

   * - Corner
     - release-1.0
     - handoff-2
   * - slow
     - 9.8
     - 9.8
   * - fast
     - 2.7
     - 2.7
   * - typ
     - not compared
     - 4.7

The whole table is in runs/excerpts/handoff_2_ports.tsv. As at the slow
and fast corners, only the functional mode's ports are compared, and the
figures rest on the kit's SRAM models.
