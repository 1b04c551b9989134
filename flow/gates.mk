# Regional clock gate target

GATES_RTL ?= rtl
GATE_PERIODS ?= 7.27 6.25
GATE_JOBS ?= 4
GATE_TIMEOUT ?= 900

# Netlist variants that make gate-check runs besides the RTL, by name
GATE_NETLISTS ?=
GATE_SYNTH_TOP ?= $(TOP_NETLIST)
GATE_SYNTH_PIN ?= $(PIN_NETLIST)
GATE_FINAL_TOP ?= $(VERIFY_TOP_RESULTS)/6_final.v
GATE_FINAL_PIN ?= $(VERIFY_PIN_RESULTS)/6_final.v

# Each bench run takes one thread, a few runs at a time
gate_simulator = $(call sim_command,{files},{top},1)
gate_words = $(call sim_command,{files},{top},1) $(foreach period,$(GATE_PERIODS),--period $(period))
gate_bench = scripts/gate_check.py scripts/xprop_cells.py tb/epc_tb.sv tb/epc_tb_pkg.sv tb/epc_tb_gates.sv \
  tb/epc_tb_window_cover.sv \
  design.json $(sort $(wildcard tests/cases/*/*.hex))
gate_check = python3 scripts/gate_check.py --liberty $(VERIFY_LIBERTY) --simulator '$(gate_simulator)' \
  $(foreach period,$(GATE_PERIODS),--period $(period)) --jobs $(GATE_JOBS) --timeout $(GATE_TIMEOUT)

.PHONY: gate-check

# Run every bench run with the gate probes bound, in the RTL
$(eval $(call content_stamp,$(VERIFY_DIR)/gates.inputs,$(gate_bench) $(wildcard $(GATES_RTL)/*.sv), \
  $(gate_words) --rtl $(GATES_RTL),$(VERIFY_LIBERTY) $(VERIFY_SRAM_MODELS),SIM PYTHON))

$(VERIFY_DIR)/gates.passed: $(VERIFY_DIR)/gates.inputs
	$(verify_check_simulator)
	$(gate_check) --name rtl --rtl $(GATES_RTL) --work $(VERIFY_DIR)/gates/rtl
	touch $@

# and in the top netlist with the partition netlist of each variant asked for
# Netlists are read as they stand, so that the check never starts synthesis or layout.
define gate_netlist_rules
$(eval $(call content_stamp,$(VERIFY_DIR)/gates_$(1).inputs,$(gate_bench),$(gate_words) --netlists $(1), \
  $(2) $(3) $(VERIFY_LIBERTY) $(VERIFY_SRAM_MODELS),SIM PYTHON))

$(VERIFY_DIR)/gates_$(1).passed: $(VERIFY_DIR)/gates_$(1).inputs
	$$(verify_check_simulator)
	$$(gate_check) --name $(1) --netlist $(2) --netlist $(3) --work $(VERIFY_DIR)/gates/$(1)
	touch $$@
endef

$(if $(filter synth,$(GATE_NETLISTS)),$(eval $(call gate_netlist_rules,synth,$(GATE_SYNTH_TOP),$(GATE_SYNTH_PIN))))
$(if $(filter final,$(GATE_NETLISTS)),$(eval $(call gate_netlist_rules,final,$(GATE_FINAL_TOP),$(GATE_FINAL_PIN))))

gate-check: $(VERIFY_DIR)/gates.passed $(foreach name,$(filter synth final,$(GATE_NETLISTS)),$(VERIFY_DIR)/gates_$(name).passed)
