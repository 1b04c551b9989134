# Regional clock gate target

GATES_RTL ?= rtl

.PHONY: gate-check

# Open and close each pin's regional gate in the RTL and count the edges at its clk pin
$(eval $(call content_stamp,$(VERIFY_DIR)/gates.inputs,scripts/gate_check.py scripts/xprop_cells.py \
  tests/gates/gates_tb.sv $(wildcard $(GATES_RTL)/*.sv),$(verify_words) --rtl $(GATES_RTL), \
  $(VERIFY_LIBERTY) $(VERIFY_SRAM_MODELS),SIM PYTHON))

$(VERIFY_DIR)/gates.passed: $(VERIFY_DIR)/gates.inputs
	$(verify_check_simulator)
	python3 scripts/gate_check.py --rtl $(GATES_RTL) --liberty $(VERIFY_LIBERTY) \
	  --simulator '$(verify_simulator)' --work $(VERIFY_DIR)/gates
	touch $@

gate-check: $(VERIFY_DIR)/gates.passed
