# Routed clock trunk plan at one corner

set_thread_count $::env(NUM_CORES)
source $::env(EPC_TOP_NUMBERS)
source $::env(EPC_CLOCK)/trunk_report.tcl

# Read the routed top with one corner's libraries and the sign-off extraction
foreach lef $::env(TRUNK_LEFS) {
  read_lef $lef
}
foreach lib $::env(TRUNK_LIBS) {
  read_liberty $lib
}
read_db $::env(TRUNK_ODB)
read_spef $::env(TRUNK_SPEF)
set corner $::env(TRUNK_CORNER)
puts "Trunk plan: [file tail $::env(TRUNK_ODB)] at the $corner corner with [file tail $::env(TRUNK_SPEF)]"

# Time the trees with the functional constraints
set ::clock_tree_built 1
read_sdc $::env(TRUNK_SDC)
set_propagated_clock [all_clocks]

# Take the partition's own tree at this corner
set suffix [expr {$corner eq "slow" ? "" : "_[string toupper $corner]"}]
set trees [open $::env(TRUNK_TREES)]
foreach line [split [read $trees] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(\S+)} $line -> name value]} {
    set ::env($name) $value
  }
}
close $trees
set ::env(PARTITION_CLOCK_TREE) $::env(PARTITION_CLOCK_TREE$suffix)
write_trunk_plan $::env(TRUNK_REPORT) "routed, $corner corner" $::env(PARTITION_CLOCK_TREE) \
  "$corner corner late and early, wires as extracted for sign-off" $suffix
