# Worst paths of a sign-off run

set_thread_count $::env(NUM_CORES)
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# List the worst endpoints, then the paths to those named
report_checks -path_delay max -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
foreach pattern [split [expr {[info exists ::env(PATHS_TO)] ? $::env(PATHS_TO) : ""}]] {
  if {$pattern ne ""} {
    report_checks -path_delay max -to [get_pins $pattern] -fields {fanout cap slew} -digits 3
  }
}
