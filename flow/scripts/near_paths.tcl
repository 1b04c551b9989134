# Worst path into each named group of registers

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# Report each group's worst setup path
foreach {label pattern} $::env(PATHS_GROUPS) {
  set registers [get_cells -quiet $pattern]
  if {![llength $registers]} {
    puts "Near paths: $label matches no register"
    exit 1
  }
  set path [lindex [find_timing_paths -to [get_pins -of_objects $registers -filter "name == D"] -path_delay max \
    -group_path_count 1] 0]
  puts [format "Near paths: %-22s %4d registers, worst %+.3f ns from %s to %s" $label [llength $registers] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
