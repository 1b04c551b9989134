# Top level after the clock tree

# Hold the spare flops again
set ::spare_hold 1
source $::env(EPC_SCRIPTS)/spare_flops.tcl

# Match the latency of the top's own trees to the partitions
source $::env(EPC_CLOCK)/epc_top_latency.tcl

# Check the capture SRAM's write clock
source $::env(EPC_CLOCK)/epc_top_sram_clock.tcl

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(EPC_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Clock tree: before repair, worst setup slack %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Repair setup and hold, then legalise
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "Clock tree: after repair, worst setup slack %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
