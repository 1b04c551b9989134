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
ECO_COPIED := $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv) tools/synth.tcl constraints/epc_top/func.sdc

.PHONY: eco-source eco-synth eco-bench eco-model-test

# Apply the patches to a copy of the release 1.0 sources
# The copy also holds the synthesis script and the constraints, which find
# the RTL beside them.
$(eval $(call content_stamp,$(ECO_BUILD)/source.inputs,$(ECO_COPIED) $(ECO_PATCHES)))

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

# Test the patched reference model
eco-model-test: $(ECO_SOURCE)/applied
	python3 -m pytest -q $(ECO_SOURCE)/tests

# Synthesize the patched top as the reference of the ECO's equivalence
$(eval $(call content_stamp,$(ECO_BUILD)/synth.inputs,$(ECO_BUILD)/source.inputs $(PIN_VIEW)))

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

eco_layout = ECO_LIBS="$(TOP_SLOW_LIBS)" ECO_SDC=$(ECO_START_SDC) PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
	EPC_TOP_FLOW=$(abspath flow/epc_top) NUM_CORES=$(ECO_CORES) ECO_REPORTS=$(ECO_REPORTS) \
	FILL_CELLS="$(ECO_FILL_CELLS)" $(1) $(PNR_EXE) -exit eco/$(ECO_NAME)/$(2) > $(ECO_LAYOUT)/logs/$(3).log 2>&1 \
	|| (tail -20 $(ECO_LAYOUT)/logs/$(3).log; false)

$(eval $(call content_stamp,$(ECO_STAMPS)/eco_1_place.inputs,$(ECO_START) $(ECO_START_SDC) $(TOP_SLOW_LIBS) \
  eco/$(ECO_NAME)/edit.tcl flow/epc_top/route_layers.tcl))

$(ECO_LAYOUT)/eco_1_place.odb: $(ECO_STAMPS)/eco_1_place.inputs
	mkdir -p $(ECO_LAYOUT)/logs $(ECO_REPORTS)
	$(call eco_layout,ECO_START=$(ECO_START) ECO_OUT=$@,edit.tcl,eco_1_place)
	grep "^ECO:" $(ECO_LAYOUT)/logs/eco_1_place.log

$(eval $(call content_stamp,$(ECO_STAMPS)/eco_2_route.inputs,$(ECO_LAYOUT)/eco_1_place.odb $(ECO_START_SDC) \
  $(TOP_SLOW_LIBS) eco/$(ECO_NAME)/route.tcl flow/epc_top/route_layers.tcl,FILL_CELLS=$(ECO_FILL_CELLS)))

$(ECO_LAYOUT)/eco_2_route.odb: $(ECO_STAMPS)/eco_2_route.inputs
	$(call eco_layout,ECO_PLACED=$(ECO_LAYOUT)/eco_1_place.odb ECO_OUT=$@,route.tcl,eco_2_route)
	grep "^ECO:\|check_wiring" $(ECO_LAYOUT)/logs/eco_2_route.log

# Finish as the top's flow does: final report, database, DEF, netlist and merged GDS
ECO_FLOW = $(subst WORK_HOME=$(TOP_BUILD),WORK_HOME=$(ECO_LAYOUT),$(TOP_FLOW))

$(eval $(call content_stamp,$(ECO_STAMPS)/6_final.inputs,$(ECO_LAYOUT)/eco_2_route.odb $(ECO_START_SDC) $(TOP_SETTINGS)))

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v &: $(ECO_STAMPS)/6_final.inputs
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_LAYOUT)/eco_2_route.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) do-finish

$(eval $(call content_stamp,$(ECO_STAMPS)/gds.inputs,$(ECO_RESULTS)/6_final.def $(TOP_CONFIG) $(TOP_FLOORPLAN) \
  $(TOP_VIEWS)/epc_pin.lef $(TOP_VIEWS)/epc_pin.gds))

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/gds.inputs
	$(ECO_FLOW) do-gds

.PHONY: eco-place eco-route eco-final eco-gds
eco-place: $(ECO_LAYOUT)/eco_1_place.odb
eco-route: $(ECO_LAYOUT)/eco_2_route.odb
eco-final: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def
eco-gds: $(ECO_RESULTS)/6_final.gds
