# Pin partition targets

PIN_BUILD ?= $(abspath build/pin)
PIN_RESULTS = $(PIN_BUILD)/results/ihp-sg13g2/epc_pin/base
PIN_REPORTS = $(PIN_BUILD)/reports/ihp-sg13g2/epc_pin/base
PIN_FLOORPLAN = $(PIN_BUILD)/floorplan/epc_pin.mk
PIN_FLOW_SDC = $(PIN_BUILD)/flow/epc_pin.sdc
EPC_PIN_NETLIST ?= build/synth/epc_pin/epc_pin.v
EPC_PIN_SDC ?= constraints/epc_pin/func.sdc
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEF_DIR = $(SRAM_DIR)/lef
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_LEF_DIR = $(PLATFORM_DIR)/lef
PIN_LEFS = $(PLATFORM_LEF_DIR)/sg13g2_tech.lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef \
	$(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
pin_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(2).lib
PIN_TIMING = $(PIN_BUILD)/timing/place
PIN_VIEW_DIR = $(PIN_BUILD)/views
PIN_PICTURE = $(PIN_BUILD)/epc_pin_placed.png
PIN_ROUTED_PICTURE = $(PIN_BUILD)/epc_pin_routed.png
PIN_CONFIG = flow/epc_pin/config.mk
PIN_CORES ?= 6
PIN_STAMPS = $(PIN_BUILD)/stamps

# Every stage reads the settings and the outline that they include
PIN_SETTINGS = $(PIN_CONFIG) $(PIN_FLOORPLAN)

# Kit files of the flow's stages
# Every stage reads both corners' Liberty, the platform's settings and its wire
# parasitics. Only the first reads the LEFs, which its database carries on.
PIN_KIT_FILES = $(call pin_libs,slow_1p08V_125C,slow_1p08V_125C) $(call pin_libs,fast_1p32V_m40C,fast_1p32V_m55C) \
	$(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl
PIN_GDS_KIT_FILES = $(PIN_LEFS) $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
	$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
PIN_FLOW_TOOLS = PNR FLOW FLOW_PYTHON

PNR_TIMING_BREAKDOWN ?= $(wildcard tools/pnr_failing_paths.tcl)

PIN_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(PNR_EXE) \
	DESIGN_CONFIG=$(abspath $(PIN_CONFIG)) \
	WORK_HOME=$(PIN_BUILD) \
	EPC_PIN_NETLIST=$(abspath $(EPC_PIN_NETLIST)) \
	EPC_PIN_SDC=$(PIN_FLOW_SDC) \
	EPC_PIN_FLOORPLAN=$(PIN_FLOORPLAN) \
	NUM_CORES=$(PIN_CORES)

.PHONY: pin-tools pin-outline pin-synth pin-floorplan pin-place pin-timing pin-def pin-picture pin-check \
	pin-cts pin-grt pin-route pin-final pin-routed-picture pin-check-final pin-views pin-slack pin-signoff pin-signoff-160 pin-signoff-137 \
	pin-clean

# Stop early without the place-and-route program, which the tools make include names
pin-tools:
	@test -n "$(PNR_EXE)" || (echo "PNR_EXE is not set"; false)

# Compute the outline from the netlist
# The top's own area is the plan's estimate here, not its netlist: the top is
# synthesized against this partition's views, so it comes later in a clean build.
$(eval $(call content_stamp,$(PIN_STAMPS)/outline.inputs,$(EPC_PIN_NETLIST) floorplan/epc_pin_floorplan.py,, \
  $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(SRAM_LEF_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef,PYTHON))

$(PIN_FLOORPLAN): $(PIN_STAMPS)/outline.inputs
	python3 floorplan/epc_pin_floorplan.py --netlist $(EPC_PIN_NETLIST) \
	  --cell-lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef \
	  --sram-lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SRAM_LEF_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --output $@

pin-outline: $(PIN_FLOORPLAN)

# Leave scan_en and test_mode free in the flow
# Held at 0, they let the repairs move scan inputs onto any net, which breaks
# the chains. The sign-off modes hold them by case analysis.
# The flow's own additions time scan_in for hold in place of its functional
# path-delay bound.
PIN_FLOW_SDC_DROP = set_case_analysis .*(scan_en|test_mode)|(set_max_delay|set_false_path) .*scan_in

$(eval $(call content_stamp,$(PIN_STAMPS)/flow_sdc.inputs,$(EPC_PIN_SDC) constraints/epc_pin/flow.sdc, \
  grep -v -E "$(PIN_FLOW_SDC_DROP)"))

$(PIN_FLOW_SDC): $(PIN_STAMPS)/flow_sdc.inputs
	mkdir -p $(dir $@)
	grep -v -E "$(PIN_FLOW_SDC_DROP)" $(EPC_PIN_SDC) > $@
	cat constraints/epc_pin/flow.sdc >> $@

# Take the netlist and constraints in as the flow's synthesis results
$(eval $(call content_stamp,$(PIN_STAMPS)/1_synth.inputs,$(EPC_PIN_NETLIST) $(PIN_FLOW_SDC) $(PIN_SETTINGS),, \
  $(PIN_KIT_FILES) $(PIN_LEFS) $(CONSTRAINT_HELPER),$(PIN_FLOW_TOOLS)))

$(PIN_RESULTS)/1_synth.odb $(PIN_RESULTS)/1_synth.sdc &: $(PIN_STAMPS)/1_synth.inputs
	$(if $(PNR_EXE),,$(error PNR_EXE is not set))
	mkdir -p $(PIN_RESULTS)
	cp $(EPC_PIN_NETLIST) $(PIN_RESULTS)/1_2_yosys.v
	cp $(PIN_FLOW_SDC) $(PIN_RESULTS)/1_2_yosys.sdc
	$(PIN_FLOW) do-1_synth

pin-synth: $(PIN_RESULTS)/1_synth.odb

# Each stage restarts from the one before it
# The flow is called for its do- targets, which skip its own date checks.
$(eval $(call content_stamp,$(PIN_STAMPS)/2_floorplan.inputs,$(PIN_RESULTS)/1_synth.odb $(PIN_RESULTS)/1_synth.sdc \
  $(PIN_SETTINGS) flow/epc_pin/floorplan.tcl flow/epc_pin/macros.tcl flow/epc_pin/rows.tcl flow/epc_pin/pdn.tcl \
  flow/scripts/scan_swap.tcl flow/scripts/tracks.tcl flow/scripts/spare_cells.tcl,,$(PIN_KIT_FILES) $(PLATFORM_DIR)/fastroute.tcl,$(PIN_FLOW_TOOLS)))

$(PIN_RESULTS)/2_floorplan.odb $(PIN_RESULTS)/2_floorplan.sdc &: $(PIN_STAMPS)/2_floorplan.inputs
	$(PIN_FLOW) do-floorplan

pin-floorplan: $(PIN_RESULTS)/2_floorplan.odb

$(eval $(call content_stamp,$(PIN_STAMPS)/3_place.inputs,$(PIN_RESULTS)/2_floorplan.odb $(PIN_RESULTS)/2_floorplan.sdc \
  $(PIN_SETTINGS) flow/epc_pin/pins.tcl flow/scripts/pins.tcl flow/scripts/scan_stitch.tcl flow/scripts/reset_tree.tcl,, \
  $(PIN_KIT_FILES),$(PIN_FLOW_TOOLS)))

$(PIN_RESULTS)/3_place.odb $(PIN_RESULTS)/3_place.sdc &: $(PIN_STAMPS)/3_place.inputs
	$(PIN_FLOW) do-place

pin-place: $(PIN_RESULTS)/3_place.odb $(PIN_RESULTS)/3_place.def $(PIN_TIMING)/summary.txt

# Build the clock tree, then route globally and in detail
# The tree's repair reads the flow constraints again.
$(eval $(call content_stamp,$(PIN_STAMPS)/4_cts.inputs,$(PIN_RESULTS)/3_place.odb $(PIN_RESULTS)/3_place.sdc \
  $(PIN_SETTINGS) $(PIN_FLOW_SDC) flow/epc_pin/cts_post.tcl flow/scripts/vernier_clock.tcl flow/scripts/sram_clock.tcl \
  flow/scripts/spare_flops.tcl \
  flow/scripts/clock_report.tcl flow/scripts/clock_trace.tcl,,$(PIN_KIT_FILES) $(CONSTRAINT_HELPER),$(PIN_FLOW_TOOLS)))

$(PIN_RESULTS)/4_cts.odb $(PIN_RESULTS)/4_cts.sdc &: $(PIN_STAMPS)/4_cts.inputs
	$(PIN_FLOW) do-cts

pin-cts: $(PIN_RESULTS)/4_cts.odb

$(eval $(call content_stamp,$(PIN_STAMPS)/5_1_grt.inputs,$(PIN_RESULTS)/4_cts.odb $(PIN_RESULTS)/4_cts.sdc \
  $(PIN_SETTINGS) flow/epc_pin/route_layers.tcl flow/epc_pin/global_route_post.tcl \
  flow/scripts/sram_clock_trim.tcl flow/scripts/clock_trace.tcl flow/scripts/antenna_margin.tcl,,$(PIN_KIT_FILES),$(PIN_FLOW_TOOLS)))

$(PIN_RESULTS)/5_1_grt.odb $(PIN_RESULTS)/5_1_grt.sdc &: $(PIN_STAMPS)/5_1_grt.inputs
	$(PIN_FLOW) do-grt

pin-grt: $(PIN_RESULTS)/5_1_grt.odb

# Route in detail and fill, from the saved global routes
# The flow's do-route would route globally again and rewrite 5_1_grt.odb.
$(eval $(call content_stamp,$(PIN_STAMPS)/5_route.inputs,$(PIN_RESULTS)/5_1_grt.odb $(PIN_RESULTS)/5_1_grt.sdc \
  $(PIN_SETTINGS) flow/scripts/antenna_margin.tcl,,$(PIN_KIT_FILES),$(PIN_FLOW_TOOLS)))

$(PIN_RESULTS)/5_route.odb $(PIN_RESULTS)/5_route.sdc &: $(PIN_STAMPS)/5_route.inputs
	$(PIN_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

pin-route: $(PIN_RESULTS)/5_route.odb

# Write the final database, DEF, netlist and parasitics, then merge the GDS
$(eval $(call content_stamp,$(PIN_STAMPS)/6_final.inputs,$(PIN_RESULTS)/5_route.odb $(PIN_RESULTS)/5_route.sdc \
  $(PIN_SETTINGS),,$(PIN_KIT_FILES) $(PLATFORM_DIR)/rcx_patterns.rules,$(PIN_FLOW_TOOLS)))

$(PIN_RESULTS)/6_final.odb $(PIN_RESULTS)/6_final.def $(PIN_RESULTS)/6_final.v &: $(PIN_STAMPS)/6_final.inputs
	$(PIN_FLOW) do-finish

$(eval $(call content_stamp,$(PIN_STAMPS)/gds.inputs,$(PIN_RESULTS)/6_final.def $(PIN_SETTINGS),, \
  $(PIN_GDS_KIT_FILES),KLAYOUT FLOW FLOW_PYTHON))

$(PIN_RESULTS)/6_final.gds: $(PIN_STAMPS)/gds.inputs
	$(PIN_FLOW) do-gds

pin-final: $(PIN_RESULTS)/6_final.odb $(PIN_RESULTS)/6_final.def $(PIN_RESULTS)/6_final.gds $(PIN_ROUTED_PICTURE)

# Write the placed layout as DEF
$(eval $(call content_stamp,$(PIN_STAMPS)/place_def.inputs,$(PIN_RESULTS)/3_place.odb,,,PNR FLOW))

$(PIN_RESULTS)/3_place.def: $(PIN_STAMPS)/place_def.inputs
	ODB_FILE=$(PIN_RESULTS)/3_place.odb DEF_FILE=$@ $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

pin-def: $(PIN_RESULTS)/3_place.def

# Time the placed partition at the slow corner, and fail on a constraint that matches nothing
# The segment SRAMs' clocks are timed with the lead that the tree gives them, 0.2 to 0.3 ns.
PIN_PLANNED_LATENCY = g_slot*.u_sram.u_macro/A_CLK -0.25
$(eval $(call content_stamp,$(PIN_STAMPS)/place_timing.inputs,$(PIN_RESULTS)/3_place.odb $(EPC_PIN_SDC) \
  flow/scripts/placed_timing.tcl $(PNR_TIMING_BREAKDOWN),PIN_PLANNED_LATENCY=$(PIN_PLANNED_LATENCY),$(PIN_LEFS) $(call pin_libs,slow_1p08V_125C,slow_1p08V_125C) \
  $(PLATFORM_DIR)/setRC.tcl $(CONSTRAINT_HELPER),PNR PYTHON))

$(PIN_TIMING)/summary.txt: $(PIN_STAMPS)/place_timing.inputs
	mkdir -p $(PIN_TIMING)
	TIMING_LEFS="$(PIN_LEFS)" TIMING_LIBS="$(call pin_libs,slow_1p08V_125C,slow_1p08V_125C)" \
	  TIMING_ODB=$(PIN_RESULTS)/3_place.odb TIMING_SDC=$(abspath $(EPC_PIN_SDC)) TIMING_REPORTS=$(PIN_TIMING) \
	  PLATFORM_DIR=$(PLATFORM_DIR) TIMING_MARGIN=1.5 TIMING_BREAKDOWN=$(PNR_TIMING_BREAKDOWN) NUM_CORES=4 \
	  TIMING_PLANNED_LATENCY="$(PIN_PLANNED_LATENCY)" \
	  $(PNR_EXE) -exit flow/scripts/placed_timing.tcl > $(PIN_TIMING)/timing.log 2>&1 \
	  || (tail -20 $(PIN_TIMING)/timing.log; false)
	grep -E "^Timing:" $(PIN_TIMING)/timing.log
	! grep -E "STA-[0-9]+.*(not found|does nothing)" $(PIN_TIMING)/timing.log
	python3 flow/scripts/timing_triage.py --period $(EPC_CORE_PERIOD) $(PIN_TIMING) | tee $(PIN_TIMING)/triage.txt

pin-timing: $(PIN_TIMING)/summary.txt

# Draw the placed partition
$(eval $(call content_stamp,$(PIN_STAMPS)/picture.inputs,$(PIN_RESULTS)/3_place.def flow/scripts/picture.tcl,, \
  $(PIN_LEFS),OPENROAD))

$(PIN_PICTURE): $(PIN_STAMPS)/picture.inputs
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PIN_LEFS)" PICTURE_DEF=$(PIN_RESULTS)/3_place.def PICTURE_WIDTH=1000 \
	  PICTURE_PNG=$@ openroad -exit flow/scripts/picture.tcl

pin-picture: $(PIN_PICTURE)

# Draw the routed partition with its wires
# The spare groups are outlined in white.
$(eval $(call content_stamp,$(PIN_STAMPS)/routed_picture.inputs,$(PIN_RESULTS)/6_final.def flow/scripts/picture.tcl \
  scripts/picture_marks.py,,$(PIN_LEFS),OPENROAD PYTHON))

$(PIN_ROUTED_PICTURE): $(PIN_STAMPS)/routed_picture.inputs
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PIN_LEFS)" PICTURE_DEF=$(PIN_RESULTS)/6_final.def PICTURE_WIDTH=1000 \
	  PICTURE_WIRES=1 PICTURE_PNG=$@ openroad -exit flow/scripts/picture.tcl
	python3 scripts/picture_marks.py $@ --def $(PIN_RESULTS)/6_final.def --lef $(PIN_LEFS)

pin-routed-picture: $(PIN_ROUTED_PICTURE)

# Hold the placed partition to its floorplan, scan and spare-cell targets
PIN_SPARE_CHECK = --level pin --groups 12

pin-check: $(PIN_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $< --settings $(PIN_FLOORPLAN) --config $(PIN_CONFIG) \
	  --stage place --lef $(PIN_LEFS)
	python3 scripts/check_spares.py --def $< --lef $(PIN_LEFS) $(PIN_SPARE_CHECK)

# Hold the routed partition to the same targets, with the final utilization
pin-check-final: $(PIN_RESULTS)/6_final.def
	python3 scripts/check_floorplan.py --def $< --settings $(PIN_FLOORPLAN) --config $(PIN_CONFIG) \
	  --stage final --lef $(PIN_LEFS)
	python3 scripts/check_spares.py --def $< --lef $(PIN_LEFS) $(PIN_SPARE_CHECK)

# Write the views for the top from the routed partition, one corner a session, slow first
# They are timed with the whole sign-off run's parasitics, which the partition's
# sign-off therefore comes before, and those parasitics are copied beside them.
# The views are timed at the layout's grade, 6.25 ns; the arcs do not depend on
# the period, only the constraints' budgets on the ports do.
# scan_en and test_mode stay free and scan_in keeps its hold check, as in the
# flow, so that the views carry the scan arcs too: the top's flow pads scan_in
# into the chain heads, and its shift mode times them.
PIN_SIGNOFF_PARASITICS ?= build/signoff/epc_pin_160.full/parasitics
pin_view = cp $(PIN_SIGNOFF_PARASITICS)/$(2).spef $(PIN_VIEW_DIR)/epc_pin_$(1).spef && \
	VIEW_LEFS="$(PIN_LEFS)" VIEW_LIBS="$(call pin_libs,$(2),$(3))" VIEW_ODB=$(PIN_RESULTS)/6_final.odb \
	VIEW_SDC=$(PIN_VIEW_DIR)/epc_pin.sdc VIEW_CORNER=$(1) VIEW_DIR=$(PIN_VIEW_DIR) VIEW_ABSTRACT=$(4) \
	VIEW_SPEF=$(PIN_VIEW_DIR)/epc_pin_$(1).spef VIEW_CAPACITANCE_SCALE=$(5) \
	NUM_CORES=$(PIN_CORES) $(PNR_EXE) -exit flow/scripts/write_views_signoff.tcl \
	> $(PIN_VIEW_DIR)/epc_pin_$(1).log 2>&1 || (tail -20 $(PIN_VIEW_DIR)/epc_pin_$(1).log; false)

PIN_VIEW_FILES = $(addprefix $(PIN_VIEW_DIR)/,epc_pin_slow.lib epc_pin_fast.lib epc_pin_typ.lib epc_pin.lef)
PIN_VIEW_EXTRAS = $(addprefix $(PIN_VIEW_DIR)/,epc_pin.sdc epc_pin_slow.spef epc_pin_fast.spef epc_pin_typ.spef)

PIN_VIEW_SDC_DROP = set_driving_cell|set_case_analysis .*(scan_en|test_mode)|(set_max_delay|set_false_path) .*scan_in

$(eval $(call content_stamp,$(PIN_STAMPS)/views.inputs,$(PIN_RESULTS)/6_final.odb $(EPC_PIN_SDC) \
  flow/scripts/write_views_signoff.tcl,grep -v -E "$(PIN_VIEW_SDC_DROP)", \
  $(addprefix $(PIN_SIGNOFF_PARASITICS)/,slow_1p08V_125C.spef fast_1p32V_m40C.spef typ_1p20V_25C.spef) \
  $(PIN_LEFS) $(call pin_libs,slow_1p08V_125C,slow_1p08V_125C) $(call pin_libs,fast_1p32V_m40C,fast_1p32V_m55C) \
  $(call pin_libs,typ_1p20V_25C,typ_1p20V_25C) $(CONSTRAINT_HELPER),PNR))

$(PIN_VIEW_FILES) $(PIN_VIEW_EXTRAS) &: $(PIN_STAMPS)/views.inputs
	mkdir -p $(PIN_VIEW_DIR)
	grep -v -E "$(PIN_VIEW_SDC_DROP)" $(EPC_PIN_SDC) > $(PIN_VIEW_DIR)/epc_pin.sdc
	$(call pin_view,slow,slow_1p08V_125C,slow_1p08V_125C,1,1.12)
	$(call pin_view,fast,fast_1p32V_m40C,fast_1p32V_m55C,0,0.88)
	$(call pin_view,typ,typ_1p20V_25C,typ_1p20V_25C,0,1.0)
	grep -h "^Views:" $(PIN_VIEW_DIR)/epc_pin_slow.log $(PIN_VIEW_DIR)/epc_pin_fast.log $(PIN_VIEW_DIR)/epc_pin_typ.log

pin-views: $(PIN_VIEW_FILES)

# Judge the routed partition, timing alone between layouts and then every check
PIN_SIGNOFF_FILES = $(PIN_RESULTS)/6_final.def $(PIN_RESULTS)/6_final.gds

# The same layout is judged at the 160 MHz grade (epc_pin_160) and at 137.5 MHz (epc_pin).
pin-slack: $(PIN_SIGNOFF_FILES)
	signoff run signoff/epc_pin_160.toml --only slack,electrical --out build/signoff/epc_pin_160.slack -j $(PIN_CORES)

pin-slack-137: $(PIN_SIGNOFF_FILES)
	signoff run signoff/epc_pin.toml --only slack,electrical --out build/signoff/epc_pin.slack -j $(PIN_CORES)

# The two grades' runs go side by side, each on its own cores.
pin-signoff: $(PIN_SIGNOFF_FILES)
	$(MAKE) -j 2 pin-signoff-160 pin-signoff-137

pin-signoff-160:
	signoff run signoff/epc_pin_160.toml $(SIGNOFF_FLAGS) --out build/signoff/epc_pin_160.full -j $(PIN_CORES)

pin-signoff-137:
	signoff run signoff/epc_pin.toml $(SIGNOFF_FLAGS) --out build/signoff/epc_pin.full -j $(PIN_CORES)

# Remove every stage of the partition
pin-clean:
	rm -rf $(addprefix $(PIN_BUILD)/,results logs objects reports floorplan flow timing views stamps) $(PIN_PICTURE) \
	  $(PIN_ROUTED_PICTURE)
