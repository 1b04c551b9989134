# Tonga-EPC build

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Lay out at the 160 MHz grade
# Synthesis, the layout and its own timing read the core period from the
# constraints' variable. The same layout is signed off at 6.25 and 7.27 ns.
EPC_CORE_PERIOD ?= 6.25
export EPC_CORE_PERIOD

include flow/synth.mk
include flow/epc_pin.mk
include flow/epc_top.mk
include flow/verify.mk
include flow/measure.mk
include flow/handoff.mk
include flow/antenna.mk
include flow/gates.mk

SIGNOFF_OUT := build/signoff

.PHONY: help test model-test cases bench bench-pin mutants early early-pin early-top ci

help:
	@echo "make ci          the checks that CI runs"
	@echo "make test        model and script tests"
	@echo "make bench       testbench on the RTL through the sign-off command"
	@echo "make synth       synthesis of both levels"
	@echo "make pin-place   epc_pin through global placement"
	@echo "make top-place   epc_top through global placement"
	@echo "make signoff     every level to GDS, the sign-off command and the own checks"
	@echo "make handoff     the block's GDS, LEF, Liberty, netlist, SPEF and SDC, read back and checked"
	@echo "make gate-check  every bench run with the regional gates' edges checked, GATE_NETLISTS=\"synth final\" adds the netlists"
	@echo "make bounds-check the crossing and reset bounds against the core period at 6.25 and 7.27 ns"
	@echo "make antenna     the kit's antenna rules in their stricter form on the top's GDS"
	@echo "make sram-report clock arrivals, leads and slacks of every SRAM, routed, at both corners"

# Regenerate the replay cases from the reference model
cases:
	python3 model/make_cases.py

# Run the model and script tests
test:
	python3 -m pytest -q tests

# Run the testbench through the sign-off command
bench:
	signoff run signoff/epc_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/epc_top.bench

bench-pin:
	signoff run signoff/epc_pin.toml --only lock,design,bench --out $(SIGNOFF_OUT)/epc_pin.bench

mutants:
	signoff run signoff/epc_top.toml --only mutants --out $(SIGNOFF_OUT)/epc_top.mutants

# Hold each level's constraints to its limits before routing
early: early-pin early-top

early-pin: pin-place
	signoff run signoff/epc_pin.toml --early $(PIN_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/epc_pin.early

early-top: synth-top
	signoff run signoff/epc_top.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/epc_top.early

ci:
	bash scripts/ci.sh

# Hold the crossing and reset bounds of both levels' functional constraints to the
# core period at each grade, and the scan ports' bounds to the scan period
# epc_pin has one clock and so no crossing bound.
BOUNDS_PERIODS ?= 6.25 7.27
.PHONY: bounds-check

bounds-check:
	python3 scripts/check_bounds.py constraints/epc_top/func.sdc --period $(BOUNDS_PERIODS)
	python3 scripts/check_bounds.py constraints/epc_pin/func.sdc --period $(BOUNDS_PERIODS) --allow-no-crossing


# Check that no asynchronous clear reaches an SRAM input or an SRAM clock gate
# Either reset empties the capture buffer, so only the segment SRAMs, which
# keep their tables through a reset, are protected.
SRAM_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
.PHONY: reset-safety-pin reset-safety-top

reset-safety-pin: $(PIN_NETLIST)
	python3 scripts/check_reset_safety.py $(PIN_NETLIST) --top epc_pin \
	  --lib $(CELL_LIBERTY) --lib $(SRAM_LIBERTY)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

reset-safety-top: $(TOP_NETLIST) $(PIN_NETLIST)
	python3 scripts/check_reset_safety.py $(TOP_NETLIST) --top epc_top \
	  --lib $(CELL_LIBERTY) --lib $(SRAM_LIBERTY)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	  --ports-from $(PIN_NETLIST) --macro-input epc_pin/in_ --macro-clock epc_pin/clk \
	  --cleared-macro RM_IHPSG13_2P_256x32_c2_bm_bist

# Write the placed partition's netlist for the equivalence check
PIN_PLACED_NETLIST ?= $(PIN_RESULTS)/3_place.v

$(eval $(call content_stamp,$(PIN_STAMPS)/placed_netlist.inputs,$(PIN_RESULTS)/3_place.odb \
  flow/scripts/write_netlist.tcl,,,PNR))

$(PIN_RESULTS)/3_place.v: $(PIN_STAMPS)/placed_netlist.inputs
	ODB_FILE=$(PIN_RESULTS)/3_place.odb VERILOG_FILE=$@ $(PNR_EXE) -exit flow/scripts/write_netlist.tcl

eq-pin-placed: $(PIN_PLACED_NETLIST)

# Rebuild every level to GDS, run the sign-off command with the release bars on
# both levels, then the project's own checks, the trunk plan and the hand-off views
# SIGNOFF_FLAGS= on the command line runs the whole sign-off without them.
.PHONY: signoff checks
signoff: SIGNOFF_FLAGS ?= --release
signoff:
	$(MAKE) pin-final
	$(MAKE) pin-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
	$(MAKE) pin-views
	$(MAKE) top-gds
	$(MAKE) top-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
	$(MAKE) checks
	$(MAKE) top-trunk-plan
	$(MAKE) handoff
	$(MAKE) handoff-137

# Write the hand-off views and constraints at 7.27 ns beside those at 6.25 ns
.PHONY: handoff-137
handoff-137:
	$(MAKE) handoff EPC_CORE_PERIOD=7.27 HANDOFF_DIR=$(abspath build/handoff_7p27) \
	  HANDOFF_TOP_SIGNOFF=$(abspath build/signoff/$(TOP_SIGNOFF_137).full) HANDOFF_PIN_SIGNOFF=$(abspath build/signoff/epc_pin.full)

# Run the checks that the period moves at each grade, then the rest once
checks:
	$(MAKE) flat-timing idle-ratio ir-drop sram-report near-paths cross-tap MEASURE_PERIOD=6.25 \
	  MEASURE_DIR=build/measure/160 TOP_SIGNOFF_RUN=build/signoff/$(TOP_SIGNOFF_160).full \
	  PIN_SIGNOFF_RUN=build/signoff/epc_pin_160.full
	$(MAKE) flat-timing idle-ratio ir-drop sram-report near-paths cross-tap MEASURE_PERIOD=7.27 \
	  MEASURE_DIR=build/measure/137 TOP_SIGNOFF_RUN=build/signoff/$(TOP_SIGNOFF_137).full \
	  PIN_SIGNOFF_RUN=build/signoff/epc_pin.full
	$(MAKE) scan-shift xprop utilization gate-check antenna abstract-antenna pin-check-final top-check-final \
	  GATE_NETLISTS="synth final" \
	  MEASURE_DIR=build/measure/160 TOP_SIGNOFF_RUN=build/signoff/$(TOP_SIGNOFF_160).full \
	  PIN_SIGNOFF_RUN=build/signoff/epc_pin_160.full
