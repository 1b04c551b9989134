# Pin partition flow settings

EPC_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export EPC_SCRIPTS = $(EPC_ROOT)/flow/scripts
export EPC_PIN_FLOW = $(EPC_ROOT)/flow/epc_pin

export DESIGN_NAME = epc_pin
export DESIGN_NICKNAME = epc_pin
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 4

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(EPC_PIN_NETLIST)
export SDC_FILE = $(EPC_PIN_SDC)

# SRAM views at each corner
SRAM_NAME = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Floorplan
include $(EPC_PIN_FLOORPLAN)
export MAKE_TRACKS = $(EPC_SCRIPTS)/tracks.tcl
export POST_FLOORPLAN_TCL = $(EPC_PIN_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(EPC_PIN_FLOW)/macros.tcl
export MACRO_PLACE_HALO = $(EPC_SRAM_HALO)
export TAPCELL_TCL = $(EPC_PIN_FLOW)/rows.tcl
export PDN_TCL = $(EPC_PIN_FLOW)/pdn.tcl

# Scan chains, stitched after the first global placement
export SCAN_CHAINS = 4
export SCAN_CHAIN_LIMIT = 600
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(EPC_SCRIPTS)/scan_stitch.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(EPC_PIN_FLOW)/pins.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60

# Reset tree, rebuilt by place ahead of the repairs
export PRE_RESIZE_TCL = $(EPC_SCRIPTS)/reset_tree.tcl
export EPC_RESET_PORT = rst_n
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# The fanout limit of 8 binds the tree too, so leaves take 8 sinks at most.
# Cells of the tree stand up to 450 um apart. With the clock wire's 2.5 ohm and
# 0.14 fF per um, a buf_8 stage is fastest at about 500 um. A spacing of 160 um
# put a cell on nearly every branch of the tree, 17 levels deep.
# The cells are listed, inverters included, because the builder keeps to the
# buffers alone otherwise and reports 18 % more latency for it.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 450
export CTS_BUF_LIST = sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 \
	sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# Timing repair behind the tree
# The stock repair runs before the port budgets follow the tree, so the hook
# reads the constraints again and repairs after that.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(EPC_PIN_FLOW)/cts_post.tcl
# Pad hold by 0.15 ns for the SRAM inputs at the fast corner. With 0.1 ns the
# extracted routes left them only 0.01 ns.
export HOLD_SLACK_MARGIN = 0.15

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(EPC_PIN_FLOW)/route_layers.tcl

# Fill
# Plain fill cells only, because the decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Antennas
# Both repairs keep 10% below the rules, for room in a later metal-only change.
export EPC_ANTENNA_MARGIN = 10
export POST_GLOBAL_ROUTE_TCL = $(EPC_PIN_FLOW)/global_route_post.tcl
export POST_DETAIL_ROUTE_TCL = $(EPC_SCRIPTS)/antenna_margin.tcl

# Spare flops are freed for the clock tree and held again after it
export PRE_CTS_TCL = $(EPC_SCRIPTS)/spare_flops.tcl
