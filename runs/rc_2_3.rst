Partition views from sign-off parasitics, and the scan chain heads
==================================================================

Runs rc-2 to rc-4 rebuilt both levels from the committed files and ran
the whole sign-off of each, then the project's own checks.

Partition views
---------------

Run handoff-1 had shown that views timed with the router's own
extraction put port arcs up to 110 ps early. In rc-2 the partition's
views were written from its whole sign-off run's parasitics for the
first time, and the top was laid out against them. The partition's
worst setup slack in its view session now equals sign-off's (0.842 ns
against 0.8427), and every Liberty port arc of the block lies within
8.2 ps of flat timing at both corners (35 ps before).

The top's latency match then found its latest tree group at 4.41 ns in
its estimate against 3.74 ns for the partitions, so it delayed the four
regional gates by five buffers each to keep the vernier registers with
the top's registers. Flat timing gives the result:

.. list-table:: Flat timing, func mode, slow corner
   :header-rows: 1

   * - Figure
     - top-route-3
     - rc-2
   * - Partition registers
     - 2.89 to 3.15 ns
     - 3.55 to 3.82 ns
   * - Largest insertion
     - 3.265 ns
     - 4.020 ns (limit 4.6)
   * - core_clk block skew
     - 0.377 ns
     - 0.532 ns (limit 0.8)
   * - Vernier spread
     - 0.058 ns
     - 0.058 ns (limit 0.5)

All three stay within their limits, with 0.58 ns of insertion margin
left. The later latency was kept: the top's trees are not shortened
here, so the regional gates wait for them.

Scan chain heads in shift mode
------------------------------

Flat timing of rc-2 gave shift mode at the fast corner a hold slack of
-0.00002 ns, which the check passed because it compared the value
rounded to four places (now six, and a minus sign fails)::

   Startpoint: scan_in[6] (input port clocked by scan_clk)
   Endpoint: u_pin0/t4_residual[1][0]$_DFF_PN0_
      1.620   data arrival time
      1.619   data required time
      0.000   slack

In shift mode the scan ports count from the mean arrival of scan_clk
over the whole block, about 0.17 ns ahead of the partitions' registers
at the fast corner. Neither sign-off run sees the path: the partition's
own run counts from its own mean arrival, and the top's run reads the
partition through a view whose functional constraints leave no scan_in
arc. rc-3 padded scan_in in the top's flow, which changed nothing on
this path (slack +0.0001 ns) for the same reason: the top's flow cannot
see the partition's chain heads. The partition's flow had never padded
them either, since its functional constraints bound scan_in by a path
delay alone.

rc-4 padded scan_in in the partition's own flow, from 0.3 ns below its
mean arrival. Its sign-off passed (setup +1.021 ns, hold +0.080 ns), but
the repairs came out 228 cells smaller (120 fewer sg13g2_buf_1 alone),
and the partition's utilization fell to 50.8%, under the 51% to 53% that
the utilization check allows. That change was reverted. Instead the
partition's timing views now keep scan_en and test_mode free and the
hold check from scan_in, as its flow does, so that they carry the scan
arcs: the top's flow pads scan_in into the chain heads, and the top's
shift mode times them. Run rc-5 carries that change.

Sign-off of rc-3: epc_top SIGNOFF PASS (30 checks), setup +0.914 ns,
hold +0.084 ns.
