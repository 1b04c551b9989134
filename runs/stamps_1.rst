Stages that follow content
==========================

Every layout stage of both levels, the partition's views, the hand-off
steps and the own checks now depend on a stamp file that holds the
command words of the stage (without thread counts) and the sums of every
file it reads. make rewrites a stamp only when its content changes, so a
stage is redone when an input changes in content and not when it is only
newer.

Run stamps-1 showed it on a scratch clone at commit 24536e9 with a
complete build of both levels, whose stamps were written for the build as
it stood. Thread counts were given on the command line to show that they
are not part of any stamp.

.. list-table::
   :header-rows: 1

   * - Case
     - Command
     - What ran
     - Time
   * - Up to date
     - make pin-final pin-views top-gds PIN_CORES=4 TOP_CORES=4
     - nothing
     - 0.8 s
   * - Every committed file touched (209 files)
     - the same
     - nothing; 25 stamps summed again, none changed
     - 2.9 s
   * - One line of flow/epc_top/global_route_pre.tcl changed (the
       diodes one row further south)
     - make -n, then the same make
     - the top's global route, detailed route, final stage and GDS
       merge; nothing before global route, nothing of the partition
     - 39 s

The dry run names only the first stage to redo, because the later stages
depend on content that the redone stage has not written yet::

   $ make -n pin-final pin-views top-gds
   content of the inputs of build/top/stamps/5_1_grt.inputs changed
   ... do-grt

and the real run then goes on stage by stage::

   content of the inputs of build/top/stamps/5_route.inputs changed
   content of the inputs of build/top/stamps/6_final.inputs changed
   content of the inputs of build/top/stamps/gds.inputs changed

A change that leaves a stage's output byte for byte the same stops there:
a comment line added to the same script redid the global route, which
wrote identical databases, and nothing after it. For the partition, a
dry run after a comment line in its tree-stage script named that stage
alone; it was not run. A dry run records the new sums, so a change that is undone after
a dry run redoes its stage once. Files installed outside the project
(the kit, the flow scripts, the tools) are not summed.
