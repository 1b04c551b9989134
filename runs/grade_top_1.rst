epc_top at 6.25 ns
==================

Run grade-top-1 laid the top out at 6.25 ns around the first routed
partition of the grade (grade-route-1) and judged it with the sign-off
command's slack and electrical checks at 6.25 ns. Every setup and hold
item passed, with rsp_ready into the response queue count the worst path
(+0.335 ns; +0.221 ns after the tree, estimated). One item failed: the
partition's minimum period, which its view carries from its own worst
path, the window issue path of grade-route-1.

::

   setup/func/slow_1p08V_125C   0.33542 ns, rsp_ready to u_response.queue_count[4]$_SDFF_PP0_/D
   hold/shift/fast_1p32V_m40C   0.091163 ns, req_data[33] to g_lane[0].u_lane.t1_edges[33]$_DFF_P_/D
   min_period/func/slow_1p08V_125C  -0.52527 ns, u_pin0/clk; 4 of 4 endpoints miss

Two changes followed. The response queue's next count is formed ahead
of rsp_ready, which now only picks one of two counts (finding H4 of the
design review). The partition took the new window (grade-window-1), and
the top was laid out again around it (grade-top-2).

.. list-table:: epc_top at 6.25 ns, slow corner, sign-off command
   :header-rows: 1

   * - Run
     - Worst setup (ns)
     - Worst hold (ns)
     - Partition minimum period slack (ns)
   * - grade-top-1
     - +0.335, rsp_ready to queue_count
     - +0.091 (shift, fast)
     - -0.525
   * - grade-top-2
     - +0.206, rsp_ready to u_request.t1_read
     - +0.066 (func, fast)
     - +0.386
   * - grade-top-2 with a hold margin of 0.05 ns (trial)
     - +0.094, u_request.in_cfg_data to u_pin3/in_cfg_data
     - +0.063
     -

In grade-top-2 the worst path runs from rsp_ready into the read
admission of the T1 stage, which takes a read while fewer than 16 are
outstanding or one leaves in the same cycle. Of its 1.66 ns of data,
0.33 ns is hold padding (a buffer on the port and a delay cell ahead of
the register), which the flow adds because it repairs hold with a
margin of 0.15 ns for the SRAM inputs. A trial with a margin of
0.05 ns took the padding off but placed the top differently, and the
configuration slot's path to partition 3 fell to +0.094 ns, so the
margin stays at 0.15 ns. The path keeps 0.206 ns, under the 0.31 ns that
the grade asks at placement but met at sign-off; at placement, before
the padding, it had +0.429 ns.
