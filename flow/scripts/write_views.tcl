# Block views at one corner

set_thread_count $::env(NUM_CORES)

# Read the placed block with one corner's libraries
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(VIEW_CORNER)
set design [[ord::get_db_block] getName]
file mkdir $::env(VIEW_DIR)

# Time the placed block on estimated wires
puts "Views: $design at the $corner corner from [file tail $::env(VIEW_ODB)]"
estimate_parasitics -placement

# Write the timing model without the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
puts "Views: wrote ${design}_$corner.lib"

# Write the abstract once, with the first corner
if {$::env(VIEW_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
  puts "Views: wrote $design.lef"
}
