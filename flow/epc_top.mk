# Top level targets

ifndef PNR_EXE
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk
endif

TOP_BUILD = $(abspath build/top)
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/epc_top/base
TOP_REPORTS = $(TOP_BUILD)/reports/ihp-sg13g2/epc_top/base
TOP_FLOORPLAN = $(TOP_BUILD)/floorplan/epc_top_floorplan.mk
TOP_NUMBERS = $(TOP_BUILD)/floorplan/epc_top_floorplan.tcl
TOP_FLOW_SDC = $(TOP_BUILD)/flow/epc_top.sdc
TOP_VIEWS = $(TOP_BUILD)/views
EPC_TOP_NETLIST ?= build/synth/epc_top/epc_top.v
EPC_TOP_SDC ?= constraints/epc_top/func.sdc
PARTITION_VIEWS ?= $(abspath build/pin/views)
TOP_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_LEFS = $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(TOP_SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(TOP_VIEWS)/epc_pin.lef
TOP_SLOW_LIBS = $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(TOP_SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(TOP_VIEWS)/epc_pin_slow.lib
TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/,epc_pin.lef epc_pin_slow.lib epc_pin_fast.lib epc_pin_typ.lib)
TOP_TIMING = $(TOP_BUILD)/timing/place
TOP_CTS_TIMING = $(TOP_BUILD)/timing/cts
TOP_PICTURE = $(TOP_BUILD)/epc_top_placed.png
TOP_CONFIG = flow/epc_top/config.mk
TOP_GATE_DELAY = 0.3
TOP_TRUNK_SCRIPTS = $(addprefix flow/clock/,clock_query.tcl epc_top_clock_cells.tcl epc_top_trunk.tcl trunk_report.tcl)
TOP_TREE_SCRIPTS = $(addprefix flow/clock/,clock_query.tcl epc_top_local_trees.tcl epc_top_latency.tcl trunk_report.tcl)
PNR_TIMING_BREAKDOWN ?= $(wildcard tools/pnr_failing_paths.tcl)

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
	NUM_CORES=3

.PHONY: top-tools top-outline top-synth top-floorplan top-place top-timing top-def top-picture top-cts \
	top-early top-clean

# Stop early without the place-and-route program, which the tools make include names
top-tools:
	@test -n "$(PNR_EXE)" || (echo "PNR_EXE is not set"; false)

# Copy the partition views, so that a new partition run cannot change them under a stage
$(TOP_VIEWS)/%: $(PARTITION_VIEWS)/%
	mkdir -p $(TOP_VIEWS)
	cp $< $@

# Compute the outline and placement numbers from the netlist and the macros' views
$(TOP_FLOORPLAN) $(TOP_NUMBERS) &: $(EPC_TOP_NETLIST) $(TOP_VIEWS)/epc_pin.lef floorplan/epc_top_floorplan.py
	python3 floorplan/epc_top_floorplan.py --netlist $(EPC_TOP_NETLIST) \
	  --partition-lef $(TOP_VIEWS)/epc_pin.lef \
	  --sram-lef $(TOP_SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --liberty $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --output-dir $(TOP_BUILD)/floorplan

top-outline: $(TOP_FLOORPLAN)

# Leave scan_en and test_mode free in the flow
# Held at 0, they let the repairs move scan inputs onto any net, which breaks
# the chains. The sign-off modes hold them by case analysis.
$(TOP_FLOW_SDC): $(EPC_TOP_SDC)
	mkdir -p $(dir $@)
	grep -v -E "set_case_analysis .*(scan_en|test_mode)" $< > $@

# Take the netlist and constraints in as the flow's synthesis results
$(TOP_RESULTS)/1_synth.odb: $(EPC_TOP_NETLIST) $(TOP_FLOW_SDC) $(TOP_VIEW_FILES) $(TOP_FLOORPLAN) | top-tools
	mkdir -p $(TOP_RESULTS)
	cp $(EPC_TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth

top-synth: $(TOP_RESULTS)/1_synth.odb

# Each stage restarts from the one before it
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN) $(TOP_CONFIG) \
    flow/epc_top/floorplan.tcl flow/epc_top/macros.tcl flow/epc_top/pins.tcl flow/epc_top/rows.tcl \
    flow/epc_top/pdn.tcl flow/scripts/scan_swap.tcl flow/scripts/tracks.tcl
	$(TOP_FLOW) do-floorplan

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb flow/epc_top/global_place_post.tcl \
    flow/scripts/scan_stitch.tcl $(TOP_TRUNK_SCRIPTS)
	$(TOP_FLOW) do-place

top-place: $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.def $(TOP_TIMING)/summary.txt

# Write the placed layout as DEF, for the early checks and the picture
$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

top-def: $(TOP_RESULTS)/3_place.def

# Time the placed top at the slow corner, and fail on a constraint that matches nothing
top_timing = mkdir -p $(2) && \
	TIMING_LEFS="$(TOP_LEFS)" TIMING_LIBS="$(TOP_SLOW_LIBS)" TIMING_ODB=$(1) \
	  TIMING_SDC=$(abspath $(EPC_TOP_SDC)) TIMING_REPORTS=$(2) PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
	  TIMING_MARGIN=1.5 TIMING_BREAKDOWN=$(PNR_TIMING_BREAKDOWN) NUM_CORES=3 \
	  $(PNR_EXE) -exit flow/scripts/placed_timing.tcl > $(2)/timing.log 2>&1 \
	  || (tail -20 $(2)/timing.log; false); \
	grep -E "^Timing:" $(2)/timing.log; \
	! grep -E "STA-[0-9]+.*(not found|does nothing)" $(2)/timing.log; \
	python3 flow/scripts/timing_triage.py $(2) | tee $(2)/triage.txt

$(TOP_TIMING)/summary.txt: $(TOP_RESULTS)/3_place.odb $(EPC_TOP_SDC) flow/scripts/placed_timing.tcl
	$(call top_timing,$<,$(TOP_TIMING))

top-timing: $(TOP_TIMING)/summary.txt

# Draw the placed top
$(TOP_PICTURE): $(TOP_RESULTS)/3_place.def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE_WIDTH=1500 PICTURE_PNG=$@ \
	  openroad -exit flow/scripts/picture.tcl

top-picture: $(TOP_PICTURE)

# Hold the top's constraints to their limits on the placed layout
top-early: $(TOP_RESULTS)/3_place.def
	signoff run signoff/epc_top.toml --early $< --out build/signoff/epc_top.early

# Build the local trees under the trunk and time the result
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_TREE_SCRIPTS)
	$(TOP_FLOW) do-cts

# Estimate timing with the trees, the regional gates held to their plan while the partition view has none
$(TOP_CTS_TIMING)/summary.txt: $(TOP_RESULTS)/4_cts.odb $(EPC_TOP_SDC) flow/clock/epc_top_clock_estimate.tcl
	mkdir -p $(TOP_CTS_TIMING)
	TIMING_LEFS="$(TOP_LEFS)" TIMING_LIBS="$(TOP_SLOW_LIBS)" TIMING_ODB=$< \
	  TIMING_SDC=$(abspath $(EPC_TOP_SDC)) TIMING_REPORTS=$(TOP_CTS_TIMING) PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
	  PLANNED_GATE_DELAY=$(TOP_GATE_DELAY) NUM_CORES=3 \
	  $(PNR_EXE) -exit flow/clock/epc_top_clock_estimate.tcl > $(TOP_CTS_TIMING)/timing.log 2>&1 \
	  || (tail -20 $(TOP_CTS_TIMING)/timing.log; false)
	grep -E "^Estimate:" $(TOP_CTS_TIMING)/timing.log
	python3 flow/scripts/timing_triage.py $(TOP_CTS_TIMING) | tee $(TOP_CTS_TIMING)/triage.txt

top-cts: $(TOP_RESULTS)/4_cts.odb $(TOP_CTS_TIMING)/summary.txt

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/objects $(TOP_BUILD)/reports $(TOP_BUILD)/timing
