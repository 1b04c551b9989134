# Top level flow settings

EPC_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export EPC_SCRIPTS = $(EPC_ROOT)/flow/scripts
export EPC_CLOCK = $(EPC_ROOT)/flow/clock
export EPC_TOP_FLOW = $(EPC_ROOT)/flow/epc_top

export DESIGN_NAME = epc_top
export DESIGN_NICKNAME = epc_top
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 3

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(EPC_TOP_NETLIST)
export SDC_FILE = $(EPC_TOP_SDC)
export EPC_TOP_SDC

# Capture SRAM and partition views at each corner
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef $(EPC_TOP_VIEWS)/epc_pin.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib $(EPC_TOP_VIEWS)/epc_pin_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib $(EPC_TOP_VIEWS)/epc_pin_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib $(EPC_TOP_VIEWS)/epc_pin_typ.lib
export CORNERS = slow fast

# Floorplan
include $(EPC_TOP_FLOORPLAN)
export EPC_TOP_NUMBERS
export MAKE_TRACKS = $(EPC_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(EPC_TOP_FLOW)/route_layers.tcl
export POST_FLOORPLAN_TCL = $(EPC_TOP_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(EPC_TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(EPC_TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = $(EPC_SRAM_HALO)
export TAPCELL_TCL = $(EPC_TOP_FLOW)/rows.tcl
export PDN_TCL = $(EPC_TOP_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement, with the clock cells fixed before and the trunk built after
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(EPC_CLOCK)/epc_top_clock_cells.tcl
export POST_GLOBAL_PLACE_TCL = $(EPC_TOP_FLOW)/global_place_post.tcl

# Scan chains of the top's own flops, stitched after the trunk
# The tmu_clk flops take the last chain alone, so that no chain passes between
# the core_clk and tmu_clk trees and none needs a lockup latch there.
export SCAN_CHAINS = 6
export SCAN_CHAIN_LIMIT = 600
export SCAN_OWN_CHAINS = tmu_clk

# Clock tree
# PARTITION_CLOCK_TREE is the partition's own tree from its clk pin, at the slow
# corner, which the routed partition's measure gives. 1.0 ns stands in before it.
-include $(EPC_TOP_VIEWS)/epc_pin_tree.mk
export PARTITION_CLOCK_TREE ?= 1.0
export PLANNED_GATE_DELAY
# Leaves drive 8 sinks at most, because the fanout limit of 8 binds clocks too.
# Cells stand up to 450 um apart and inverters are kept, as in the partition.
# At 100 um, taken as 151 um, the centre cluster's tree to its 65 gates was a
# chain of eight inv_1 stages, 1.6 ns long, and every other group was padded up to it.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 450
export CTS_BUF_LIST = sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 \
	sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export PRE_CTS_TCL = $(EPC_CLOCK)/epc_top_local_trees.tcl

# Timing repair behind the tree
# The stock repair runs before the port budgets follow the tree, so the hook
# reads the constraints again and repairs after that.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(EPC_TOP_FLOW)/cts_post.tcl
# Pad hold by 0.15 ns, because extraction after routing took up to 0.07 ns from
# the estimates that the repair works on.
export HOLD_SLACK_MARGIN = 0.15
# Keep 0.4 ns of setup in hand at the tree and at global route. Routed and
# extracted, the top's long cross-strip paths came out up to 0.3 ns slower than
# the global route's estimate, where weak cells drive wires of 130 to 220 fF.
export SETUP_SLACK_MARGIN = 0.4

# Global route, with diodes at the partitions' pins
export PRE_GLOBAL_ROUTE_TCL = $(EPC_TOP_FLOW)/global_route_pre.tcl

# Antennas
# Both repairs keep 10% below the rules, for room in a later metal-only change.
export EPC_ANTENNA_MARGIN = 10
export POST_GLOBAL_ROUTE_TCL = $(EPC_SCRIPTS)/antenna_margin.tcl
export POST_DETAIL_ROUTE_TCL = $(EPC_SCRIPTS)/antenna_margin.tcl

# Fill
# Plain fill cells only, because the decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Merge the partitions' layout into the GDS
export ADDITIONAL_GDS += $(EPC_TOP_VIEWS)/epc_pin.gds
