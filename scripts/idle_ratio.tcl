# Power of one bench run on the final netlists

set_thread_count $::env(POWER_THREADS)

# Stop on a missing input
foreach name {POWER_LIBS POWER_PIN_NETLIST POWER_TOP_NETLIST POWER_TOP_SPEF POWER_PIN_SPEF POWER_SDC POWER_VCD} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      puts "Power: missing input $path ($name)"
      exit 1
    }
  }
}

# Link the top with its partitions
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_PIN_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design $::env(POWER_TOP)

# Read the parasitics of both levels
read_spef $::env(POWER_TOP_SPEF)
foreach partition $::env(POWER_PARTITIONS) {
  read_spef -path $partition $::env(POWER_PIN_SPEF)
}

# Apply the functional constraints with the trees built
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Read the activity of the run
puts "Power: reading [file tail $::env(POWER_VCD)] under $::env(POWER_SCOPE)"
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
set unannotated 0
regexp {unannotated\s+(\d+)} $annotation -> unannotated

# Write the power by group
# The SRAMs are the Macro group, so the standard cells are the other groups.
with_output_to_variable text {report_power -digits 6}
puts $text
set result [open $::env(POWER_RESULT) w]
puts $result "unannotated $unannotated"
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    puts "Power: no $group line in the power report"
    exit 1
  }
  puts $result "$group $internal $switching $leakage $total"
}

# Split off named groups of cells
# Each group's power is the sum over its instances, so that the share of the
# spare flops and of the clock padding can be read apart from the rest.
if {[info exists ::env(POWER_SPLIT)]} {
  foreach {label pattern} $::env(POWER_SPLIT) {
    set cells [get_cells -hierarchical -quiet $pattern]
    if {![llength $cells]} {
      puts "Power: group $label ($pattern) matches no cell"
      exit 1
    }
    with_output_to_variable listing {report_power -instances $cells -digits 9}
    set total 0.0
    set counted 0
    foreach line [split $listing "\n"] {
      if {[regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+\S+} $line -> internal switching leakage power]} {
        set total [expr {$total + $power}]
        incr counted
      }
    }
    if {$counted != [llength $cells]} {
      puts "Power: group $label read $counted of [llength $cells] instances from the report"
      exit 1
    }
    puts $result "split $label $counted $total"
    puts [format "Power: group %s, %d cells, %.6f mW" $label $counted [expr {$total * 1e3}]]
  }
}
close $result
puts "Power: wrote $::env(POWER_RESULT)"
