# Timing and checks of a placed block at one corner

set_thread_count $::env(NUM_CORES)

# Read the placed block with one corner's libraries
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set report_dir $::env(TIMING_REPORTS)
file mkdir $report_dir

# Estimate wires from the placement
puts "Timing: estimating parasitics of [file tail $::env(TIMING_ODB)]"
estimate_parasitics -placement

# Give clock pins the latency that the tree will build for them
# Clocks are ideal here, so an SRAM clock that the tree makes lead its read
# registers, or a leaf that it delays, is timed with its planned offset.
if {[info exists ::env(TIMING_PLANNED_LATENCY)]} {
  foreach {pattern latency} $::env(TIMING_PLANNED_LATENCY) {
    set pins [get_pins $pattern]
    set_clock_latency $latency $pins
    puts "Timing: planned clock latency of $latency ns on [llength $pins] pins of $pattern"
  }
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
puts "Timing: reports in $report_dir"

# Count the cells by kind
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set count_file [open $report_dir/cells.txt w]
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $count_file [format "%6d %s" $count $master]
}
close $count_file

# Fail on an unconstrained endpoint, an illegal placement or a loose supply
# The timer also lists an endpoint that only a port without input delay reaches,
# even where a set_max_delay bounds it (scan_in in functional mode). Such an
# endpoint has a timed path and counts as constrained, as at sign-off.
check_setup -verbose -unconstrained_endpoints > $report_dir/check_setup.rpt
set unconstrained 0
set bounded 0
set listing 0
set check_file [open $report_dir/check_setup.rpt]
foreach line [split [read $check_file] \n] {
  if {[regexp {There (?:are|is) \d+ unconstrained endpoint} $line]} {
    set listing 1
    continue
  }
  if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} {
    set listing 0
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $name]
  }
  if {[llength $endpoint] && [llength [find_timing_paths -to $endpoint -path_delay max]]} {
    incr bounded
  } else {
    incr unconstrained
  }
}
close $check_file
puts "Timing: $unconstrained unconstrained endpoints, $bounded more bounded by a path delay alone"
set illegal [check_placement -verbose]
set failures {}
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}
if {$illegal ne "" && $illegal != 0} {
  lappend failures "placement: $illegal"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}
if {[llength $failures] > 0} {
  utl::error FLW 940 "Placed checks failed: [join $failures {, }]"
}
puts "Timing: no unconstrained endpoint, placement legal, supplies connected"

# Run the router's own path breakdown where the make include names one
if {[info exists ::env(TIMING_BREAKDOWN)] && $::env(TIMING_BREAKDOWN) ne ""} {
  source $::env(TIMING_BREAKDOWN)
}
