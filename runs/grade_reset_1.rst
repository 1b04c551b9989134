Reset tree of the partition
===========================

At 6.25 ns the partition's recovery path from rst_n to the vernier
registers kept +0.181 ns at placement (grade-place-1), under the 0.31 ns
gate. The path ran through 14 buffers. Synthesis builds the reset's
fanout tree before placement, so one branch served flops at both ends
of the partition, and the repairs then strung buffers along it:

::

   3.000  input external delay
   3.145  input557/X (sg13g2_buf_8)
   3.271  rebuffer1492/X (sg13g2_buf_1)
   ...                                   12 more buffers
   5.581  rebuffer1678/X (sg13g2_buf_2)
   5.584  vern_fine[14]$_DFF_PN0_/RESET_B     slack 0.181

Three trials on the same global placement, each followed by the
placement repair and timed at the slow corner:

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffers on the worst path
     - Worst recovery slack (ns)
   * - synthesis's tree kept (release 1.1 flow)
     - 14
     - +0.181
   * - synthesis's tree removed, a tree of own buffers split by place
       (256, 32 and 4 buffers)
     - 11, plus 6 repair buffers on the long upper nets
     - +0.29 in the trial, -0.560 in the flow's placement stage
   * - synthesis's tree removed, the repair builds the tree
     - 7
     - +1.15

The third trial went into the flow: a hook ahead of the placement repair
(flow/scripts/reset_tree.tcl) takes down the 255 buffers that synthesis
put on the reset net and puts their 1,486 loads back on the net of the
port's buffer, and repair_design builds the fanout tree from the placed
loads. The own tree was dropped, because its groups were made by count,
not distance, and its upper levels drove long wires that the repair
split again.

In the routed partition at 6.25 ns (sign-off command, slack only) the
recovery slack rose from +0.309 ns with the own tree to +0.437 ns, the
figure that the review had put at +0.11 ns for the release 1.1 flow.
