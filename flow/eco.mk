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
