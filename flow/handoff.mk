# Hand-off views of the block

HANDOFF_DIR = $(abspath build/handoff)
HANDOFF_SDC = $(HANDOFF_DIR)/epc_top.sdc
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,epc_top.gds epc_top.lef epc_top_slow.lib epc_top_typ.lib epc_top_fast.lib \
	epc_top.v epc_top_func.sdc epc_top_shift.sdc epc_top_slow.spef epc_top_typ.spef epc_top_fast.spef)
top_view_libs = $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(TOP_SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(2).lib \
	$(TOP_VIEWS)/epc_pin_$(3).lib

.PHONY: handoff

# Keep the constraints by mode, and a copy without the port drivers for the timing views
$(HANDOFF_DIR)/epc_top_%.sdc: constraints/epc_top/%.sdc
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_SDC): constraints/epc_top/func.sdc
	mkdir -p $(HANDOFF_DIR)
	grep -v set_driving_cell $< > $@

# Write the netlist and copy the GDS of the routed block
$(HANDOFF_DIR)/epc_top.v: $(TOP_RESULTS)/6_final.odb flow/scripts/write_netlist.tcl
	mkdir -p $(HANDOFF_DIR)
	ODB_FILE=$< VERILOG_FILE=$@ $(PNR_EXE) -exit flow/scripts/write_netlist.tcl

$(HANDOFF_DIR)/epc_top.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Write each corner's timing view and parasitics in a session of its own, slow first
handoff_view = VIEW_LEFS="$(TOP_LEFS)" VIEW_LIBS="$(call top_view_libs,$(2),$(3),$(1))" VIEW_ODB=$(TOP_RESULTS)/6_final.odb \
	VIEW_SDC=$(HANDOFF_SDC) VIEW_CORNER=$(1) VIEW_DIR=$(HANDOFF_DIR) VIEW_ABSTRACT=$(4) \
	VIEW_RULES=$(TOP_PLATFORM_DIR)/rcx_patterns.rules VIEW_CAPACITANCE_SCALE=$(5) \
	PLATFORM_DIR=$(TOP_PLATFORM_DIR) NUM_CORES=$(TOP_CORES) $(PNR_EXE) -exit flow/scripts/write_views.tcl \
	> $(HANDOFF_DIR)/epc_top_$(1).log 2>&1 || (tail -20 $(HANDOFF_DIR)/epc_top_$(1).log; false)

$(addprefix $(HANDOFF_DIR)/,epc_top.lef epc_top_slow.lib epc_top_typ.lib epc_top_fast.lib epc_top_slow.spef epc_top_typ.spef epc_top_fast.spef) &: \
		$(TOP_RESULTS)/6_final.odb $(HANDOFF_SDC) flow/scripts/write_views.tcl
	$(call handoff_view,slow,slow_1p08V_125C,slow_1p08V_125C,1,1.12)
	$(call handoff_view,fast,fast_1p32V_m40C,fast_1p32V_m55C,0,0.88)
	$(call handoff_view,typ,typ_1p20V_25C,typ_1p20V_25C,0,1.0)
	grep -h "^Views:" $(HANDOFF_DIR)/epc_top_slow.log $(HANDOFF_DIR)/epc_top_fast.log $(HANDOFF_DIR)/epc_top_typ.log

handoff: $(HANDOFF_FILES)
	@echo "hand-off views in $(HANDOFF_DIR):"
	@ls -l $(HANDOFF_FILES)
