epc_top at global placement
===========================

Run place-top-1 placed the top with the four partitions as macros from
the partition's placed-stage views, built the planned trunk and regional
gates, and estimated the trees. Die 2826.24 x 1130.22 um (2.50:1),
channels 20.16 um, south strip 266.38 um, capture SRAM mirrored at the
east end so that its pins face north.

::

   [triage] worst slack -5.645 ns, TNS -7.957 ns, hold -0.501 ns
   core_clk       scan_out                      22  -5.645
   tmu_clk        u_capture.u_write.result      64  -2.312
   core_clk       rsp_data                      32   0.214
   core_clk       u_capture.u_read.pop_data     62   0.226

Every functional path meets (+0.214 ns at rsp_data). The failures are
scan paths that func mode still timed: scan_out[5] is launched by a
tmu_clk flop but budgeted on core_clk, and the stitcher joined core_clk
and tmu_clk flops on one chain, so a scan data input of a tmu_clk flop
was timed from a core_clk flop. The fix that follows is a bound of one
scan clock period on the scan ports in func mode, with the reason in the
constraints, and a chain of its own for the tmu_clk flops.

The trunk estimate after the local trees put the four taps within 15 ps
and the registers of every region within -0.14 and +0.06 ns of the
partitions, with insertion of 3.1 to 3.3 ns against the 4.6 ns limit.
One tap's gated trees could not end before 3.3 ns, so all four regional
gates were delayed alike by four buffers and the other groups padded to
the same latency.

The partition views in this run come from before the partition's clock
tree, so its clk pin carried 2.2 pF and paths into the partitions read
about 1.0 ns pessimistic.

.. image:: images/epc_top_placed.png
