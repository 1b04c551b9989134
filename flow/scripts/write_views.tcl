# Block views at one corner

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

# Extract the wires and scale their capacitance to the corner
# The kit's rules are nominal. The sign-off timing takes 12% more capacitance at
# the slow corner and 12% less at the fast one, and the views do the same.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(VIEW_RULES)
set spef $::env(VIEW_DIR)/${design}_$corner.spef
write_spef $spef
set file [open $spef]
set text [read $file]
close $file
if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::env(VIEW_CAPACITANCE_SCALE) PF" text] != 1} {
  utl::error FLW 970 "No capacitance unit line in $spef"
}
set file [open $spef w]
puts -nonewline $file $text
close $file
read_spef $spef
puts "Views: parasitics extracted, capacitance scaled by $::env(VIEW_CAPACITANCE_SCALE)"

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
