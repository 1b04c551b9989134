Stamps that follow the tools and the kit
========================================

Every stage stamp now holds, besides the command words and the sums of the
project's files, the version line of each installed tool that the stage
runs and the sums of the kit files and other installed files that it
reads. A new version of a tool therefore redoes exactly the stages that
run it, and a changed Liberty, LEF, GDS or platform script redoes the
stages that read it. Before, the stages followed the project's files only.

A stamp names its tools by the variables below. Each line is taken once per
make run, at its first use, and you can give ``NAME_VERSION_LINE`` on the
command line in its place. A tool that is missing, fails or prints nothing
fails every stamp of a stage that runs it. Kit files are summed as they
stand, like the layouts that the checks read, and are never prerequisites.
The commands of the synthesis tool, the router and the simulator are in
``tools/tools.mk``, and their versions are listed in tools/README.rst.

.. list-table::
   :header-rows: 1

   * - Name
     - Command
     - Line in run stamps-2
   * - ``SYNTH``, ``PNR``, ``SIM``
     - ``--version`` of each, in ``tools/tools.mk``
     - as in tools/README.rst
   * - ``OPENROAD``
     - ``openroad -version``
     - 26Q2
   * - ``STA``
     - ``sta -version``
     - 3.1.0
   * - ``KLAYOUT``
     - ``klayout -v``
     - KLayout 0.30.8
   * - ``PYTHON``
     - ``python3 --version``
     - Python 3.11.7
   * - ``FLOW``
     - digest of the flow's ``Makefile``, ``scripts/`` and ``util/``
     - 2d972037793e474b
   * - ``FLOW_PYTHON``
     - ``$PYTHON_EXE --version``, as the flow picks its Python
     - Python 3.11.7

The flow's checkout has no history, so its line is a digest of the files
that it runs. Its platform folder is kit and is summed by the stages that
read it. The constraints source the sign-off command's ``sdc.tcl``, so
that file is summed by every stage that reads them (synthesis, the first
layout stage and the tree stage of each level, every timing session and
the views).

Kit files per stage
-------------------

The flow's stages read both corners' Liberty (cells and the level's SRAM),
the platform's ``config.mk`` and ``setRC.tcl``. The first stage also reads
the LEFs, whose content the databases carry on, the partition's floorplan
reads the platform's ``fastroute.tcl`` and the final stage its extraction
rules. The GDS merge reads the LEFs, the GDS of the cells and the SRAM, the
layer map and ``sg13g2.lyt``.

.. list-table::
   :header-rows: 1

   * - Stages
     - Tools
     - Kit and installed files
   * - synthesis of both levels
     - SYNTH
     - slow Liberty of cells and both SRAMs, tech and cell LEF, ``sdc.tcl``
   * - seven layout stages of each level
     - PNR, FLOW, FLOW_PYTHON
     - ``PIN_KIT_FILES`` or ``TOP_KIT_FILES``, with the additions above
   * - GDS merge of each level
     - KLAYOUT, FLOW, FLOW_PYTHON
     - ``PIN_GDS_KIT_FILES`` or ``TOP_GDS_KIT_FILES``
   * - outlines
     - PYTHON
     - the LEFs (partition), the SRAM LEF and slow cell Liberty (top)
   * - placed DEF, placed netlist, hand-off netlist
     - PNR (and FLOW for the DEF, whose script is the flow's)
     - none
   * - placed, tree and global-route timing
     - PNR, PYTHON
     - LEFs, slow Liberty, ``setRC.tcl``, ``sdc.tcl``
   * - partition views, partition tree, trunk plan, hand-off views
     - PNR
     - LEFs and the Liberty of every corner read, ``sdc.tcl``
   * - pictures
     - OPENROAD
     - LEFs
   * - scan shift, four-state reset, gate check
     - SIM, PYTHON
     - typical cell Liberty, the four SRAM models that the scripts pick
   * - flat timing, idle ratio
     - PYTHON, PNR (and SIM for the idle ratio)
     - Liberty of the corners timed, ``sdc.tcl``, and the cell and SRAM
       models for the idle ratio
   * - utilization
     - PYTHON
     - cell and partition SRAM LEF, slow cell Liberty
   * - antenna check
     - PYTHON, KLAYOUT
     - the deck, its default rules and ``sg13g2_tech_mod.json``, LEFs
   * - hand-off constraint sessions
     - OPENROAD, PYTHON
     - the corner's Liberty and the LEFs, and ``sdc.tcl`` for the sessions
       that resolve the arrivals
   * - hand-off netlist, model and port sessions
     - STA, PYTHON
     - the corner's Liberty (none for the model)
   * - hand-off router sessions
     - PNR, PYTHON
     - tech and cell LEF, ``make_tracks.tcl``, ``setRC.tcl``, cell Liberty
   * - comparisons, wrapper
     - PYTHON
     - none

The partition's and the top's flow SDC filters, the copy of the partition
views and of the GDS, and the hand-off views' SDC filter run no tool and read
no kit file, so their stamps are unchanged.

Run stamps-2
------------

Run stamps-2 was made in a scratch clone at commit 6899625 on a copy of the
release-1.0 build of both levels. Before the change, a dry run of the
targets below, without the top's routed picture, named nothing to redo
except the antenna check, whose stamp held the absolute path of the
release's checkout in its command words. A stamp's command words are now
written relative to the checkout, as its file names already were. The
targets were::

   pin-final pin-views top-gds top-routed-picture scan-shift xprop flat-timing
   idle-ratio utilization gate-check antenna top-trunk-plan handoff

Every run gave ``PIN_CORES=4 TOP_CORES=4``, which no stamp holds.

.. list-table::
   :header-rows: 1

   * - Case
     - Command
     - What ran
     - Time
   * - New stamps
     - ``make -n`` on the targets without the routed picture, then with it
     - 63 stamps rewritten, then the routed picture's alone, so 64 of the
       build's 69 stamps in all, each once
     - 9.5 s, 10.1 s
   * - Outputs brought up to date
     - ``make -t`` on the targets
     - 98 outputs touched, none rebuilt
     - 15.8 s
   * - Up to date
     - ``make`` on the targets
     - nothing, every stamp summed and none changed
     - 11.2 s
   * - Up to date, as in stamps-1
     - ``make pin-final pin-views top-gds``
     - nothing
     - 4.6 s
   * - Router's line changed
     - ``make -n`` on the targets ``PNR_VERSION_LINE=changed``
     - 24 stages named, listed below
     - 11.5 s
   * - Synthesis line changed, for real
     - ``make synth-pin SYNTH_VERSION_LINE=changed``
     - synthesis of epc_pin, with the netlist byte for byte the same
     - 24.8 s
   * - Line restored
     - ``make synth-pin``, twice
     - synthesis of epc_pin once, then nothing
     - 28.6 s, 2.5 s
   * - After both
     - ``make -n`` on the targets
     - nothing
     - 10.9 s
   * - Router's line changed, for real
     - ``make build/handoff/epc_top.v PNR_VERSION_LINE=changed``, then
       without it, twice
     - the hand-off netlist, again once, then nothing, with the file
       unchanged
     - 3.3 s, 2.9 s, 2.0 s

GNU make 4.4.1 leaves one member of each grouped target untouched under
``make -t`` (both levels' ``6_final.v``, the partition's typical SPEF and
the twelve hand-off ``.ok`` files here), so those fifteen files were
touched by hand before the up-to-date runs.

Each dry run with one line changed was made on its own, with every stamp
saved before it and put back with its date after it, because a dry run
records what it sees. Each named the stages of its tool and no other:

.. list-table::
   :header-rows: 1

   * - Line changed
     - Stamps rewritten
     - Stages named
   * - ``SYNTH``
     - 2
     - synthesis of both levels
   * - ``PNR``
     - 24
     - seven layout stages of each level, partition views, partition tree,
       trunk plan, flat timing, idle ratio, hand-off netlist and views,
       three router sessions
   * - ``SIM``
     - 4
     - scan shift, four-state reset, gate check, idle ratio
   * - ``OPENROAD``
     - 14
     - both routed pictures, twelve hand-off constraint sessions
   * - ``STA``
     - 11
     - six netlist read-backs, three Liberty models, two port timings
   * - ``KLAYOUT``
     - 3
     - GDS merge of both levels, antenna check
   * - ``PYTHON``
     - 39
     - both outlines, the own checks and measurements, every hand-off
       session and comparison
   * - ``FLOW``, ``FLOW_PYTHON``
     - 16 each
     - seven layout stages and the GDS merge of each level

A check that cannot take its line fails. Each of these stopped at the
synthesis stamp with status 2, before any sum was written::

   $ make -n synth-pin SYNTH_EXE=/usr/local/bin/no-such-tool
   build/synth/epc_pin.inputs: SYNTH=NO-VERSION-LINE from /usr/local/bin/no-such-tool --version;
   $ make -n synth-pin SYNTH_VERSION_COMMAND=true
   build/synth/epc_pin.inputs: SYNTH=NO-VERSION-LINE from true;
   $ make -n synth-pin CONSTRAINT_HELPER=/opt/signoff/no-such-helper.tcl
   sha256sum: /opt/signoff/no-such-helper.tcl: No such file or directory

A command that exits with an error after printing a line fails the same
way. ``python3 -m pytest -q tests`` passed (64 tests), and ``make -n
signoff`` exited with status 0 in 43.8 s, naming only the two sign-off
runs and the reports, and changed no stamp.

Cost and what was not checked
-----------------------------

Reading the makefiles now takes 2.2 s instead of 0.8 s, most of it for the
version lines (``klayout -v`` alone takes 0.4 s), and ``make signoff``
reads them nine times. Every stamp with kit files is summed at every call.
In this clone every committed file is newer than the build. Run stamps-1
timed that case at 2.9 s for ``make pin-final pin-views top-gds``, and it
takes 4.6 s now.

No layout stage was run for real with a changed line, and no kit file was
changed, since the kit is read only here. The synthesis and hand-off
netlist runs show the same mechanism for real. The scan shift, reset and
gate checks follow the four SRAM models that their scripts picked in the
release, so a new model that the scripts' search would pick first is not
followed. The Python line names the interpreter, not the packages that
the scripts import. The equivalence checks are not stamped and take no
line. A dry run of ``pin-picture`` on a build without ``3_place.def``
fails at the picture's stamp, with or without this change.
