# Top level targets

ifndef content_stamp
include $(dir $(lastword $(MAKEFILE_LIST)))content.mk
endif
ifndef PNR_EXE
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk
endif

TOP_BUILD ?= $(abspath build/top)
TOP_BASE_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/epc_top/base

# Routed layout that the checks, pictures and hand-off read
# The flow's stages build the base variant. A metal-only change writes its
# layout as a variant of its own (integration notes, metal-only changes).
TOP_VARIANT ?= base
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/epc_top/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_BUILD)/reports/ihp-sg13g2/epc_top/$(TOP_VARIANT)
TOP_FLOORPLAN = $(TOP_BUILD)/floorplan/epc_top_floorplan.mk
TOP_NUMBERS = $(TOP_BUILD)/floorplan/epc_top_floorplan.tcl
TOP_FLOW_SDC = $(TOP_BUILD)/flow/epc_top.sdc
TOP_VIEWS = $(TOP_BUILD)/views
EPC_TOP_NETLIST ?= build/synth/epc_top/epc_top.v
EPC_TOP_SDC ?= constraints/epc_top/func.sdc
PARTITION_VIEWS ?= $(abspath build/pin/views)
PARTITION_RESULTS ?= $(abspath build/pin/results/ihp-sg13g2/epc_pin/base)
TOP_CORES ?= 5
TOP_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_KIT_LEFS = $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(TOP_SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
TOP_LEFS = $(TOP_KIT_LEFS) $(TOP_VIEWS)/epc_pin.lef
TOP_KIT_SLOW_LIBS = $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(TOP_SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
TOP_SLOW_LIBS = $(TOP_KIT_SLOW_LIBS) $(TOP_VIEWS)/epc_pin_slow.lib
TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/,epc_pin.lef epc_pin_slow.lib epc_pin_fast.lib epc_pin_typ.lib)
TOP_TIMING = $(TOP_BUILD)/timing/place
TOP_CTS_TIMING = $(TOP_BUILD)/timing/cts
TOP_PICTURE = $(TOP_BUILD)/epc_top_placed.png
TOP_CONFIG = flow/epc_top/config.mk
TOP_GATE_DELAY = 0.3
TOP_TRUNK_SCRIPTS = $(addprefix flow/clock/,clock_query.tcl epc_top_clock_cells.tcl epc_top_trunk.tcl trunk_report.tcl)
TOP_TREE_SCRIPTS = $(addprefix flow/clock/,clock_query.tcl epc_top_local_trees.tcl epc_top_latency.tcl trunk_report.tcl \
	epc_top_sram_clock.tcl) flow/epc_top/cts_post.tcl flow/scripts/spare_flops.tcl
TOP_KIT_FAST_LIBS = $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(TOP_SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
TOP_FAST_LIBS = $(TOP_KIT_FAST_LIBS) $(TOP_VIEWS)/epc_pin_fast.lib
TOP_GRT_TIMING = $(TOP_BUILD)/timing/grt
TOP_ROUTED_PICTURE = $(TOP_BUILD)/epc_top_routed$(if $(filter-out base,$(TOP_VARIANT)),_$(TOP_VARIANT)).png
PNR_TIMING_BREAKDOWN ?= $(wildcard tools/pnr_failing_paths.tcl)
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_CHECK_STAMPS = $(TOP_STAMPS)$(if $(filter-out base,$(TOP_VARIANT)),/$(TOP_VARIANT))

# Every stage reads the settings, the outline that they include and the partition's timing at both corners
TOP_SETTINGS = $(TOP_CONFIG) $(TOP_FLOORPLAN) $(TOP_VIEWS)/epc_pin_slow.lib $(TOP_VIEWS)/epc_pin_fast.lib

# Kit files of the flow's stages
# Every stage reads both corners' Liberty, the platform's settings and its wire
# parasitics. Only the first reads the LEFs, which its database carries on.
TOP_KIT_FILES = $(TOP_KIT_SLOW_LIBS) $(TOP_KIT_FAST_LIBS) $(TOP_PLATFORM_DIR)/config.mk $(TOP_PLATFORM_DIR)/setRC.tcl
TOP_GDS_KIT_FILES = $(TOP_KIT_LEFS) $(TOP_PLATFORM_DIR)/config.mk $(TOP_PLATFORM_DIR)/sg13g2.lyt \
	$(TOP_PLATFORM_DIR)/sg13g2.map $(TOP_PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	$(TOP_SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
TOP_FLOW_TOOLS = PNR FLOW FLOW_PYTHON

TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(PNR_EXE) \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(TOP_BUILD) \
	EPC_TOP_NETLIST=$(abspath $(EPC_TOP_NETLIST)) \
	EPC_TOP_SDC=$(TOP_FLOW_SDC) \
	EPC_TOP_FLOORPLAN=$(TOP_FLOORPLAN) \
	EPC_TOP_NUMBERS=$(TOP_NUMBERS) \
	EPC_TOP_VIEWS=$(TOP_VIEWS) \
	PLANNED_GATE_DELAY=$(TOP_GATE_DELAY) \
	CTS_EXTRA_ARGS="$(PNR_TREE_ARGS)" \
	NUM_CORES=$(TOP_CORES)

.PHONY: top-tools top-outline top-synth top-floorplan top-place top-timing top-def top-picture top-cts \
	top-early top-clean top-grt top-route top-final top-gds top-check-final top-routed-picture top-slack top-signoff \
	top-trunk-plan

# Stop early without the place-and-route program, which the tools make include names
top-tools:
	@test -n "$(PNR_EXE)" || (echo "PNR_EXE is not set"; false)

# Copy the partition views and GDS, so that a new partition run cannot change them under a stage
$(eval $(call content_stamp,$(TOP_STAMPS)/views.inputs,$(addprefix $(PARTITION_VIEWS)/,$(notdir $(TOP_VIEW_FILES))) \
  $(PARTITION_RESULTS)/6_final.gds))

$(TOP_VIEW_FILES) $(TOP_VIEWS)/epc_pin.gds &: $(TOP_STAMPS)/views.inputs
	mkdir -p $(TOP_VIEWS)
	cp $(addprefix $(PARTITION_VIEWS)/,$(notdir $(TOP_VIEW_FILES))) $(TOP_VIEWS)
	cp $(PARTITION_RESULTS)/6_final.gds $(TOP_VIEWS)/epc_pin.gds

# Measure the partition's own clock tree at both corners from its routed layout
PARTITION_LEFS = $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(TOP_SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
partition_tree = TREE_LEFS="$(PARTITION_LEFS)" \
	TREE_LIBS="$(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_$(2).lib $(TOP_SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(3).lib" \
	TREE_ODB=$(PARTITION_RESULTS)/6_final.odb TREE_SPEF=$(PARTITION_VIEWS)/epc_pin_$(1).spef \
	TREE_SDC=$(PARTITION_VIEWS)/epc_pin.sdc TREE_CORNER=$(1) TREE_OUT=$@.new NUM_CORES=$(TOP_CORES) \
	$(PNR_EXE) -exit flow/clock/partition_tree.tcl > $(TOP_VIEWS)/epc_pin_tree_$(1).log 2>&1 \
	|| (tail -20 $(TOP_VIEWS)/epc_pin_tree_$(1).log; false)

$(eval $(call content_stamp,$(TOP_STAMPS)/partition_tree.inputs,$(PARTITION_RESULTS)/6_final.odb \
  $(addprefix $(PARTITION_VIEWS)/,epc_pin_slow.spef epc_pin_fast.spef epc_pin.sdc) flow/clock/partition_tree.tcl,, \
  $(PARTITION_LEFS) $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib) \
  $(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(TOP_SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(corner).lib) \
  $(CONSTRAINT_HELPER),PNR))

$(TOP_VIEWS)/epc_pin_tree.mk: $(TOP_STAMPS)/partition_tree.inputs
	rm -f $@.new
	$(call partition_tree,slow,slow_1p08V_125C,slow_1p08V_125C)
	$(call partition_tree,fast,fast_1p32V_m40C,fast_1p32V_m55C)
	grep -h "^Partition tree:" $(TOP_VIEWS)/epc_pin_tree_slow.log $(TOP_VIEWS)/epc_pin_tree_fast.log
	mv $@.new $@

# Compute the outline and placement numbers from the netlist and the macros' views
$(eval $(call content_stamp,$(TOP_STAMPS)/outline.inputs,$(EPC_TOP_NETLIST) $(TOP_VIEWS)/epc_pin.lef \
  floorplan/epc_top_floorplan.py,,$(TOP_SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib,PYTHON))

$(TOP_FLOORPLAN) $(TOP_NUMBERS) &: $(TOP_STAMPS)/outline.inputs
	python3 floorplan/epc_top_floorplan.py --netlist $(EPC_TOP_NETLIST) \
	  --partition-lef $(TOP_VIEWS)/epc_pin.lef \
	  --sram-lef $(TOP_SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --liberty $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --output-dir $(TOP_BUILD)/floorplan

top-outline: $(TOP_FLOORPLAN)

# Leave scan_en and test_mode free in the flow
# Held at 0, they let the repairs move scan inputs onto any net, which breaks
# the chains. The sign-off modes hold them by case analysis. The flow's own
# additions keep core_clk off the tmu_clk registers all the same, and time
# scan_in for hold in place of its functional path-delay bound.
TOP_FLOW_SDC_DROP = set_case_analysis .*(scan_en|test_mode)|(set_max_delay|set_false_path) .*scan_in

$(eval $(call content_stamp,$(TOP_STAMPS)/flow_sdc.inputs,$(EPC_TOP_SDC) constraints/epc_top/flow.sdc, \
  grep -v -E "$(TOP_FLOW_SDC_DROP)"))

$(TOP_FLOW_SDC): $(TOP_STAMPS)/flow_sdc.inputs
	mkdir -p $(dir $@)
	grep -v -E "$(TOP_FLOW_SDC_DROP)" $(EPC_TOP_SDC) > $@
	cat constraints/epc_top/flow.sdc >> $@

# Take the netlist and constraints in as the flow's synthesis results
$(eval $(call content_stamp,$(TOP_STAMPS)/1_synth.inputs,$(EPC_TOP_NETLIST) $(TOP_FLOW_SDC) $(TOP_VIEWS)/epc_pin.lef \
  $(TOP_SETTINGS),,$(TOP_KIT_FILES) $(TOP_KIT_LEFS) $(CONSTRAINT_HELPER),$(TOP_FLOW_TOOLS)))

$(TOP_BASE_RESULTS)/1_synth.odb $(TOP_BASE_RESULTS)/1_synth.sdc &: $(TOP_STAMPS)/1_synth.inputs
	$(if $(PNR_EXE),,$(error PNR_EXE is not set))
	mkdir -p $(TOP_BASE_RESULTS)
	cp $(EPC_TOP_NETLIST) $(TOP_BASE_RESULTS)/1_2_yosys.v
	cp $(TOP_FLOW_SDC) $(TOP_BASE_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth

top-synth: $(TOP_BASE_RESULTS)/1_synth.odb

# Each stage restarts from the one before it
# The flow is called for its do- targets, which skip its own date checks. Its
# floorplan reads the routing layers too.
$(eval $(call content_stamp,$(TOP_STAMPS)/2_floorplan.inputs,$(TOP_BASE_RESULTS)/1_synth.odb $(TOP_BASE_RESULTS)/1_synth.sdc \
  $(TOP_SETTINGS) $(TOP_NUMBERS) flow/epc_top/floorplan.tcl flow/epc_top/macros.tcl flow/epc_top/pins.tcl \
  flow/epc_top/rows.tcl flow/epc_top/pdn.tcl flow/epc_top/route_layers.tcl flow/scripts/scan_swap.tcl \
  flow/scripts/tracks.tcl flow/scripts/spare_cells.tcl flow/clock/clock_query.tcl,,$(TOP_KIT_FILES),$(TOP_FLOW_TOOLS)))

$(TOP_BASE_RESULTS)/2_floorplan.odb $(TOP_BASE_RESULTS)/2_floorplan.sdc &: $(TOP_STAMPS)/2_floorplan.inputs
	$(TOP_FLOW) do-floorplan

top-floorplan: $(TOP_BASE_RESULTS)/2_floorplan.odb

# The trunk's report reads the planned gate delay and the partition's tree
$(eval $(call content_stamp,$(TOP_STAMPS)/3_place.inputs,$(TOP_BASE_RESULTS)/2_floorplan.odb $(TOP_BASE_RESULTS)/2_floorplan.sdc \
  $(TOP_SETTINGS) $(TOP_NUMBERS) $(TOP_VIEWS)/epc_pin_tree.mk flow/epc_top/global_place_post.tcl \
  flow/scripts/scan_stitch.tcl flow/epc_top/lane_regions.tcl $(TOP_TRUNK_SCRIPTS),PLANNED_GATE_DELAY=$(TOP_GATE_DELAY),$(TOP_KIT_FILES), \
  $(TOP_FLOW_TOOLS)))

$(TOP_BASE_RESULTS)/3_place.odb $(TOP_BASE_RESULTS)/3_place.sdc &: $(TOP_STAMPS)/3_place.inputs
	$(TOP_FLOW) do-place

top-place: $(TOP_BASE_RESULTS)/3_place.odb $(TOP_BASE_RESULTS)/3_place.def $(TOP_TIMING)/summary.txt

# Write the placed layout as DEF, for the early checks and the picture
$(eval $(call content_stamp,$(TOP_STAMPS)/place_def.inputs,$(TOP_BASE_RESULTS)/3_place.odb,,,PNR FLOW))

$(TOP_BASE_RESULTS)/3_place.def: $(TOP_STAMPS)/place_def.inputs
	ODB_FILE=$(TOP_BASE_RESULTS)/3_place.odb DEF_FILE=$@ $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

top-def: $(TOP_BASE_RESULTS)/3_place.def

# Time the placed top at the slow corner, and fail on a constraint that matches nothing
# The capture read data registers are timed with the delay that the tree gives their leaf.
TOP_PLANNED_LATENCY = u_capture.u_read.pop_data*/CLK 0.4
TOP_TIMING_KIT_FILES = $(TOP_KIT_LEFS) $(TOP_KIT_SLOW_LIBS) $(TOP_PLATFORM_DIR)/setRC.tcl $(CONSTRAINT_HELPER)
top_timing = mkdir -p $(2) && \
	TIMING_LEFS="$(TOP_LEFS)" TIMING_LIBS="$(TOP_SLOW_LIBS)" TIMING_ODB=$(1) \
	  TIMING_SDC=$(abspath $(EPC_TOP_SDC)) TIMING_REPORTS=$(2) PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
	  TIMING_MARGIN=1.5 TIMING_BREAKDOWN=$(PNR_TIMING_BREAKDOWN) NUM_CORES=3 \
	  TIMING_PLANNED_LATENCY="$(TOP_PLANNED_LATENCY)" \
	  $(PNR_EXE) -exit flow/scripts/placed_timing.tcl > $(2)/timing.log 2>&1 \
	  || (tail -20 $(2)/timing.log; false) && \
	grep -E "^Timing:" $(2)/timing.log && \
	! grep -E "STA-[0-9]+.*(not found|does nothing)" $(2)/timing.log && \
	python3 flow/scripts/timing_triage.py --period $(EPC_CORE_PERIOD) $(2) | tee $(2)/triage.txt

$(eval $(call content_stamp,$(TOP_STAMPS)/place_timing.inputs,$(TOP_BASE_RESULTS)/3_place.odb $(EPC_TOP_SDC) \
  $(TOP_VIEWS)/epc_pin.lef $(TOP_VIEWS)/epc_pin_slow.lib flow/scripts/placed_timing.tcl $(PNR_TIMING_BREAKDOWN), \
  TOP_PLANNED_LATENCY=$(TOP_PLANNED_LATENCY), \
  $(TOP_TIMING_KIT_FILES),PNR PYTHON))

$(TOP_TIMING)/summary.txt: $(TOP_STAMPS)/place_timing.inputs
	$(call top_timing,$(TOP_BASE_RESULTS)/3_place.odb,$(TOP_TIMING))

top-timing: $(TOP_TIMING)/summary.txt

# Draw the placed top
$(eval $(call content_stamp,$(TOP_STAMPS)/picture.inputs,$(TOP_BASE_RESULTS)/3_place.def $(TOP_VIEWS)/epc_pin.lef \
  flow/scripts/picture.tcl,,$(TOP_KIT_LEFS),OPENROAD))

$(TOP_PICTURE): $(TOP_STAMPS)/picture.inputs
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_BASE_RESULTS)/3_place.def PICTURE_WIDTH=1500 \
	  PICTURE_PNG=$@ openroad -exit flow/scripts/picture.tcl

top-picture: $(TOP_PICTURE)

# Hold the top's constraints to their limits on the placed layout
top-early: $(TOP_BASE_RESULTS)/3_place.def
	signoff run signoff/epc_top.toml --early $< --out build/signoff/epc_top.early

# Build the local trees under the trunk, match the latencies and repair
# The repair reads the flow constraints again.
$(eval $(call content_stamp,$(TOP_STAMPS)/4_cts.inputs,$(TOP_BASE_RESULTS)/3_place.odb $(TOP_BASE_RESULTS)/3_place.sdc \
  $(TOP_SETTINGS) $(TOP_NUMBERS) $(TOP_VIEWS)/epc_pin_tree.mk $(TOP_FLOW_SDC) $(TOP_TREE_SCRIPTS), \
  PLANNED_GATE_DELAY=$(TOP_GATE_DELAY) CTS_EXTRA_ARGS=$(PNR_TREE_ARGS),$(TOP_KIT_FILES) $(CONSTRAINT_HELPER), \
  $(TOP_FLOW_TOOLS)))

$(TOP_BASE_RESULTS)/4_cts.odb $(TOP_BASE_RESULTS)/4_cts.sdc &: $(TOP_STAMPS)/4_cts.inputs
	$(TOP_FLOW) do-cts

# Estimate timing with the trees, the regional gates held to their plan while the partition view has none
$(eval $(call content_stamp,$(TOP_STAMPS)/cts_timing.inputs,$(TOP_BASE_RESULTS)/4_cts.odb $(EPC_TOP_SDC) \
  $(TOP_VIEWS)/epc_pin.lef $(TOP_VIEWS)/epc_pin_slow.lib flow/clock/epc_top_clock_estimate.tcl, \
  PLANNED_GATE_DELAY=$(TOP_GATE_DELAY),$(TOP_TIMING_KIT_FILES),PNR PYTHON))

$(TOP_CTS_TIMING)/summary.txt: $(TOP_STAMPS)/cts_timing.inputs
	mkdir -p $(TOP_CTS_TIMING)
	TIMING_LEFS="$(TOP_LEFS)" TIMING_LIBS="$(TOP_SLOW_LIBS)" TIMING_ODB=$(TOP_BASE_RESULTS)/4_cts.odb \
	  TIMING_SDC=$(abspath $(EPC_TOP_SDC)) TIMING_REPORTS=$(TOP_CTS_TIMING) PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
	  PLANNED_GATE_DELAY=$(TOP_GATE_DELAY) NUM_CORES=3 \
	  $(PNR_EXE) -exit flow/clock/epc_top_clock_estimate.tcl > $(TOP_CTS_TIMING)/timing.log 2>&1 \
	  || (tail -20 $(TOP_CTS_TIMING)/timing.log; false)
	grep -E "^Estimate:" $(TOP_CTS_TIMING)/timing.log
	python3 flow/scripts/timing_triage.py --period $(EPC_CORE_PERIOD) $(TOP_CTS_TIMING) | tee $(TOP_CTS_TIMING)/triage.txt

top-cts: $(TOP_BASE_RESULTS)/4_cts.odb $(TOP_CTS_TIMING)/summary.txt

# Route globally with diodes at the partitions' pins, and time the result
$(eval $(call content_stamp,$(TOP_STAMPS)/5_1_grt.inputs,$(TOP_BASE_RESULTS)/4_cts.odb $(TOP_BASE_RESULTS)/4_cts.sdc \
  $(TOP_SETTINGS) $(TOP_NUMBERS) flow/epc_top/global_route_pre.tcl flow/epc_top/route_layers.tcl \
  flow/scripts/antenna_margin.tcl,, \
  $(TOP_KIT_FILES),$(TOP_FLOW_TOOLS)))

$(TOP_BASE_RESULTS)/5_1_grt.odb $(TOP_BASE_RESULTS)/5_1_grt.sdc &: $(TOP_STAMPS)/5_1_grt.inputs
	$(TOP_FLOW) do-grt

stage_timing = mkdir -p $(2) && \
	TIMING_LEFS="$(TOP_LEFS)" TIMING_LIBS="$(TOP_SLOW_LIBS)" TIMING_ODB=$(1) TIMING_PARASITICS=$(3) \
	  TIMING_SDC=$(abspath $(EPC_TOP_SDC)) TIMING_REPORTS=$(2) PLATFORM_DIR=$(TOP_PLATFORM_DIR) NUM_CORES=$(TOP_CORES) \
	  $(PNR_EXE) -exit flow/epc_top/stage_timing.tcl > $(2)/timing.log 2>&1 \
	  || (tail -20 $(2)/timing.log; false) && \
	grep -E "^Timing:" $(2)/timing.log && \
	python3 flow/scripts/timing_triage.py --period $(EPC_CORE_PERIOD) $(2) | tee $(2)/triage.txt

$(eval $(call content_stamp,$(TOP_STAMPS)/grt_timing.inputs,$(TOP_BASE_RESULTS)/5_1_grt.odb $(EPC_TOP_SDC) \
  $(TOP_VIEWS)/epc_pin.lef $(TOP_VIEWS)/epc_pin_slow.lib flow/epc_top/stage_timing.tcl,, \
  $(TOP_TIMING_KIT_FILES),PNR PYTHON))

$(TOP_GRT_TIMING)/summary.txt: $(TOP_STAMPS)/grt_timing.inputs
	$(call stage_timing,$(TOP_BASE_RESULTS)/5_1_grt.odb,$(TOP_GRT_TIMING),global_routing)

top-grt: $(TOP_BASE_RESULTS)/5_1_grt.odb $(TOP_GRT_TIMING)/summary.txt

# Route in detail and fill, from the saved global routes
$(eval $(call content_stamp,$(TOP_STAMPS)/5_route.inputs,$(TOP_BASE_RESULTS)/5_1_grt.odb $(TOP_BASE_RESULTS)/5_1_grt.sdc \
  $(TOP_SETTINGS) flow/scripts/antenna_margin.tcl,,$(TOP_KIT_FILES),$(TOP_FLOW_TOOLS)))

$(TOP_BASE_RESULTS)/5_route.odb $(TOP_BASE_RESULTS)/5_route.sdc &: $(TOP_STAMPS)/5_route.inputs
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-route: $(TOP_BASE_RESULTS)/5_route.odb

# Write the final database, DEF, netlist and parasitics, then merge the GDS with the partitions'
$(eval $(call content_stamp,$(TOP_STAMPS)/6_final.inputs,$(TOP_BASE_RESULTS)/5_route.odb $(TOP_BASE_RESULTS)/5_route.sdc \
  $(TOP_SETTINGS),,$(TOP_KIT_FILES) $(TOP_PLATFORM_DIR)/rcx_patterns.rules,$(TOP_FLOW_TOOLS)))

$(TOP_BASE_RESULTS)/6_final.odb $(TOP_BASE_RESULTS)/6_final.def $(TOP_BASE_RESULTS)/6_final.v &: $(TOP_STAMPS)/6_final.inputs
	$(TOP_FLOW) do-finish

$(eval $(call content_stamp,$(TOP_STAMPS)/gds.inputs,$(TOP_BASE_RESULTS)/6_final.def $(TOP_CONFIG) $(TOP_FLOORPLAN) \
  $(TOP_VIEWS)/epc_pin.lef $(TOP_VIEWS)/epc_pin.gds,,$(TOP_GDS_KIT_FILES),KLAYOUT FLOW FLOW_PYTHON))

$(TOP_BASE_RESULTS)/6_final.gds: $(TOP_STAMPS)/gds.inputs
	$(TOP_FLOW) do-gds

top-final: $(TOP_BASE_RESULTS)/6_final.odb $(TOP_BASE_RESULTS)/6_final.def
top-gds: $(TOP_BASE_RESULTS)/6_final.gds

# Hold the routed top's spare-cell groups to their plan
# Only the south strip is held to the distance rule. The rows above the
# partitions hold the vernier port buffers alone. TOP_USED_SPARES names the
# ECO's list of used spare cells. The spare check, the scan shift check and the
# top's hand-off spare list read it when it is set, and it stays empty for the
# layout of release 2.1.
TOP_SPARE_GROUPS ?= 20
TOP_USED_SPARES ?=
TOP_SPARE_CHECK = --level top --groups $(TOP_SPARE_GROUPS) --rows-below 262$(if $(TOP_USED_SPARES), --used $(TOP_USED_SPARES))

top-check-final: $(TOP_RESULTS)/6_final.def
	python3 scripts/check_spares.py --def $< --lef $(TOP_LEFS) $(TOP_SPARE_CHECK)

# Draw the routed top with its wires
# The spare groups are outlined in white.
$(eval $(call content_stamp,$(TOP_CHECK_STAMPS)/routed_picture.inputs,$(TOP_RESULTS)/6_final.def $(TOP_VIEWS)/epc_pin.lef \
  flow/scripts/picture.tcl scripts/picture_marks.py $(TOP_USED_SPARES),,$(TOP_KIT_LEFS),OPENROAD PYTHON))

$(TOP_ROUTED_PICTURE): $(TOP_CHECK_STAMPS)/routed_picture.inputs
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_WIDTH=1500 \
	  PICTURE_WIRES=1 PICTURE_PNG=$@ openroad -exit flow/scripts/picture.tcl
	python3 scripts/picture_marks.py $@ --def $(TOP_RESULTS)/6_final.def --lef $(TOP_LEFS) \
	  $(if $(TOP_USED_SPARES),--used $(TOP_USED_SPARES))

top-routed-picture: $(TOP_ROUTED_PICTURE)

# Sign-off configurations of the variant at 6.25 and 7.27 ns
TOP_SIGNOFF_160 = epc_top_160
TOP_SIGNOFF_137 = epc_top

# Judge slack and electrical limits of the routed top between layouts
top-slack: $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds
	signoff run signoff/$(TOP_SIGNOFF_160).toml --only slack,electrical --out build/signoff/$(TOP_SIGNOFF_160).slack -j $(TOP_CORES)

top-slack-137: $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds
	signoff run signoff/$(TOP_SIGNOFF_137).toml --only slack,electrical --out build/signoff/$(TOP_SIGNOFF_137).slack -j $(TOP_CORES)

# Run the whole sign-off of the top, once the partition's own run has finished
top-signoff: $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds
	signoff run signoff/$(TOP_SIGNOFF_160).toml $(SIGNOFF_FLAGS) --out build/signoff/$(TOP_SIGNOFF_160).full -j $(TOP_CORES)
	signoff run signoff/$(TOP_SIGNOFF_137).toml $(SIGNOFF_FLAGS) --out build/signoff/$(TOP_SIGNOFF_137).full -j $(TOP_CORES)

# Write the trunk plan from the routed tree at the slow and the fast corner
# Register latencies and spreads come from flat timing's table by region, so
# the plan is written after flat timing.
TOP_SIGNOFF_PARASITICS ?= build/signoff/$(TOP_SIGNOFF_160).full/parasitics
TOP_FLAT_REGIONS ?= build/measure/160/flat_timing_regions.tsv
trunk_plan = TRUNK_LEFS="$(TOP_LEFS)" TRUNK_LIBS="$(2)" TRUNK_ODB=$(TOP_RESULTS)/6_final.odb \
	TRUNK_SPEF=$(TOP_SIGNOFF_PARASITICS)/$(3).spef TRUNK_SDC=$(abspath $(EPC_TOP_SDC)) TRUNK_CORNER=$(1) \
	TRUNK_FLAT_REGIONS=$(abspath $(TOP_FLAT_REGIONS)) \
	TRUNK_REPORT=$(TOP_REPORTS)/clock_trunk_plan_routed_$(1).rpt EPC_TOP_NUMBERS=$(TOP_NUMBERS) \
	EPC_CLOCK=$(abspath flow/clock) PLANNED_GATE_DELAY=$(TOP_GATE_DELAY) NUM_CORES=$(TOP_CORES) \
	$(PNR_EXE) -exit flow/clock/trunk_plan_routed.tcl > $(TOP_REPORTS)/clock_trunk_plan_routed_$(1).log 2>&1 \
	|| (tail -20 $(TOP_REPORTS)/clock_trunk_plan_routed_$(1).log; false)

TOP_TRUNK_PLANS = $(TOP_REPORTS)/clock_trunk_plan_routed_slow.rpt $(TOP_REPORTS)/clock_trunk_plan_routed_fast.rpt

$(eval $(call content_stamp,$(TOP_CHECK_STAMPS)/trunk_plan.inputs,$(TOP_RESULTS)/6_final.odb \
  $(TOP_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(TOP_SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef $(EPC_TOP_SDC) \
  $(TOP_VIEWS)/epc_pin.lef $(TOP_VIEWS)/epc_pin_slow.lib $(TOP_VIEWS)/epc_pin_fast.lib \
  $(TOP_NUMBERS) flow/clock/trunk_plan_routed.tcl flow/clock/trunk_report.tcl flow/clock/clock_query.tcl, \
  PLANNED_GATE_DELAY=$(TOP_GATE_DELAY),$(TOP_FLAT_REGIONS) $(TOP_KIT_LEFS) $(TOP_KIT_SLOW_LIBS) $(TOP_KIT_FAST_LIBS) \
  $(CONSTRAINT_HELPER),PNR))

$(TOP_TRUNK_PLANS) &: $(TOP_CHECK_STAMPS)/trunk_plan.inputs
	$(call trunk_plan,slow,$(TOP_SLOW_LIBS),slow_1p08V_125C)
	$(call trunk_plan,fast,$(TOP_FAST_LIBS),fast_1p32V_m40C)

top-trunk-plan: $(TOP_TRUNK_PLANS)
	cat $(TOP_TRUNK_PLANS)

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/objects $(TOP_BUILD)/reports $(TOP_BUILD)/timing \
	  $(TOP_STAMPS)
