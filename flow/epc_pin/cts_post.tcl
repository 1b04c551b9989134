# Timing repair behind the clock tree

# Hold the spare flops again
set ::spare_hold 1
source $::env(EPC_SCRIPTS)/spare_flops.tcl

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(EPC_PIN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Clock tree: before repair, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Group the vernier registers and move the SRAM clock pins next to their read registers' clock
source $::env(EPC_SCRIPTS)/vernier_clock.tcl
source $::env(EPC_SCRIPTS)/sram_clock.tcl
source $::env(EPC_SCRIPTS)/clock_report.tcl

# Repair setup and hold, then legalise
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "Clock tree: after repair, worst setup slack %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
