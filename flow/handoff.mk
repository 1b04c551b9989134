# Hand-off views of the block

ifndef content_stamp
include $(dir $(lastword $(MAKEFILE_LIST)))content.mk
endif

HANDOFF_DIR ?= $(abspath build/handoff)
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks
HANDOFF_STAMPS = $(HANDOFF_DIR)/stamps
HANDOFF_RESULTS ?= $(TOP_RESULTS)
HANDOFF_PARTITION_RESULTS ?= $(PARTITION_RESULTS)
HANDOFF_PARTITION_VIEWS ?= $(TOP_VIEWS)
HANDOFF_TOP_SIGNOFF ?= $(abspath build/signoff/$(TOP_SIGNOFF_160).full)
HANDOFF_PIN_SIGNOFF ?= $(abspath build/signoff/epc_pin_160.full)
HANDOFF_THREADS ?= 4
HANDOFF_STA ?= sta
HANDOFF_OPENROAD ?= openroad
HANDOFF_CORNERS = slow fast typ
HANDOFF_PORT_CORNERS = slow fast typ
HANDOFF_MODES = func shift

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,epc_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),epc_top_$(corner).lib epc_top_$(corner).spef))
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_DIR)/epc_top_$(mode)_$(corner).sdc))
HANDOFF_SPARE_LISTS = $(HANDOFF_DIR)/epc_pin_spares.tsv $(HANDOFF_DIR)/epc_top_spares.tsv
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,epc_top.gds epc_top.v) $(HANDOFF_SPARE_LISTS) $(HANDOFF_VIEWS) $(HANDOFF_SDCS)

# Name each corner's cell and SRAM libraries, its capacitance scale and its sign-off parasitics
handoff_cells_slow = slow_1p08V_125C
handoff_srams_slow = slow_1p08V_125C
handoff_scale_slow = 1.12
handoff_cells_fast = fast_1p32V_m40C
handoff_srams_fast = fast_1p32V_m55C
handoff_scale_fast = 0.88
handoff_cells_typ = typ_1p20V_25C
handoff_srams_typ = typ_1p20V_25C
handoff_scale_typ = 1.0
handoff_kit_libs = $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_$(handoff_cells_$(1)).lib \
	$(TOP_SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(handoff_srams_$(1)).lib
handoff_libs = $(call handoff_kit_libs,$(1)) $(HANDOFF_PARTITION_VIEWS)/epc_pin_$(1).lib
handoff_kit_lefs = $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(TOP_SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
handoff_lefs = $(handoff_kit_lefs) $(HANDOFF_PARTITION_VIEWS)/epc_pin.lef

# Ports that a mode leaves without a port delay and without a timed path
# scan_clk is held off both clock roots by test_mode in functional mode, and the
# functional clocks are held off them in shift mode.
handoff_idle_func = scan_clk
handoff_idle_shift = core_clk tmu_clk

# Warnings that bear on no view
# STA-1010 notes that core_clk and tmu_clk have no common period, which the
# crossing bounds of the functional constraints already allow for.
HANDOFF_ALLOWED = --allow "STA-1010|Warning 1010: No common period"

# Stamp words of a command, written with THREADS for its thread count
# The checkout's path is taken out, so that a build folder restored under
# another checkout keeps its stamps.
handoff_words = $(subst $(CURDIR),.,$(1))

# Files read as they stand
# The routed layout, sign-off's files and the partition's views are never
# prerequisites, so that the hand-off cannot start a layout stage or a sign-off run.
handoff_partition = $(HANDOFF_PARTITION_VIEWS)/epc_pin.lef $(HANDOFF_PARTITION_VIEWS)/epc_pin_$(1).lib

.PHONY: handoff handoff-views handoff-checks

# Write the netlist and copy the GDS of the routed block
handoff_netlist = ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb VERILOG_FILE=$(HANDOFF_DIR)/epc_top.v \
	$(PNR_EXE) -exit flow/scripts/write_netlist.tcl

$(eval $(call content_stamp,$(HANDOFF_STAMPS)/netlist.inputs,flow/scripts/write_netlist.tcl, \
  $(call handoff_words,$(handoff_netlist)),$(HANDOFF_RESULTS)/6_final.odb,PNR))

$(HANDOFF_DIR)/epc_top.v: $(HANDOFF_STAMPS)/netlist.inputs
	mkdir -p $(HANDOFF_DIR)
	$(handoff_netlist)

$(eval $(call content_stamp,$(HANDOFF_STAMPS)/gds.inputs,,,$(HANDOFF_RESULTS)/6_final.gds))

$(HANDOFF_DIR)/epc_top.gds: $(HANDOFF_STAMPS)/gds.inputs
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_RESULTS)/6_final.gds $@

# Write each level's spare list from its routed DEF, checked as the layout targets check it
# The list is moved into place only after every check has passed.
handoff_spare_def_pin = $(HANDOFF_PARTITION_RESULTS)/6_final.def
handoff_spare_lefs_pin = $(PARTITION_LEFS)
handoff_spare_check_pin = $(PIN_SPARE_CHECK)
handoff_spare_def_top = $(HANDOFF_RESULTS)/6_final.def
handoff_spare_lefs_top = $(handoff_lefs)
handoff_spare_check_top = $(TOP_SPARE_CHECK)
handoff_spare_used_top = $(TOP_USED_SPARES)
handoff_spares = python3 scripts/check_spares.py --def $(handoff_spare_def_$(1)) --lef $(handoff_spare_lefs_$(1)) \
	$(handoff_spare_check_$(1)) --list $(HANDOFF_DIR)/epc_$(1)_spares.tsv.new

define handoff_spare_list
$(eval $(call content_stamp,$(HANDOFF_STAMPS)/$(1)_spares.inputs,scripts/check_spares.py scripts/check_floorplan.py, \
  $(call handoff_words,$(call handoff_spares,$(1))),$(handoff_spare_def_$(1)) $(handoff_spare_lefs_$(1)) \
  $(handoff_spare_used_$(1)),PYTHON))

$(HANDOFF_DIR)/epc_$(1)_spares.tsv: $(HANDOFF_STAMPS)/$(1)_spares.inputs
	mkdir -p $(HANDOFF_DIR)
	rm -f $$@.new
	$(call handoff_spares,$(1))
	mv $$@.new $$@
endef
$(foreach level,pin top,$(eval $(call handoff_spare_list,$(level))))

# Write the timing views from the functional constraints without the port drivers
$(eval $(call content_stamp,$(HANDOFF_STAMPS)/views_sdc.inputs,constraints/epc_top/func.sdc))

$(HANDOFF_CHECKS)/views.sdc: $(HANDOFF_STAMPS)/views_sdc.inputs
	mkdir -p $(HANDOFF_CHECKS)
	grep -v set_driving_cell constraints/epc_top/func.sdc > $@

# Write each corner's timing view in a session of its own, slow first, from sign-off's parasitics
handoff_view = cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$(handoff_cells_$(1)).spef $(HANDOFF_DIR)/epc_top_$(1).spef && \
	VIEW_LEFS="$(handoff_lefs)" VIEW_LIBS="$(call handoff_libs,$(1))" VIEW_ODB=$(HANDOFF_RESULTS)/6_final.odb \
	VIEW_SDC=$(HANDOFF_CHECKS)/views.sdc VIEW_CORNER=$(1) VIEW_DIR=$(HANDOFF_DIR) VIEW_ABSTRACT=$(2) \
	VIEW_SPEF=$(HANDOFF_DIR)/epc_top_$(1).spef VIEW_CAPACITANCE_SCALE=$(handoff_scale_$(1)) \
	NUM_CORES=$(3) $(PNR_EXE) -exit flow/scripts/write_views_signoff.tcl \
	> $(HANDOFF_CHECKS)/views_$(1).log 2>&1 || (tail -20 $(HANDOFF_CHECKS)/views_$(1).log; false)

$(eval $(call content_stamp,$(HANDOFF_STAMPS)/views.inputs,$(HANDOFF_CHECKS)/views.sdc \
  flow/scripts/write_views_signoff.tcl,$(call handoff_words,$(call handoff_view,slow,1,THREADS) \
  $(call handoff_view,fast,0,THREADS) $(call handoff_view,typ,0,THREADS)),$(HANDOFF_RESULTS)/6_final.odb \
  $(HANDOFF_PARTITION_VIEWS)/epc_pin.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION_VIEWS)/epc_pin_$(corner).lib \
  $(HANDOFF_TOP_SIGNOFF)/parasitics/$(handoff_cells_$(corner)).spef) $(handoff_kit_lefs) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_kit_libs,$(corner))) $(CONSTRAINT_HELPER),PNR))

$(HANDOFF_VIEWS) &: $(HANDOFF_STAMPS)/views.inputs
	$(call handoff_view,slow,1,$(HANDOFF_THREADS))
	$(call handoff_view,fast,0,$(HANDOFF_THREADS))
	$(call handoff_view,typ,0,$(HANDOFF_THREADS))
	grep -h "^Views:" $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/views_$(corner).log)

handoff-views: $(HANDOFF_VIEWS)

# Settings of every timing session on the routed block at corner $(1)
handoff_session = EPC_CORE_PERIOD=$(EPC_CORE_PERIOD) HANDOFF_ROOT=$(CURDIR) HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(call handoff_libs,$(1))" \
	HANDOFF_LEFS="$(handoff_lefs)" HANDOFF_SPEF=$(HANDOFF_DIR)/epc_top_$(1).spef

# Resolve the mean clock arrivals of mode $(1) at corner $(2) in OpenROAD, from the routed DEF
# OpenROAD runs sign-off's timer, whose helper picks the reference register as
# sign-off does, with the macros left out. The router's timer is not used here: it
# counts an output delay from the reference pin's early arrival and credits the
# clock path that the two registers share, where sign-off counts from the late
# arrival. The same session times the committed constraints for the comparison.
handoff_sdc = $(call handoff_session,$(2)) HANDOFF_DEF=$(HANDOFF_RESULTS)/6_final.def HANDOFF_MODE=$(1) \
	HANDOFF_SOURCE_SDC=$(CURDIR)/constraints/epc_top/$(1).sdc HANDOFF_SDC=$(HANDOFF_DIR)/epc_top_$(1)_$(2).sdc.new \
	HANDOFF_ORIGINAL_TABLE=$(HANDOFF_CHECKS)/$(1)_$(2)_original.tsv \
	$(HANDOFF_OPENROAD) -no_splash -threads $(3) -exit flow/scripts/handoff_sdc.tcl \
	> $(HANDOFF_CHECKS)/$(1)_$(2)_sdc.log 2>&1 || (tail -20 $(HANDOFF_CHECKS)/$(1)_$(2)_sdc.log; false)

# Time the routed DEF with the resolved constraints alone
handoff_resolved = $(call handoff_session,$(2)) HANDOFF_DEF=$(HANDOFF_RESULTS)/6_final.def HANDOFF_MODE=$(1) \
	HANDOFF_SDC=$(HANDOFF_DIR)/epc_top_$(1)_$(2).sdc HANDOFF_TABLE=$(HANDOFF_CHECKS)/$(1)_$(2)_resolved.tsv \
	HANDOFF_IDLE_PORTS="$(handoff_idle_$(1))" \
	$(HANDOFF_OPENROAD) -no_splash -threads $(3) -exit flow/scripts/handoff_readback.tcl \
	> $(HANDOFF_CHECKS)/$(1)_$(2)_resolved.log 2>&1 || (tail -20 $(HANDOFF_CHECKS)/$(1)_$(2)_resolved.log; false)

# Read the netlist, parasitics and resolved constraints back in the timer
handoff_readback = $(call handoff_session,$(2)) HANDOFF_NETLIST=$(HANDOFF_DIR)/epc_top.v HANDOFF_TOP=epc_top \
	HANDOFF_MODE=$(1) HANDOFF_SDC=$(HANDOFF_DIR)/epc_top_$(1)_$(2).sdc \
	HANDOFF_TABLE=$(HANDOFF_CHECKS)/$(1)_$(2)_netlist.tsv HANDOFF_IDLE_PORTS="$(handoff_idle_$(1))" \
	$(HANDOFF_STA) -no_splash -threads $(3) -exit flow/scripts/handoff_readback.tcl \
	> $(HANDOFF_CHECKS)/$(1)_$(2)_netlist.log 2>&1 || (tail -20 $(HANDOFF_CHECKS)/$(1)_$(2)_netlist.log; false)

# Each session writes a slack table beside its result, which the comparisons read.
define handoff_mode_corner
$(eval $(call content_stamp,$(HANDOFF_STAMPS)/$(1)_$(2)_sdc.inputs,$(HANDOFF_DIR)/epc_top_$(2).spef \
  constraints/epc_top/$(1).sdc flow/scripts/handoff_sdc.tcl flow/scripts/handoff_slacks.tcl scripts/check_tool_log.py, \
  $(call handoff_words,$(call handoff_sdc,$(1),$(2),THREADS) $(HANDOFF_ALLOWED)), \
  $(HANDOFF_RESULTS)/6_final.def $(call handoff_partition,$(2)) $(call handoff_kit_libs,$(2)) $(handoff_kit_lefs) \
  $(CONSTRAINT_HELPER),OPENROAD PYTHON))

$(HANDOFF_DIR)/epc_top_$(1)_$(2).sdc $(HANDOFF_CHECKS)/$(1)_$(2)_original.tsv &: $(HANDOFF_STAMPS)/$(1)_$(2)_sdc.inputs
	mkdir -p $(HANDOFF_CHECKS)
	$(call handoff_sdc,$(1),$(2),$(HANDOFF_THREADS))
	grep "^Hand-off:" $(HANDOFF_CHECKS)/$(1)_$(2)_sdc.log
	python3 scripts/check_tool_log.py $(HANDOFF_CHECKS)/$(1)_$(2)_sdc.log $(HANDOFF_ALLOWED) --expect "port delays resolved"
	mv $(HANDOFF_DIR)/epc_top_$(1)_$(2).sdc.new $(HANDOFF_DIR)/epc_top_$(1)_$(2).sdc

$(eval $(call content_stamp,$(HANDOFF_STAMPS)/$(1)_$(2)_resolved.inputs,$(HANDOFF_DIR)/epc_top_$(1)_$(2).sdc \
  $(HANDOFF_DIR)/epc_top_$(2).spef flow/scripts/handoff_readback.tcl flow/scripts/handoff_slacks.tcl \
  scripts/check_tool_log.py,$(call handoff_words,$(call handoff_resolved,$(1),$(2),THREADS) $(HANDOFF_ALLOWED)), \
  $(HANDOFF_RESULTS)/6_final.def $(call handoff_partition,$(2)) $(call handoff_kit_libs,$(2)) $(handoff_kit_lefs), \
  OPENROAD PYTHON))

$(HANDOFF_CHECKS)/$(1)_$(2)_resolved.ok $(HANDOFF_CHECKS)/$(1)_$(2)_resolved.tsv &: \
		$(HANDOFF_STAMPS)/$(1)_$(2)_resolved.inputs
	$(call handoff_resolved,$(1),$(2),$(HANDOFF_THREADS))
	python3 scripts/check_tool_log.py $(HANDOFF_CHECKS)/$(1)_$(2)_resolved.log $(HANDOFF_ALLOWED) --expect "reads back clean"
	touch $(HANDOFF_CHECKS)/$(1)_$(2)_resolved.ok

$(eval $(call content_stamp,$(HANDOFF_STAMPS)/$(1)_$(2)_netlist.inputs,$(HANDOFF_DIR)/epc_top_$(1)_$(2).sdc \
  $(HANDOFF_DIR)/epc_top.v $(HANDOFF_DIR)/epc_top_$(2).spef flow/scripts/handoff_readback.tcl \
  flow/scripts/handoff_slacks.tcl scripts/check_tool_log.py, \
  $(call handoff_words,$(call handoff_readback,$(1),$(2),THREADS) $(HANDOFF_ALLOWED)), \
  $(HANDOFF_PARTITION_VIEWS)/epc_pin_$(2).lib $(call handoff_kit_libs,$(2)),STA PYTHON))

$(HANDOFF_CHECKS)/$(1)_$(2)_netlist.ok $(HANDOFF_CHECKS)/$(1)_$(2)_netlist.tsv &: \
		$(HANDOFF_STAMPS)/$(1)_$(2)_netlist.inputs
	$(call handoff_readback,$(1),$(2),$(HANDOFF_THREADS))
	grep "^Hand-off:" $(HANDOFF_CHECKS)/$(1)_$(2)_netlist.log
	python3 scripts/check_tool_log.py $(HANDOFF_CHECKS)/$(1)_$(2)_netlist.log $(HANDOFF_ALLOWED) --expect "reads back clean"
	touch $(HANDOFF_CHECKS)/$(1)_$(2)_netlist.ok
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_mode_corner,$(mode),$(corner)))))

HANDOFF_CASES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

# Compare the resolved constraints with the committed ones, and the netlist with the DEF
# The resolved delays are written to 1 fs, and the timer keeps times in single
# precision, whose step near 30 ns is 2 fs, so 10 fs of difference is rounding.
HANDOFF_TOLERANCE ?= 0.00001
handoff_compare = python3 scripts/compare_slacks.py --tolerance $(HANDOFF_TOLERANCE) --table $(HANDOFF_CHECKS)/$(1).tsv.new \
	$(foreach case,$(HANDOFF_CASES),--case $(case) $(HANDOFF_CHECKS)/$(case)_$(2).tsv $(HANDOFF_CHECKS)/$(case)_$(3).tsv)

$(eval $(call content_stamp,$(HANDOFF_STAMPS)/sdc_compare.inputs,$(foreach case,$(HANDOFF_CASES), \
  $(HANDOFF_CHECKS)/$(case)_original.tsv $(HANDOFF_CHECKS)/$(case)_resolved.tsv) scripts/compare_slacks.py, \
  $(call handoff_words,$(call handoff_compare,sdc_compare,original,resolved)),,PYTHON))

$(HANDOFF_CHECKS)/sdc_compare.tsv: $(HANDOFF_STAMPS)/sdc_compare.inputs
	$(call handoff_compare,sdc_compare,original,resolved)
	mv $@.new $@

$(eval $(call content_stamp,$(HANDOFF_STAMPS)/netlist_compare.inputs,$(foreach case,$(HANDOFF_CASES), \
  $(HANDOFF_CHECKS)/$(case)_resolved.tsv $(HANDOFF_CHECKS)/$(case)_netlist.tsv) scripts/compare_slacks.py, \
  $(call handoff_words,$(call handoff_compare,netlist_compare,resolved,netlist)),,PYTHON))

$(HANDOFF_CHECKS)/netlist_compare.tsv: $(HANDOFF_STAMPS)/netlist_compare.inputs
	$(call handoff_compare,netlist_compare,resolved,netlist)
	mv $@.new $@

# Wrap the block in a small design that instantiates it once
handoff_wrapper = python3 scripts/handoff_wrapper.py $(HANDOFF_DIR)/epc_top.v --module epc_top --top epc_top_wrapper \
	--out $(HANDOFF_CHECKS)/epc_top_wrapper.v

$(eval $(call content_stamp,$(HANDOFF_STAMPS)/wrapper.inputs,$(HANDOFF_DIR)/epc_top.v scripts/handoff_wrapper.py, \
  $(call handoff_words,$(handoff_wrapper)),,PYTHON))

$(HANDOFF_CHECKS)/epc_top_wrapper.v: $(HANDOFF_STAMPS)/wrapper.inputs
	mkdir -p $(HANDOFF_CHECKS)
	$(handoff_wrapper)

# Read each corner's Liberty view alone in the timer, and check its arcs
# Clocks have tree arcs, outputs clock-to-output arcs, and every other input a
# setup arc; the request, response-ready and measurement inputs have hold arcs too.
handoff_model_settings = HANDOFF_TOP=epc_top HANDOFF_WRAPPER=$(HANDOFF_CHECKS)/epc_top_wrapper.v \
	HANDOFF_WRAPPER_TOP=epc_top_wrapper HANDOFF_CLOCK_PORTS="core_clk tmu_clk" \
	HANDOFF_UNTIMED_INPUTS="scan_clk scan_en test_mode" HANDOFF_HOLD_INPUTS="req_* rsp_ready meas_*"

handoff_model = $(handoff_model_settings) HANDOFF_VIEW_LIB=$(HANDOFF_DIR)/epc_top_$(1).lib \
	HANDOFF_SDC=$(HANDOFF_DIR)/epc_top_func_$(1).sdc \
	$(HANDOFF_STA) -no_splash -threads $(2) -exit flow/scripts/handoff_model.tcl \
	> $(HANDOFF_CHECKS)/model_$(1).log 2>&1 || (tail -20 $(HANDOFF_CHECKS)/model_$(1).log; false)

define handoff_model_corner
$(eval $(call content_stamp,$(HANDOFF_STAMPS)/model_$(1).inputs,$(HANDOFF_DIR)/epc_top_$(1).lib \
  $(HANDOFF_DIR)/epc_top_func_$(1).sdc $(HANDOFF_CHECKS)/epc_top_wrapper.v flow/scripts/handoff_model.tcl \
  flow/scripts/handoff_slacks.tcl scripts/check_tool_log.py, \
  $(call handoff_words,$(call handoff_model,$(1),THREADS) $(HANDOFF_ALLOWED)),,STA PYTHON))

$(HANDOFF_CHECKS)/model_$(1).ok: $(HANDOFF_STAMPS)/model_$(1).inputs
	$(call handoff_model,$(1),$(HANDOFF_THREADS))
	grep "^Hand-off:" $(HANDOFF_CHECKS)/model_$(1).log
	python3 scripts/check_tool_log.py $(HANDOFF_CHECKS)/model_$(1).log $(HANDOFF_ALLOWED) --expect "reads back with its arcs"
	touch $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_corner,$(corner))))

# Place the block's LEF in the router with each corner's Liberty, and route its pins
handoff_router_settings = HANDOFF_TOP=epc_top HANDOFF_WRAPPER=$(HANDOFF_CHECKS)/epc_top_wrapper.v \
	HANDOFF_WRAPPER_TOP=epc_top_wrapper HANDOFF_INSTANCE=u_block HANDOFF_ROUTER_MARGIN=20 \
	HANDOFF_LEFS="$(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef" \
	HANDOFF_SITE=CoreSite HANDOFF_TRACKS=$(TOP_PLATFORM_DIR)/make_tracks.tcl HANDOFF_PIN_LAYER_H=Metal3 \
	HANDOFF_PIN_LAYER_V=Metal2 HANDOFF_ROUTING_LAYERS=Metal2-Metal5 HANDOFF_WIRE_RC=$(TOP_PLATFORM_DIR)/setRC.tcl

handoff_router = $(handoff_router_settings) HANDOFF_VIEW_LEF=$(HANDOFF_DIR)/epc_top.lef \
	HANDOFF_VIEW_LIB=$(HANDOFF_DIR)/epc_top_$(1).lib \
	HANDOFF_LIBS=$(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_$(handoff_cells_$(1)).lib \
	HANDOFF_ROUTER_DRC=$(HANDOFF_CHECKS)/router_$(1)_drc.rpt \
	$(PNR_EXE) -threads $(2) -exit flow/scripts/handoff_router.tcl \
	> $(HANDOFF_CHECKS)/router_$(1).log 2>&1 || (tail -20 $(HANDOFF_CHECKS)/router_$(1).log; false)

define handoff_router_corner
$(eval $(call content_stamp,$(HANDOFF_STAMPS)/router_$(1).inputs,$(HANDOFF_DIR)/epc_top.lef \
  $(HANDOFF_DIR)/epc_top_$(1).lib $(HANDOFF_CHECKS)/epc_top_wrapper.v flow/scripts/handoff_router.tcl \
  scripts/check_tool_log.py,$(call handoff_words,$(call handoff_router,$(1),THREADS) $(HANDOFF_ALLOWED)), \
  $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_PLATFORM_DIR)/make_tracks.tcl \
  $(TOP_PLATFORM_DIR)/setRC.tcl $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_$(handoff_cells_$(1)).lib,PNR PYTHON))

$(HANDOFF_CHECKS)/router_$(1).ok: $(HANDOFF_STAMPS)/router_$(1).inputs
	$(call handoff_router,$(1),$(HANDOFF_THREADS))
	grep "^Hand-off:" $(HANDOFF_CHECKS)/router_$(1).log
	python3 scripts/check_tool_log.py $(HANDOFF_CHECKS)/router_$(1).log $(HANDOFF_ALLOWED) --expect "the router reads and places"
	touch $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_router_corner,$(corner))))

# Time the routed block flat at its ports in the timer, partitions included, with sign-off's parasitics
HANDOFF_PARTITIONS = u_pin0 u_pin1 u_pin2 u_pin3
handoff_ports_libs = $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_$(handoff_cells_$(1)).lib \
	$(foreach sram,1P 2P,$(TOP_SRAM_DIR)/lib/RM_IHPSG13_$(sram)_256x32_c2_bm_bist_$(handoff_srams_$(1)).lib)

handoff_ports = HANDOFF_CORNER=$(1) HANDOFF_PARTITIONS="$(HANDOFF_PARTITIONS)" HANDOFF_TOP=epc_top \
	HANDOFF_LIBS="$(call handoff_ports_libs,$(1))" \
	HANDOFF_NETLISTS="$(HANDOFF_PIN_SIGNOFF)/layout/final.v $(HANDOFF_TOP_SIGNOFF)/layout/final.v" \
	HANDOFF_TOP_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(handoff_cells_$(1)).spef \
	HANDOFF_PIN_SPEF=$(HANDOFF_PIN_SIGNOFF)/parasitics/$(handoff_cells_$(1)).spef \
	HANDOFF_SDC=$(HANDOFF_DIR)/epc_top_func_$(1).sdc HANDOFF_WORK=$(HANDOFF_CHECKS) \
	HANDOFF_TABLE=$(HANDOFF_CHECKS)/ports_$(1).tsv.new \
	$(HANDOFF_STA) -no_splash -threads $(2) -exit flow/scripts/handoff_ports.tcl \
	> $(HANDOFF_CHECKS)/ports_$(1).log 2>&1 || (tail -20 $(HANDOFF_CHECKS)/ports_$(1).log; false)

define handoff_ports_corner
$(eval $(call content_stamp,$(HANDOFF_STAMPS)/ports_$(1).inputs,$(HANDOFF_DIR)/epc_top_func_$(1).sdc \
  flow/scripts/handoff_ports.tcl scripts/check_tool_log.py, \
  $(call handoff_words,$(call handoff_ports,$(1),THREADS) $(HANDOFF_ALLOWED)), \
  $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_PIN_SIGNOFF)/layout/final.v \
  $(HANDOFF_TOP_SIGNOFF)/parasitics/$(handoff_cells_$(1)).spef $(HANDOFF_PIN_SIGNOFF)/parasitics/$(handoff_cells_$(1)).spef \
  $(call handoff_ports_libs,$(1)),STA PYTHON))

$(HANDOFF_CHECKS)/ports_$(1).tsv: $(HANDOFF_STAMPS)/ports_$(1).inputs
	$(call handoff_ports,$(1),$(HANDOFF_THREADS))
	grep "^Hand-off:" $(HANDOFF_CHECKS)/ports_$(1).log
	python3 scripts/check_tool_log.py $(HANDOFF_CHECKS)/ports_$(1).log $(HANDOFF_ALLOWED) --expect "ports timed flat"
	mv $$@.new $$@
endef
$(foreach corner,$(HANDOFF_PORT_CORNERS),$(eval $(call handoff_ports_corner,$(corner))))

# Compare the Liberty views' port arcs with flat timing
# The views give clock-to-output without the derates, which a timer puts on every
# cell delay, the block's included, so these arcs are compared with the derates on.
# The margin holds the partition's own views, which the top's view takes as they
# are: they were written from the router's extraction, so the vernier outputs,
# which leave through the partitions, come out 20 to 35 ps early against flat
# timing on sign-off's parasitics. Table lookups and the two timers account for
# 10 ps more at most.
HANDOFF_PORT_MARGIN ?= 0.05
handoff_ports_compare = python3 scripts/compare_ports.py --cell epc_top \
	$(foreach corner,$(HANDOFF_PORT_CORNERS),\
	  --corner $(corner) $(HANDOFF_DIR)/epc_top_$(corner).lib $(HANDOFF_CHECKS)/ports_$(corner).tsv) \
	--group "request=req_*,rsp_ready" --group "response=rsp_valid,rsp_data*" --group "vernier=vern*" \
	--group "measurement=meas_*" --late-derate 1.05 --early-derate 0.95 \
	--margin $(HANDOFF_PORT_MARGIN) --table $(HANDOFF_CHECKS)/ports_compare.tsv.new

$(eval $(call content_stamp,$(HANDOFF_STAMPS)/ports_compare.inputs,$(foreach corner,$(HANDOFF_PORT_CORNERS), \
  $(HANDOFF_CHECKS)/ports_$(corner).tsv $(HANDOFF_DIR)/epc_top_$(corner).lib) scripts/compare_ports.py, \
  $(call handoff_words,$(handoff_ports_compare)),,PYTHON))

$(HANDOFF_CHECKS)/ports_compare.tsv: $(HANDOFF_STAMPS)/ports_compare.inputs
	$(handoff_ports_compare)
	mv $@.new $@

HANDOFF_CHECK_FILES = $(HANDOFF_CHECKS)/sdc_compare.tsv $(HANDOFF_CHECKS)/netlist_compare.tsv \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/model_$(corner).ok $(HANDOFF_CHECKS)/router_$(corner).ok) \
	$(HANDOFF_CHECKS)/ports_compare.tsv

handoff-checks: $(HANDOFF_CHECK_FILES)

handoff: $(HANDOFF_FILES) $(HANDOFF_CHECK_FILES)
	@echo "hand-off views in $(HANDOFF_DIR):"
	@ls -l $(HANDOFF_FILES)
	@echo "committed against resolved constraints, and the netlist against the DEF:"
	@cat $(HANDOFF_CHECKS)/sdc_compare.tsv $(HANDOFF_CHECKS)/netlist_compare.tsv
	@echo "Liberty port arcs against flat timing:"
	@cat $(HANDOFF_CHECKS)/ports_compare.tsv
