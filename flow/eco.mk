# Release 2.2: CONTROL[5] spacing_check_off as a metal-only ECO on the routed release 2.1 top

# The RTL, model, testbench and tests of release 2.1 stay as they are. The
# change is a set of patches in eco/spacing_check_off/, which eco-sources
# applies to a copy under the build folder. Synthesis of the patched RTL gives
# the netlist that the ECO's layout is proved against.

ifndef content_stamp
include $(dir $(lastword $(MAKEFILE_LIST)))content.mk
endif

ECO_NAME ?= spacing_check_off
ECO_PATCHES = eco/$(ECO_NAME)
ECO_BUILD = build/eco/$(ECO_NAME)
ECO_SRC = $(ECO_BUILD)/src

# Folders copied from the checkout before the patches are applied
ECO_COPIED = rtl model tb tests constraints tools designs
ECO_PATCH_FILES = $(sort $(wildcard $(ECO_PATCHES)/*.patch))

.PHONY: eco-sources eco-synth

# Copy the release 2.1 sources and apply the patches in name order
# The copy is made in a scratch folder and then synchronised by content, so
# that a file of the copy changes date only when its content changes and the
# stages behind it follow content. A patch that does not apply stops here.
eco-sources:
	rm -rf $(ECO_BUILD)/src.new && mkdir -p $(ECO_BUILD)/src.new
	cp -r $(ECO_COPIED) $(ECO_BUILD)/src.new/
	set -e; for patch in $(ECO_PATCH_FILES); do \
	  echo "eco-sources: $$patch"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -r - -d $(ECO_BUILD)/src.new < $$patch; \
	done
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_BUILD)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_BUILD)/src.new

# Synthesize the patched top with the release 2.1 script and constraints
# The copy of tools/synth.tcl reads the RTL beside it, so the patched RTL.
ECO_SYNTH_DIR = $(ECO_BUILD)/synth/epc_top
ECO_NETLIST = $(ECO_SYNTH_DIR)/epc_top.v

$(eval $(call content_stamp,$(ECO_BUILD)/synth.inputs,$(wildcard $(ECO_SRC)/rtl/*.sv) $(ECO_SRC)/tools/synth.tcl \
  $(ECO_SRC)/constraints/epc_top/func.sdc $(PIN_VIEW),,$(SYNTH_KIT_FILES),SYNTH))

$(ECO_NETLIST): $(ECO_BUILD)/synth.inputs
	$(SYNTH_EXE) $(ECO_SRC)/tools/synth.tcl epc_top $(ECO_SYNTH_DIR) $(PIN_VIEW)

eco-synth: eco-sources
	$(MAKE) $(ECO_NETLIST)

# Plan the change on the routed release 2.1 top
# The planner reads the routed netlist and DEF, finds the nets of the change by
# simulation, picks the spare cells nearest them and checks the rewired
# next-state functions against the change before it writes the plan.
ECO_BASE = $(TOP_BASE_RESULTS)
ECO_PLAN = $(ECO_BUILD)/plan.tsv
ECO_USED = $(ECO_BUILD)/used_spares.tsv
ECO_NETS = $(ECO_BUILD)/changed_nets.txt
ECO_LOGIC = $(ECO_BUILD)/eco_logic

$(eval $(call content_stamp,$(ECO_BUILD)/plan.inputs,$(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.def scripts/eco_plan.py,,$(CELL_LIBERTY),PYTHON))

$(ECO_PLAN) $(ECO_USED) &: $(ECO_BUILD)/plan.inputs
	python3 scripts/eco_plan.py --netlist $(ECO_BASE)/6_final.v --def $(ECO_BASE)/6_final.def \
	  --liberty $(CELL_LIBERTY) --plan $(ECO_PLAN) --used $(ECO_USED)

# Rewire the spare cells in the routed database and take the touched nets' wires off
$(eval $(call content_stamp,$(ECO_BUILD)/apply.inputs,$(ECO_BASE)/6_final.odb $(ECO_PLAN) flow/eco/apply_plan.tcl,,,PNR))

$(ECO_LOGIC).odb $(ECO_LOGIC).def $(ECO_NETS) &: $(ECO_BUILD)/apply.inputs
	ECO_START=$(ECO_BASE)/6_final.odb ECO_PLAN=$(ECO_PLAN) ECO_DB=$(ECO_LOGIC).odb ECO_DEF=$(ECO_LOGIC).def \
	  ECO_NETS=$(ECO_NETS) $(PNR_EXE) -exit flow/eco/apply_plan.tcl > $(ECO_BUILD)/apply.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/apply.log; false)
	grep "^apply_plan:" $(ECO_BUILD)/apply.log | tail -3

.PHONY: eco-plan eco-apply
eco-plan: $(ECO_PLAN)
eco-apply: $(ECO_LOGIC).def
