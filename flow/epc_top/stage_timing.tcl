# Top level timing behind the clock tree

set_thread_count $::env(NUM_CORES)

# Read a saved stage with one corner's libraries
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

# Read the constraints as they stand behind the tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Estimate the wires from the stage's own routes
set parasitics $::env(TIMING_PARASITICS)
puts "Timing: [file tail $::env(TIMING_ODB)] with parasitics from $parasitics"
if {$parasitics eq "spef"} {
  read_spef $::env(TIMING_SPEF)
} else {
  estimate_parasitics -$parasitics
}

# Write the summary, the worst paths and the endpoints
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set summary [open $report_dir/summary.txt w]
puts $summary [format "wns_ns %.3f" [expr {min(0.0, $worst)}]]
puts $summary [format "worst_slack_ns %.3f" $worst]
puts $summary [format "tns_ns %.3f" $total]
puts $summary [format "hold_slack_ns %.3f" $hold]
close $summary
puts [format "Timing: worst setup slack %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" $worst $total $hold]
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $report_dir/setup_paths.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5000 -endpoint_path_count 1 \
  -format end -digits 3 > $report_dir/setup_endpoints.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 3 \
  > $report_dir/hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
check_setup -verbose -unconstrained_endpoints > $report_dir/check_setup.rpt
puts "Timing: reports in $report_dir"

# Count the cells and their area, fill and diodes apart
set counts [dict create]
set cells 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts [$master getName]
  if {[$master isBlock] || [regexp {_(fill|antenna)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set count_file [open $report_dir/cells.txt w]
puts $count_file [format "cells %d area_um2 %.0f" $cells $area]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $count_file [format "%6d %s" $count $name]
}
close $count_file
puts [format "Timing: %d cells, %.0f um2 without fill, diodes and macros" $cells $area]
