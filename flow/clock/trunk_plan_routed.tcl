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

# Take the register figures of this corner from flat timing's regions
# Stop when the table is missing or lacks a region that the plan lists, so that no
# figure of the plan falls back to this layout alone.
if {![info exists ::env(TRUNK_FLAT_REGIONS)] || ![file readable $::env(TRUNK_FLAT_REGIONS)]} {
  puts "Trunk plan: no flat timing regions table (TRUNK_FLAT_REGIONS), run make flat-timing first"
  exit 1
}
set mode func
set flat [dict create file $::env(TRUNK_FLAT_REGIONS) mode $mode corner $corner order {}]
set table [open $::env(TRUNK_FLAT_REGIONS)]
set columns [split [gets $table] \t]
while {[gets $table line] >= 0} {
  set row [dict create]
  foreach column $columns value [split $line \t] {
    dict set row $column $value
  }
  if {[dict get $row mode] ne $mode || [dict get $row corner] ne $corner} {
    continue
  }
  set key "[dict get $row region]|[dict get $row clock]"
  dict set flat $key $row
  dict lappend flat order $key
}
close $table
set needed [list "capture core_clk|core_clk" "capture tmu_clk|tmu_clk" "block|core_clk" "block|tmu_clk" "vernier|core_clk"]
foreach partition [instances_of $::floorplan(partition_master)] {
  lappend needed "partition [$partition getName]|core_clk"
}
foreach key $needed {
  if {![dict exists $flat $key]} {
    puts "Trunk plan: no $key row at the $corner corner in $::env(TRUNK_FLAT_REGIONS)"
    exit 1
  }
}
puts "Trunk plan: [llength [dict get $flat order]] flat timing regions at the $corner corner"

write_trunk_plan $::env(TRUNK_REPORT) "routed, $corner corner" - \
  "$corner corner late and early, wires as extracted for sign-off" "" $flat
