# Release 2.2: CONTROL[5] spacing_check_off as a metal-only ECO on the routed release 2.1 top

# The RTL, model, testbench and tests of release 2.1 stay as they are. The
# change is a set of patches in eco/spacing_check_off/, which eco-sources
# applies to a copy under the build folder. Synthesis of the patched RTL gives
# the netlist that the ECO's layout is proved against.

ifndef content_stamp
include $(dir $(lastword $(MAKEFILE_LIST)))content.mk
endif

ECO_NAME ?= spacing_check_off
ECO_PATCHES = eco/$(ECO_NAME)
ECO_BUILD ?= build/eco/$(ECO_NAME)
ECO_SRC = $(ECO_BUILD)/src

# Folders copied from the checkout before the patches are applied
ECO_COPIED = rtl model tb tests constraints tools designs
ECO_PATCH_FILES = $(sort $(wildcard $(ECO_PATCHES)/*.patch))

.PHONY: eco-sources eco-synth

# Copy the release 2.1 sources and apply the patches in name order
# The copy is made in a scratch folder and then synchronised by content, so
# that a file of the copy changes date only when its content changes and the
# stages behind it follow content. A patch that does not apply stops here.
eco-sources:
	rm -rf $(ECO_BUILD)/src.new && mkdir -p $(ECO_BUILD)/src.new
	cp -r $(ECO_COPIED) $(ECO_BUILD)/src.new/
	set -e; for patch in $(ECO_PATCH_FILES); do \
	  echo "eco-sources: $$patch"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -r - -d $(ECO_BUILD)/src.new < $$patch; \
	done
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_BUILD)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_BUILD)/src.new

# Synthesize the patched top with the release 2.1 script and constraints
# The copy of tools/synth.tcl reads the RTL beside it, so the patched RTL.
ECO_SYNTH_DIR = $(ECO_BUILD)/synth/epc_top
ECO_NETLIST = $(ECO_SYNTH_DIR)/epc_top.v

$(eval $(call content_stamp,$(ECO_BUILD)/synth.inputs,$(wildcard $(ECO_SRC)/rtl/*.sv) $(ECO_SRC)/tools/synth.tcl \
  $(ECO_SRC)/constraints/epc_top/func.sdc $(PIN_VIEW),,$(SYNTH_KIT_FILES),SYNTH))

$(ECO_NETLIST): $(ECO_BUILD)/synth.inputs
	$(SYNTH_EXE) $(ECO_SRC)/tools/synth.tcl epc_top $(ECO_SYNTH_DIR) $(PIN_VIEW)

eco-synth: eco-sources
	$(MAKE) $(ECO_NETLIST)

# Plan the change on the routed release 2.1 top
# The planner reads the routed netlist and DEF, finds the nets of the change by
# simulation, picks the spare cells nearest them and checks the rewired
# next-state functions against the change before it writes the plan.
ECO_BASE = $(TOP_BASE_RESULTS)
ECO_PLAN = $(ECO_BUILD)/plan.tsv
ECO_USED = $(ECO_BUILD)/used_spares.tsv
ECO_NETS = $(ECO_BUILD)/changed_nets.txt
ECO_LOGIC = $(ECO_BUILD)/eco_logic

# The new flops join the nearest top chains
ECO_PLAN_ARGS = --stitch

$(eval $(call content_stamp,$(ECO_BUILD)/plan.inputs,$(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.def scripts/eco_plan.py, \
  $(ECO_PLAN_ARGS),$(CELL_LIBERTY),PYTHON))

$(ECO_PLAN) $(ECO_USED) &: $(ECO_BUILD)/plan.inputs
	python3 scripts/eco_plan.py --netlist $(ECO_BASE)/6_final.v --def $(ECO_BASE)/6_final.def \
	  --liberty $(CELL_LIBERTY) --plan $(ECO_PLAN) --used $(ECO_USED) $(ECO_PLAN_ARGS)

# Rewire the spare cells in the routed database and take the touched nets' wires off
$(eval $(call content_stamp,$(ECO_BUILD)/apply.inputs,$(ECO_BASE)/6_final.odb $(ECO_PLAN) flow/eco/apply_plan.tcl,,,PNR))

$(ECO_LOGIC).odb $(ECO_LOGIC).def $(ECO_NETS) &: $(ECO_BUILD)/apply.inputs
	ECO_START=$(ECO_BASE)/6_final.odb ECO_PLAN=$(ECO_PLAN) ECO_DB=$(ECO_LOGIC).odb ECO_DEF=$(ECO_LOGIC).def \
	  ECO_NETS=$(ECO_NETS) $(PNR_EXE) -exit flow/eco/apply_plan.tcl > $(ECO_BUILD)/apply.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/apply.log; false)
	grep "^apply_plan:" $(ECO_BUILD)/apply.log | tail -3
	$(eco_bound_check)

# Hold the sign-off bound on rerouted nets to the length of the list
# The bound is a number in each configuration, so a plan that changes more
# nets stops here rather than passing a looser goal.
ECO_SIGNOFF_CONFIGS = signoff/epc_top_eco_160.toml signoff/epc_top_eco.toml
define eco_bound_check
python3 -c 'import sys, tomllib; nets = sum(1 for line in open(sys.argv[1]) if line.strip()); \
  bounds = [goal["max"] for path in sys.argv[2:] for goal in tomllib.load(open(path, "rb")).get("goal", []) \
  if goal["figure"] == "nets_rerouted"]; print(f"eco: {nets} changed nets, sign-off bounds {bounds}"); \
  sys.exit(0 if len(bounds) == len(sys.argv) - 2 and set(bounds) == {nets} else 1)' $(ECO_NETS) $(ECO_SIGNOFF_CONFIGS)
endef

.PHONY: eco-plan eco-apply
eco-plan: $(ECO_PLAN)
eco-apply: $(ECO_LOGIC).def

# Route the changed nets alone, every other net held as special wiring
# The router moves neighbouring wires and clock trunks even when they are
# marked fixed, so it routes a scratch copy of the layout in which every other
# net is special. The changed nets' routes are then spliced into the rewired
# layout, and every net outside the list is compared with the base, wire by wire.
ECO_TECH_LEF = $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef
ECO_ROUTE_REPORTS = $(ECO_BUILD)/route
ECO_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/epc_top/eco
ECO_THREADS ?= 4
ECO_ROUTE_SPACING ?= 2.0
ECO_CLOCK_MOAT ?= 1.5
ECO_MOAT_CLEARANCE ?= 0.5
eco_route_env = ECO_LEFS="$(TOP_LEFS)" ECO_TRACKS=flow/scripts/tracks.tcl ECO_ROUTE_LAYERS=flow/epc_top/route_layers.tcl \
	ECO_THREADS=$(ECO_THREADS) EPC_ANTENNA_MARGIN=10 ECO_ROUTE_ARGS="$(PNR_ECO_ROUTE_ARGS)" ECO_REPORTS=$(ECO_ROUTE_REPORTS)

$(eval $(call content_stamp,$(ECO_BUILD)/route.inputs,$(ECO_LOGIC).def $(ECO_NETS) $(TOP_BASE_RESULTS)/6_final.def \
  $(TOP_VIEWS)/epc_pin.lef scripts/eco_def.py flow/eco/route_changed.tcl flow/eco/write_database.tcl \
  flow/scripts/tracks.tcl flow/epc_top/route_layers.tcl,ECO_THREADS=$(ECO_THREADS) ECO_ROUTE_SPACING=$(ECO_ROUTE_SPACING) ECO_CLOCK_MOAT=$(ECO_CLOCK_MOAT) ECO_MOAT_CLEARANCE=$(ECO_MOAT_CLEARANCE) \
  $(PNR_ECO_ROUTE_ARGS), \
  $(TOP_KIT_LEFS),PNR PYTHON))

$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc &: $(ECO_BUILD)/route.inputs
	mkdir -p $(ECO_ROUTE_REPORTS) $(ECO_RESULTS)
	python3 scripts/eco_def.py hold $(ECO_LOGIC).def --nets $(ECO_NETS) --lef $(ECO_TECH_LEF) \
	  --spacing $(ECO_ROUTE_SPACING) --clock-moat $(ECO_CLOCK_MOAT) --moat-clearance $(ECO_MOAT_CLEARANCE) \
	  -o $(ECO_BUILD)/scratch.def
	ECO_SCRATCH_DEF=$(ECO_BUILD)/scratch.def ECO_NET_LIST=$(ECO_NETS) ECO_ROUTED_DEF=$(ECO_BUILD)/routed.def \
	  $(eco_route_env) $(PNR_EXE) -exit flow/eco/route_changed.tcl > $(ECO_BUILD)/route.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/route.log; false)
	grep "^ECO route:" $(ECO_BUILD)/route.log
	python3 scripts/eco_def.py splice $(ECO_LOGIC).def $(ECO_BUILD)/routed.def --nets $(ECO_NETS) \
	  --lef $(ECO_TECH_LEF) -o $(ECO_BUILD)/spliced.def
	python3 scripts/eco_def.py compare $(TOP_BASE_RESULTS)/6_final.def $(ECO_BUILD)/spliced.def --nets $(ECO_NETS) \
	  --lef $(ECO_TECH_LEF) | tee $(ECO_BUILD)/compare.txt
	ECO_SPLICED_DEF=$(ECO_BUILD)/spliced.def ECO_DATABASE=$(ECO_RESULTS)/6_1_fill.odb \
	  $(eco_route_env) $(PNR_EXE) -exit flow/eco/write_database.tcl > $(ECO_BUILD)/database.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/database.log; false)
	grep "^ECO database:" $(ECO_BUILD)/database.log
	cp $(TOP_BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc

# Write the final database, DEF, netlist and parasitics, and merge the GDS, as the flow does
$(eval $(call content_stamp,$(ECO_BUILD)/final.inputs,$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc \
  $(TOP_SETTINGS) $(TOP_VIEWS)/epc_pin.lef $(TOP_VIEWS)/epc_pin.gds,,$(TOP_KIT_FILES) $(TOP_GDS_KIT_FILES) \
  $(TOP_PLATFORM_DIR)/rcx_patterns.rules,$(TOP_FLOW_TOOLS) KLAYOUT))

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds &: \
  $(ECO_BUILD)/final.inputs
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds

.PHONY: eco-route eco-final
eco-route: $(ECO_RESULTS)/6_1_fill.odb
eco-final: $(ECO_RESULTS)/6_final.gds

# Slack of every path through a rewired pin, at both corners in both modes
# Read from the sign-off run's layout and parasitics, each corner in a
# session of its own. A negative slack or a pin that is not found fails.
ECO_PATH_CORNERS = slow fast
eco_path_cells_slow = slow_1p08V_125C
eco_path_cells_fast = fast_1p32V_m40C
eco_path_srams_slow = slow_1p08V_125C
eco_path_srams_fast = fast_1p32V_m55C
eco_paths = EPC_CORE_PERIOD=$(MEASURE_PERIOD) \
	PATHS_LIBS="$(call measure_kit_libs,$(eco_path_cells_$(1)),$(eco_path_srams_$(1))) $(TOP_VIEWS)/epc_pin_$(1).lib" \
	PATHS_ODB=$(TOP_SIGNOFF_RUN)/layout/final.odb PATHS_SPEF=$(TOP_SIGNOFF_RUN)/parasitics/$(eco_path_cells_$(1)).spef \
	PATHS_SDC=constraints/epc_top/$(2).sdc PATHS_CORNER=$(1) PATHS_PLAN=$(ECO_PLAN) \
	PATHS_TABLE=$(MEASURE_DIR)/eco_paths_$(2)_$(1).tsv \
	openroad -no_splash -exit flow/eco/eco_paths.tcl > $(MEASURE_DIR)/eco_paths_$(2)_$(1).log 2>&1 \
	|| (tail -20 $(MEASURE_DIR)/eco_paths_$(2)_$(1).log; false)

.PHONY: eco-paths
eco-paths: $(ECO_PLAN)
	mkdir -p $(MEASURE_DIR)
	$(foreach corner,$(ECO_PATH_CORNERS),$(foreach mode,func shift,$(call eco_paths,$(corner),$(mode)) && \
	  echo "$(mode): $$(grep '^ECO paths: [a-z]*,' $(MEASURE_DIR)/eco_paths_$(mode)_$(corner).log)" &&)) true
	! grep -h -P "\t-[0-9.]+\t" $(MEASURE_DIR)/eco_paths_*.tsv

# The gate and four-state checks of the eco variant read the patched copy
# The copy is made again first, so that a fault planted in rtl/ reaches it.
ifeq ($(TOP_VARIANT),eco)
$(VERIFY_DIR)/gates.inputs $(VERIFY_DIR)/xprop.inputs: | eco-sources
endif
