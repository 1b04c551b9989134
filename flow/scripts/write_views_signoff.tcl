# Timing views at one corner from sign-off parasitics

set_thread_count $::env(NUM_CORES)

# Read the routed block with one corner's libraries
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set corner $::env(VIEW_CORNER)
set design [[ord::get_db_block] getName]
file mkdir $::env(VIEW_DIR)
puts "Views: $design at the $corner corner from [file tail $::env(VIEW_ODB)]"

# Read the corner's sign-off parasitics
# The router's own extraction gave the clock trunk a quarter of the resistance
# that sign-off extracts, and views written from it ran 30 to 110 ps early at the
# ports. The views are therefore timed with sign-off's parasitics, which are also
# the hand-off SPEF. Their capacitance unit carries the corner's scale.
set spef $::env(VIEW_SPEF)
set file [open $spef]
set head [read $file 4096]
close $file
if {![regexp {\*C_UNIT ([0-9.]+) PF} $head -> scale] || $scale != $::env(VIEW_CAPACITANCE_SCALE)} {
  utl::error FLW 971 "$spef is not scaled for the $corner corner ($::env(VIEW_CAPACITANCE_SCALE))"
}
read_spef $spef
puts "Views: parasitics of [file tail $spef], capacitance scaled by $scale"

# Read the constraints with the clock tree in place
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
puts [format "Views: worst setup slack %.3f ns, worst hold slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the timing model without the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
puts "Views: wrote ${design}_$corner.lib"

# Write the abstract once, with the first corner
if {$::env(VIEW_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
  puts "Views: wrote $design.lef"
}
