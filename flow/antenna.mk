# Antenna check of the merged top

ifndef content_stamp
include $(dir $(lastword $(MAKEFILE_LIST)))content.mk
endif

ANTENNA_DIR = build/antenna
ANTENNA_GDS ?= $(TOP_RESULTS)/6_final.gds
ANTENNA_TOP ?= epc_top
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 10800
ANTENNA_ARGS ?=
ANTENNA_KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# Kit files that the deck reads
# The deck takes the technology rules from the kit's Python folder, beside its own.
ANTENNA_KIT_FILES = $(ANTENNA_KIT_DECKS)/antenna.drc $(ANTENNA_KIT_DECKS)/sg13g2_tech_default.json \
	$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

# List ratios from 100 up, so that a clean run still gives its worst ratio
ANTENNA_FLOOR ?= 100

# Name the nets from both levels' routed DEFs, which must be the ones merged into the GDS
ANTENNA_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
ANTENNA_PIN_DEF ?= $(PARTITION_RESULTS)/6_final.def
ANTENNA_LEFS = $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	$(TOP_SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
ANTENNA_PARTITION_LEF ?= $(TOP_VIEWS)/epc_pin.lef

.PHONY: antenna

# Run the kit's antenna deck with a diode counted only where the lower layers reach it
# Nets across a partition's edge pass the kit's own deck, which counts a driver
# that only a higher metal joins. A run of the whole top takes about 12 minutes
# on 4 threads. The layout and its DEFs are read as they stand and are never
# prerequisites, so that the check cannot start a layout stage.
antenna_command = python3 scripts/antenna_check.py $(ANTENNA_GDS) --top $(ANTENNA_TOP) --out $(ANTENNA_DIR) \
	--floor $(ANTENNA_FLOOR) --def epc_top=$(ANTENNA_TOP_DEF) --def epc_pin=$(ANTENNA_PIN_DEF) \
	$(addprefix --lef ,$(ANTENNA_LEFS) $(ANTENNA_PARTITION_LEF)) $(ANTENNA_ARGS)

$(eval $(call content_stamp,$(ANTENNA_DIR)/antenna.inputs,scripts/antenna_check.py,$(antenna_command), \
  $(ANTENNA_GDS) $(ANTENNA_TOP_DEF) $(ANTENNA_PIN_DEF) $(ANTENNA_PARTITION_LEF) $(ANTENNA_LEFS) $(ANTENNA_KIT_FILES), \
  PYTHON KLAYOUT))

$(ANTENNA_DIR)/antenna.passed: $(ANTENNA_DIR)/antenna.inputs
	$(antenna_command) --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)
	touch $@

antenna: $(ANTENNA_DIR)/antenna.passed

# Hold the partition abstract's input gate areas to the gates behind each pin
# A top net into an input whose abstract understates the gate behind it would
# be judged by the top's repair at too high a ratio.
.PHONY: abstract-antenna

abstract-antenna:
	python3 scripts/check_abstract_antenna.py --abstract $(ANTENNA_PARTITION_LEF) --macro epc_pin \
	  --def $(ANTENNA_PIN_DEF) --lef $(ANTENNA_LEFS)
