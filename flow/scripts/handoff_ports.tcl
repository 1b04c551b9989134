# Flat timing of the block at its ports

set corner $::env(HANDOFF_CORNER)
set partitions $::env(HANDOFF_PARTITIONS)
puts "Hand-off: flat port timing at the $corner corner, partitions $partitions"

# Link the block with its partitions and read their parasitics
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_TOP_SPEF)
foreach partition $partitions {
  if {[llength [get_cells -quiet $partition]] != 1} {
    error "Hand-off: no partition instance $partition"
  }
  read_spef -path $partition $::env(HANDOFF_PIN_SPEF)
}

# Count the drivers with a load that the parasitics miss
# Spare cells' outputs are open and have no net, so they are passed over.
set listing [file join $::env(HANDOFF_WORK) annotation_$corner.rpt]
report_parasitic_annotation -report_unannotated > $listing
set file [open $listing]
set lines [split [read $file] \n]
close $file
set missed 0
set open 0
foreach line $lines {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} {
    incr open
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] > 1} {
    incr missed
  }
}
puts "Hand-off: $open unannotated drivers with no net, such as open spare outputs"
if {$missed} {
  error "Hand-off: $missed loaded drivers have no parasitics"
}

# Read the mode's constraints with every port budget at zero, without drivers or uncertainty
# The timing view is written without the drivers and counts no uncertainty. A zero
# delay from the ideal clock edge then makes each port slack the arc itself.
set file [open $::env(HANDOFF_SDC)]
set text {}
set budgets {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(set_driving_cell|set_clock_uncertainty)\s} $line]} {
    continue
  }
  if {[regexp {^\s*set_(?:input|output)_delay\s+-clock\s+(\S+)\s+-(?:max|min)\s+\S+\s+(.+)$} $line -> clock objects]} {
    lappend budgets $clock $objects
    regsub {^(\s*set_(?:input|output)_delay\s+-clock\s+\S+\s+-(?:max|min))\s+\S+} $line {\1 0.0} line
  }
  lappend text $line
}
close $file
set zeroed [file join $::env(HANDOFF_WORK) [file rootname [file tail $::env(HANDOFF_SDC)]]_zero.sdc]
set file [open $zeroed w]
puts $file [join $text \n]
close $file
read_sdc $zeroed
set_propagated_clock [all_clocks]

# Find the clock of each port's budget and the port of each clock
foreach {clock objects} $budgets {
  foreach port [uplevel #0 [list subst $objects]] {
    set clock_of([get_full_name $port]) $clock
  }
}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "Hand-off: clock [get_name $clock] has [llength $sources] sources"
  }
  set clock_port([get_name $clock]) [get_full_name $sources]
}

# Returns the total capacitance of the net named as a port
proc net_capacitance {port} {
  with_output_to_variable text [list report_net -digits 6 [get_full_name $port]]
  if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> capacitance]} {
    error "Hand-off: no total capacitance for the net of [get_full_name $port]"
  }
  return $capacitance
}

# Write each timed port's arcs as flat timing gives them
set table [open $::env(HANDOFF_TABLE) w]
puts $table [join {port direction clock setup_ns hold_ns late_ns early_ns load_pf} \t]
set rows 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![info exists clock_of($name)]} {
    continue
  }
  set clock $clock_of($name)
  set period [get_property [get_clocks $clock] period]
  set late [get_property $port slack_max]
  set early [get_property $port slack_min]
  if {$late eq "INF" || $early eq "INF"} {
    continue
  }
  if {[get_property $port direction] eq "output"} {
    puts $table [join [list $name output $clock_port($clock) - - \
      [format %.6f [expr {$period - $late}]] [format %.6f $early] [net_capacitance $port]] \t]
  } else {
    puts $table [join [list $name input $clock_port($clock) \
      [format %.6f [expr {$period - $late}]] [format %.6f [expr {-$early}]] - - -] \t]
  }
  incr rows
}
close $table
puts "Hand-off: $rows ports timed flat, table [file tail $::env(HANDOFF_TABLE)]"
