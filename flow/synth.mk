# Synthesis and equivalence targets

include tools/tools.mk
include flow/content.mk

SYNTH_DIR := build/synth
EQ_DIR = $(realpath build)/eq
RTL_FILES := $(wildcard rtl/*.sv)
CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PIN_NETLIST := $(SYNTH_DIR)/epc_pin/epc_pin.v
TOP_NETLIST := $(SYNTH_DIR)/epc_top/epc_top.v

# The top times its partitions by the placed partition's view, once one exists.
PIN_VIEW ?= $(wildcard build/pin/views/epc_pin_slow.lib)

.PHONY: synth synth-pin synth-top eq eq-pin eq-top eq-pin-placed eq-top-placed gated-share synth-clean

synth: synth-pin synth-top
synth-pin: $(PIN_NETLIST)
synth-top: $(TOP_NETLIST)

# Kit files that synthesis reads at the slow corner
SYNTH_KIT_FILES = $(CELL_LIBERTY) \
	$(foreach sram,1P 2P,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(sram)_256x32_c2_bm_bist_slow_1p08V_125C.lib) \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(CONSTRAINT_HELPER)

# Synthesize each level when the content of its inputs changes
$(eval $(call content_stamp,$(SYNTH_DIR)/epc_pin.inputs,$(RTL_FILES) constraints/epc_pin/func.sdc $(TOOLS_DIR)/synth.tcl,, \
  $(SYNTH_KIT_FILES),SYNTH))
$(eval $(call content_stamp,$(SYNTH_DIR)/epc_top.inputs,$(RTL_FILES) constraints/epc_top/func.sdc $(TOOLS_DIR)/synth.tcl $(PIN_VIEW),, \
  $(SYNTH_KIT_FILES),SYNTH))

$(PIN_NETLIST): $(SYNTH_DIR)/epc_pin.inputs
	$(call synth_command,epc_pin,$(SYNTH_DIR)/epc_pin)

$(TOP_NETLIST): $(SYNTH_DIR)/epc_top.inputs
	$(call synth_command,epc_top,$(SYNTH_DIR)/epc_top,$(PIN_VIEW))

# Prove the synthesized netlists against the RTL
eq: eq-pin eq-top

eq-pin: $(PIN_NETLIST)
	$(call eq_job_command,epc_pin,$<,$(SYNTH_DIR)/epc_pin/stages,$(EQ_DIR)/epc_pin)
	$(call eq_command,$(EQ_DIR)/epc_pin)

eq-top: $(TOP_NETLIST)
	$(call eq_job_command,epc_top,$<,$(SYNTH_DIR)/epc_top/stages,$(EQ_DIR)/epc_top)
	$(call eq_command,$(EQ_DIR)/epc_top)

# Prove a placed netlist with stitched chains, in functional mode
eq-pin-placed: $(PIN_NETLIST)
	$(if $(PIN_PLACED_NETLIST),,$(error Give PIN_PLACED_NETLIST, the placed partition's netlist))
	$(call eq_job_command,epc_pin,$(PIN_PLACED_NETLIST),$(SYNTH_DIR)/epc_pin/stages,$(EQ_DIR)/epc_pin_placed,$(eq_placed_words))
	$(call eq_command,$(EQ_DIR)/epc_pin_placed)

eq-top-placed: $(TOP_NETLIST)
	$(if $(TOP_PLACED_NETLIST),,$(error Give TOP_PLACED_NETLIST, the placed top's netlist))
	$(call eq_job_command,epc_top,$(TOP_PLACED_NETLIST),$(SYNTH_DIR)/epc_top/stages,$(EQ_DIR)/epc_top_placed,$(eq_placed_words))
	$(call eq_command,$(EQ_DIR)/epc_top_placed)

# Count the gated share of core_clk flops, each partition four times
GATED_TOP_NETLIST ?= $(TOP_NETLIST)
GATED_PIN_NETLIST ?= $(PIN_NETLIST)

gated-share: $(GATED_TOP_NETLIST) $(GATED_PIN_NETLIST)
	python3 scripts/gated_share.py --liberty $(CELL_LIBERTY) \
	  --netlist $(GATED_TOP_NETLIST) --netlist $(GATED_PIN_NETLIST) \
	  --top epc_top --clock core_clk --hold test_mode=0 --hold scan_en=0 --min 90

synth-clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR)
