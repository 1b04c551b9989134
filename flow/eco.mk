# Release 1.1 functional ECO: capture_overflow cleared by a write

ifndef content_stamp
include $(dir $(lastword $(MAKEFILE_LIST)))content.mk
endif

ECO_NAME := capture_overflow_clear
ECO_PATCHES := $(addprefix eco/$(ECO_NAME)/,rtl.patch model.patch tests.patch tb.patch)
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/epc_top.v
PATCH_VERSION_COMMAND = patch --version
ECO_COPIED := $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv) tools/synth.tcl constraints/epc_top/func.sdc

.PHONY: eco-source eco-synth eco-bench eco-model-test

# Apply the patches to a copy of the release 1.0 sources
# The copy also holds the synthesis script and the constraints, which find
# the RTL beside them.
$(eval $(call content_stamp,$(ECO_BUILD)/source.inputs,$(ECO_COPIED) $(ECO_PATCHES),,,PATCH))

$(ECO_SOURCE)/applied: $(ECO_BUILD)/source.inputs
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tools $(ECO_SOURCE)/constraints
	cp -r rtl model tb $(ECO_SOURCE)/
	cp tools/synth.tcl $(ECO_SOURCE)/tools/
	cp -r constraints/epc_top $(ECO_SOURCE)/constraints/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco-source: $(ECO_SOURCE)/applied

# The partition's bench runs inside the release 1.1 top and testbench
pin-signoff bench-pin: $(ECO_SOURCE)/applied

# Test the patched reference model
eco-model-test: $(ECO_SOURCE)/applied
	python3 -m pytest -q $(ECO_SOURCE)/tests

# Synthesize the patched top as the reference of the ECO's equivalence
$(eval $(call content_stamp,$(ECO_BUILD)/synth.inputs,$(ECO_BUILD)/source.inputs $(PIN_VIEW),,$(SYNTH_KIT_FILES),SYNTH))

$(ECO_NETLIST): $(ECO_BUILD)/synth.inputs $(ECO_SOURCE)/applied
	$(SYNTH_EXE) $(ECO_SOURCE)/tools/synth.tcl epc_top $(ECO_SYNTH) $(PIN_VIEW)

eco-synth: $(ECO_NETLIST)

# Run the patched testbench through the ECO's sign-off configuration
eco-bench: $(ECO_SOURCE)/applied
	signoff run signoff/epc_top_eco.toml --only lock,design,bench --out build/signoff/epc_top_eco.bench

# Edit the routed top of release 1.0, one database per stage
# The start is the top's final database as the 1.0 scripts build it.
ECO_LAYOUT := $(abspath $(ECO_BUILD)/layout)
ECO_RESULTS := $(ECO_LAYOUT)/results/ihp-sg13g2/epc_top/base
ECO_REPORTS := $(ECO_LAYOUT)/reports/ihp-sg13g2/epc_top/base
ECO_STAMPS := $(ECO_LAYOUT)/stamps
ECO_CORES ?= 4
ECO_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
ECO_START := $(TOP_RESULTS)/6_final.odb
ECO_START_SDC := $(TOP_RESULTS)/6_final.sdc
ECO_KIT_FILES = $(TOP_KIT_SLOW_LIBS) $(TOP_PLATFORM_DIR)/setRC.tcl $(CONSTRAINT_HELPER)

eco_layout = ECO_LIBS="$(TOP_SLOW_LIBS)" ECO_SDC=$(ECO_START_SDC) PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
	EPC_TOP_FLOW=$(abspath flow/epc_top) NUM_CORES=$(ECO_CORES) ECO_REPORTS=$(ECO_REPORTS) \
	FILL_CELLS="$(ECO_FILL_CELLS)" $(1) $(PNR_EXE) -exit eco/$(ECO_NAME)/$(2) > $(ECO_LAYOUT)/logs/$(3).log 2>&1 \
	|| (tail -20 $(ECO_LAYOUT)/logs/$(3).log; false)

$(eval $(call content_stamp,$(ECO_STAMPS)/eco_1_place.inputs,$(ECO_START) $(ECO_START_SDC) $(TOP_VIEWS)/epc_pin_slow.lib \
  eco/$(ECO_NAME)/edit.tcl flow/epc_top/route_layers.tcl,,$(ECO_KIT_FILES),PNR))

$(ECO_LAYOUT)/eco_1_place.odb: $(ECO_STAMPS)/eco_1_place.inputs
	mkdir -p $(ECO_LAYOUT)/logs $(ECO_REPORTS)
	$(call eco_layout,ECO_START=$(ECO_START) ECO_OUT=$@,edit.tcl,eco_1_place)
	grep "^ECO:" $(ECO_LAYOUT)/logs/eco_1_place.log

$(eval $(call content_stamp,$(ECO_STAMPS)/eco_2_route.inputs,$(ECO_LAYOUT)/eco_1_place.odb $(ECO_START_SDC) \
  $(TOP_VIEWS)/epc_pin_slow.lib eco/$(ECO_NAME)/route.tcl flow/epc_top/route_layers.tcl, \
  FILL_CELLS=$(ECO_FILL_CELLS),$(ECO_KIT_FILES),PNR))

$(ECO_LAYOUT)/eco_2_route.odb: $(ECO_STAMPS)/eco_2_route.inputs
	$(call eco_layout,ECO_PLACED=$(ECO_LAYOUT)/eco_1_place.odb ECO_OUT=$@,route.tcl,eco_2_route)
	grep "^ECO:\|check_wiring" $(ECO_LAYOUT)/logs/eco_2_route.log

# Finish as the top's flow does: final report, database, DEF, netlist and merged GDS
ECO_FLOW = $(subst WORK_HOME=$(TOP_BUILD),WORK_HOME=$(ECO_LAYOUT),$(TOP_FLOW))

$(eval $(call content_stamp,$(ECO_STAMPS)/6_final.inputs,$(ECO_LAYOUT)/eco_2_route.odb $(ECO_START_SDC) $(TOP_SETTINGS),, \
  $(TOP_KIT_FILES) $(TOP_PLATFORM_DIR)/rcx_patterns.rules,$(TOP_FLOW_TOOLS)))

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v &: $(ECO_STAMPS)/6_final.inputs
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_LAYOUT)/eco_2_route.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) do-finish

$(eval $(call content_stamp,$(ECO_STAMPS)/gds.inputs,$(ECO_RESULTS)/6_final.def $(TOP_CONFIG) $(TOP_FLOORPLAN) \
  $(TOP_VIEWS)/epc_pin.lef $(TOP_VIEWS)/epc_pin.gds,,$(TOP_GDS_KIT_FILES),KLAYOUT FLOW FLOW_PYTHON))

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/gds.inputs
	$(ECO_FLOW) do-gds

.PHONY: eco-place eco-route eco-final eco-gds
eco-place: $(ECO_LAYOUT)/eco_1_place.odb
eco-route: $(ECO_LAYOUT)/eco_2_route.odb
eco-final: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def
eco-gds: $(ECO_RESULTS)/6_final.gds

# Judge the ECO with the sign-off command
ECO_SIGNOFF_RUN := build/signoff/epc_top_eco.full

.PHONY: eco-signoff eco-checks eco-trunk-plan eco-handoff
eco-signoff: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_NETLIST) $(ECO_SOURCE)/applied
	signoff run signoff/epc_top_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_RUN) -j $(TOP_CORES)

# Run the own checks on the ECO's layout, each in a folder of its own
# The partition is the release's, so only the top's netlist, parasitics, RTL
# and bench change.
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_CHECK_WORDS = VERIFY_TOP_RESULTS=$(ECO_RESULTS) TOP_SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) \
	XPROP_RTL=$(ECO_SOURCE)/rtl GATES_RTL=$(ECO_SOURCE)/rtl \
	VERIFY_DIR=$(ECO_CHECKS)/verify MEASURE_DIR=$(ECO_CHECKS)/measure ANTENNA_DIR=$(ECO_CHECKS)/antenna \
	ANTENNA_GDS=$(ECO_RESULTS)/6_final.gds ANTENNA_TOP_DEF=$(ECO_RESULTS)/6_final.def \
	IDLE_TB="$(ECO_SOURCE)/tb/epc_tb_pkg.sv $(ECO_SOURCE)/tb/epc_tb.sv"

eco-checks:
	$(MAKE) scan-shift xprop flat-timing idle-ratio utilization gate-check antenna ir-drop $(ECO_CHECK_WORDS)

# Write the trunk plan from the ECO's routed tree, after its flat timing
ECO_TRUNK_PLANS = $(ECO_REPORTS)/clock_trunk_plan_routed_slow.rpt $(ECO_REPORTS)/clock_trunk_plan_routed_fast.rpt
eco_trunk_plan = TRUNK_LEFS="$(TOP_LEFS)" TRUNK_LIBS="$(2)" TRUNK_ODB=$(ECO_RESULTS)/6_final.odb \
	TRUNK_SPEF=$(ECO_SIGNOFF_RUN)/parasitics/$(3).spef TRUNK_SDC=$(abspath $(EPC_TOP_SDC)) TRUNK_CORNER=$(1) \
	TRUNK_FLAT_REGIONS=$(abspath $(ECO_CHECKS)/measure/flat_timing_regions.tsv) \
	TRUNK_REPORT=$(ECO_REPORTS)/clock_trunk_plan_routed_$(1).rpt EPC_TOP_NUMBERS=$(TOP_NUMBERS) \
	EPC_CLOCK=$(abspath flow/clock) PLANNED_GATE_DELAY=$(TOP_GATE_DELAY) NUM_CORES=$(TOP_CORES) \
	$(PNR_EXE) -exit flow/clock/trunk_plan_routed.tcl > $(ECO_REPORTS)/clock_trunk_plan_routed_$(1).log 2>&1 \
	|| (tail -20 $(ECO_REPORTS)/clock_trunk_plan_routed_$(1).log; false)

$(eval $(call content_stamp,$(ECO_STAMPS)/trunk_plan.inputs,$(ECO_RESULTS)/6_final.odb $(EPC_TOP_SDC) \
  $(TOP_VIEWS)/epc_pin.lef $(TOP_VIEWS)/epc_pin_slow.lib $(TOP_VIEWS)/epc_pin_fast.lib \
  $(TOP_NUMBERS) flow/clock/trunk_plan_routed.tcl flow/clock/trunk_report.tcl flow/clock/clock_query.tcl, \
  PLANNED_GATE_DELAY=$(TOP_GATE_DELAY),$(ECO_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
  $(ECO_SIGNOFF_RUN)/parasitics/fast_1p32V_m40C.spef $(ECO_CHECKS)/measure/flat_timing_regions.tsv \
  $(TOP_KIT_LEFS) $(TOP_KIT_SLOW_LIBS) $(TOP_KIT_FAST_LIBS) $(CONSTRAINT_HELPER),PNR))

$(ECO_TRUNK_PLANS) &: $(ECO_STAMPS)/trunk_plan.inputs
	$(call eco_trunk_plan,slow,$(TOP_SLOW_LIBS),slow_1p08V_125C)
	$(call eco_trunk_plan,fast,$(TOP_FAST_LIBS),fast_1p32V_m40C)

eco-trunk-plan: $(ECO_TRUNK_PLANS)
	cat $(ECO_TRUNK_PLANS)

# Write the hand-off views of release 1.1 from the ECO's database
eco-handoff:
	$(MAKE) handoff HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_TOP_SIGNOFF=$(abspath $(ECO_SIGNOFF_RUN))

# Report the slack of the changed registers at the slow and fast corner from the sign-off parasitics
eco_paths = PATHS_LIBS="$(2)" PATHS_ODB=$(ECO_RESULTS)/6_final.odb PATHS_CORNER=$(1) \
	PATHS_SPEF=$(ECO_SIGNOFF_RUN)/parasitics/$(3).spef PATHS_SDC=$(EPC_TOP_SDC) \
	$(PNR_EXE) -exit eco/$(ECO_NAME)/paths.tcl 2>&1 | grep "^ECO paths:"

.PHONY: eco-paths
eco-paths:
	$(call eco_paths,slow,$(TOP_SLOW_LIBS),slow_1p08V_125C)
	$(call eco_paths,fast,$(TOP_FAST_LIBS),fast_1p32V_m40C)
