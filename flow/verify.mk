# Scan shift and reset simulation targets

VERIFY_DIR = build/verify
VERIFY_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# SRAM models that the scripts find in the kit for both levels
VERIFY_SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

VERIFY_THREADS ?= 2
VERIFY_PIN_RESULTS ?= $(abspath build/pin/results/ihp-sg13g2/epc_pin/base)
VERIFY_TOP_RESULTS ?= $(abspath $(TOP_RESULTS))

# Routed netlists by default
SCAN_PIN_NETLIST ?= $(VERIFY_PIN_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(VERIFY_TOP_RESULTS)/6_final.v

# The tool include gives sim_command(FILE_LIST, TOP, THREADS), and the scripts fill in the first two
verify_simulator = $(call sim_command,{files},{top},$(VERIFY_THREADS))
verify_check_simulator = $(if $(sim_command),,$(error The tool include defines no sim_command))

# Stamp the simulator command without its thread count
verify_words = $(call sim_command,{files},{top},THREADS)

.PHONY: scan-shift scan-shift-stage xprop

# Write the netlist of stage database $(1) into $(2)
write_stage_netlist = ODB_FILE=$(1) VERILOG_FILE=$(2) $(PNR_EXE) -exit flow/scripts/write_netlist.tcl \
	> $(2).log 2>&1 || (cat $(2).log; false)

# Shift a pattern through every chain of epc_pin alone and of epc_top with its partitions
# Netlists and databases are read as they stand and are never prerequisites, so
# that a check cannot start synthesis or a layout stage. Their sums are taken at
# every call. A check marks its pass only after its command succeeds. The
# routed netlists' run reads the ECO's used spare cells when TOP_USED_SPARES
# is set, and the spare check's list reader with them.
scan_shift = python3 scripts/scan_shift.py --pin $(1) --top $(2) --liberty $(VERIFY_LIBERTY) \
	--simulator '$(verify_simulator)' --work $(VERIFY_DIR)/$(3)$(if $(4), --used $(4))

$(eval $(call content_stamp,$(VERIFY_DIR)/scan.inputs,scripts/scan_shift.py scripts/xprop_cells.py \
  $(if $(TOP_USED_SPARES),scripts/check_spares.py scripts/check_floorplan.py) \
  $(wildcard tests/scan/*.sv),$(verify_words),$(SCAN_PIN_NETLIST) $(SCAN_TOP_NETLIST) $(VERIFY_LIBERTY) \
  $(VERIFY_SRAM_MODELS) $(TOP_USED_SPARES),SIM PYTHON))

$(VERIFY_DIR)/scan.passed: $(VERIFY_DIR)/scan.inputs
	$(verify_check_simulator)
	$(call scan_shift,$(SCAN_PIN_NETLIST),$(SCAN_TOP_NETLIST),scan,$(TOP_USED_SPARES))
	touch $@

scan-shift: $(VERIFY_DIR)/scan.passed

# Check the chains of another stage of both levels, the placed one by default
SCAN_STAGE ?= 3_place
SCAN_STAGE_DIR = $(VERIFY_DIR)/netlists/$(SCAN_STAGE)

scan-shift-stage:
	$(verify_check_simulator)
	ls $(VERIFY_PIN_RESULTS)/$(SCAN_STAGE).odb $(VERIFY_TOP_RESULTS)/$(SCAN_STAGE).odb
	mkdir -p $(SCAN_STAGE_DIR)
	$(call write_stage_netlist,$(VERIFY_PIN_RESULTS)/$(SCAN_STAGE).odb,$(SCAN_STAGE_DIR)/epc_pin.v)
	$(call write_stage_netlist,$(VERIFY_TOP_RESULTS)/$(SCAN_STAGE).odb,$(SCAN_STAGE_DIR)/epc_top.v)
	$(call scan_shift,$(SCAN_STAGE_DIR)/epc_pin.v,$(SCAN_STAGE_DIR)/epc_top.v,scan_$(SCAN_STAGE))

# Leave reset from an unknown state in the RTL and the routed netlists of both levels
# The netlists then start again from a few random register values, which shows
# whether an unknown read is real or only pessimism of the four-state models.
XPROP_RTL ?= rtl
XPROP_TOP_NETLIST ?= $(VERIFY_TOP_RESULTS)/6_final.v
XPROP_PIN_NETLIST ?= $(VERIFY_PIN_RESULTS)/6_final.v
XPROP_RANDOM_STARTS ?= 4

$(eval $(call content_stamp,$(VERIFY_DIR)/xprop.inputs,scripts/xprop.py scripts/xprop_cells.py scripts/scan_shift.py \
  tests/xprop/xprop_tb.sv $(if $(XPROP_RTL),$(wildcard $(XPROP_RTL)/*.sv)), \
  $(verify_words) --rtl $(XPROP_RTL) --random-starts $(XPROP_RANDOM_STARTS),$(XPROP_TOP_NETLIST) $(XPROP_PIN_NETLIST) \
  $(VERIFY_LIBERTY) $(VERIFY_SRAM_MODELS),SIM PYTHON))

$(VERIFY_DIR)/xprop.passed: $(VERIFY_DIR)/xprop.inputs
	$(verify_check_simulator)
	python3 scripts/xprop.py $(if $(XPROP_RTL),--rtl $(XPROP_RTL)) \
	  --netlist $(XPROP_TOP_NETLIST) --netlist $(XPROP_PIN_NETLIST) --random-starts $(XPROP_RANDOM_STARTS) \
	  --liberty $(VERIFY_LIBERTY) --simulator '$(verify_simulator)' --work $(VERIFY_DIR)/xprop
	touch $@

xprop: $(VERIFY_DIR)/xprop.passed
