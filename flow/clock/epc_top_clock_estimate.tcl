# Clock tree stage timing estimate

set_thread_count $::env(NUM_CORES)

# Read the block after its local trees, with the slow corner's libraries
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set report_dir $::env(TIMING_REPORTS)
file mkdir $report_dir

# Hold the regional gates to their planned delay while the partition view has no tree
# Such a view puts every partition register on the clk pin, which no gate drives in
# The real layout.
set partition_clock [lindex [get_lib_pins */epc_pin/clk] 0]
set annotated 0
if {[get_property $partition_clock capacitance] > 0.1} {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == epc_pin"] -filter "name == clk"] {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set gate [get_cells -of_objects $driver]
      set_assigned_delay -cell -from [get_pins [get_full_name $gate]/CLK] -to $driver $::env(PLANNED_GATE_DELAY)
      incr annotated
    }
  }
}
puts "Estimate: $annotated regional gates held to $::env(PLANNED_GATE_DELAY) ns"

# Time the built trees against the constraints as read after the tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set summary [open $report_dir/summary.txt w]
puts $summary [format "worst_slack_ns %.3f" $worst]
puts $summary [format "tns_ns %.3f" $total]
puts $summary [format "hold_slack_ns %.3f" $hold]
puts $summary "annotated_gates $annotated"
close $summary
puts [format "Estimate: worst setup slack %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" $worst $total $hold]

# Write the paths and the clock latencies
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $report_dir/setup_paths.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5000 -endpoint_path_count 1 \
  -format end -digits 3 > $report_dir/setup_endpoints.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 3 \
  > $report_dir/hold_endpoints.rpt
report_clock_latency > $report_dir/clock_latency.rpt
puts "Estimate: reports in $report_dir"
