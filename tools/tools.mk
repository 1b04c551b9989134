# Tool commands

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Name each tool once
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQ_EXE ?= eqcheck

# Version line of each tool
SYNTH_VERSION_COMMAND = $(SYNTH_EXE) --version
PNR_VERSION_COMMAND = $(PNR_EXE) --version
SIM_VERSION_COMMAND = $(SIM_EXE) --version

# Synthesize level $(1) into folder $(2), timing epc_pin by view $(3) where given
synth_command = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3)

# Write the equivalence job of level $(1) for netlist $(2) into folder $(4)
# $(3) is the folder of synthesis stages, $(5) further words such as --scan.
eq_job_command = python3 $(TOOLS_DIR)/eq_job.py --level $(1) --netlist $(2) \
	$(if $(3),--stages $(3)) --work $(4) $(5)

# Run the job of folder $(1), which passes only with exit status 0
eq_command = cd $(1) && $(EQ_EXE) --config job.yaml

# Bound the skew of laypnr's tree builder at the top
# Unbounded, clock_tree_synthesis spends skew on data paths: it spread the
# registers behind the capture write gate over 0.8 ns, which the latency match
# after the trees does not see. -max_skew is laypnr's own option.
PNR_TREE_ARGS ?= -max_skew 0.1

# Cure antennas of an ECO's changed nets with metal bridges alone
# Otherwise laypnr's detailed_route may add a repeater or a diode, which a
# metal-only change cannot. Both are laypnr's own options.
PNR_ECO_ROUTE_ARGS ?= -bridge_antennas -no_timing

# Cells without function in a placed netlist
EQ_PHYSICAL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 \
	sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp
eq_placed_words = --scan $(foreach cell,$(EQ_PHYSICAL_CELLS),--ignore $(cell))

# Simulate top $(2) of file list $(1) in four states from an unknown start, untimed, on $(3) threads
sim_command = $(SIM_EXE) sim -f $(1) --top $(2) -nospecify --threads $(3) --build-threads $(3)

# Simulate file list $(1) with top $(2) from seeded random register states, dumping every net to VCD $(3)
sim_dump_command = $(SIM_EXE) sim -f $(1) --top $(2) --threads 4 -nospecify -initreg random:1 -vcd $(3)
