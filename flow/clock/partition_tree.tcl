# Partition clock tree latency

set_thread_count $::env(NUM_CORES)

# Read the routed partition with one corner's libraries and parasitics
foreach lef $::env(TREE_LEFS) {
  read_lef $lef
}
foreach lib $::env(TREE_LIBS) {
  read_liberty $lib
}
read_db $::env(TREE_ODB)
read_spef $::env(TREE_SPEF)
set corner $::env(TREE_CORNER)
puts "Partition tree: [file tail $::env(TREE_ODB)] at the $corner corner"

# Time the tree from the clk pin with the partition's own constraints
# The view's constraints carry no driving cell, so the clk pin switches ideally, as
# the top's regional gate output is counted at the top.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

# Collect the late arrival at every register and at the vernier registers
# Late arrivals at both corners, as the top's own trees are reported.
proc late_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}
set arrivals [late_arrivals [all_registers -edge_triggered -clock_pins]]
if {![llength $arrivals]} {
  utl::error FLW 960 "Partition tree: no register clock pin has an arrival"
}
set vernier {}
foreach pin [get_fanin -to [get_ports vern_*] -startpoints_only] {
  if {![catch {get_cells -of_objects $pin} cell] && [get_property $cell is_sequential]} {
    lappend vernier $pin
  }
}
set vernier_arrivals [late_arrivals $vernier]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set least [tcl::mathfunc::min {*}$arrivals]
set greatest [tcl::mathfunc::max {*}$arrivals]
set vernier_least [tcl::mathfunc::min {*}$vernier_arrivals]
set vernier_greatest [tcl::mathfunc::max {*}$vernier_arrivals]
puts [format "Partition tree: %d registers at %s, mean %.3f ns, %.3f to %.3f ns" \
  [llength $arrivals] $corner $mean $least $greatest]
puts [format "Partition tree: %d vernier registers at %s, %.3f to %.3f ns" \
  [llength $vernier_arrivals] $corner $vernier_least $vernier_greatest]

# Write the figures for the top's flow and reports
set name [expr {$corner eq "slow" ? "PARTITION_CLOCK_TREE" : "PARTITION_CLOCK_TREE_[string toupper $corner]"}]
set file [open $::env(TREE_OUT) a]
puts $file [format "export %s = %.3f" $name $mean]
puts $file [format "export %s_LEAST = %.3f" $name $least]
puts $file [format "export %s_GREATEST = %.3f" $name $greatest]
puts $file [format "export %s_VERNIER_LEAST = %.3f" $name $vernier_least]
puts $file [format "export %s_VERNIER_GREATEST = %.3f" $name $vernier_greatest]
close $file
