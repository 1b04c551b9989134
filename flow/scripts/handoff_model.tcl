# Block timing view read alone

source [file join [file dirname [info script]] handoff_slacks.tcl]
set block $::env(HANDOFF_TOP)
puts "Hand-off: reading [file tail $::env(HANDOFF_VIEW_LIB)] alone under [file tail $::env(HANDOFF_WRAPPER)]"

# Link the wrapper to the view
read_liberty $::env(HANDOFF_VIEW_LIB)
read_verilog $::env(HANDOFF_WRAPPER)
link_design $::env(HANDOFF_WRAPPER_TOP)
set cell [lindex [get_lib_cells */$block] 0]
if {$cell eq ""} {
  error "Hand-off: the view holds no cell $block"
}

# Sort the view's arcs by port and role
# Each constraint arc is kept with the clock port it refers to.
set roles {}
set related {}
foreach arcs [$cell timing_arc_sets] {
  set to [[$arcs to] name]
  set role [$arcs role]
  dict lappend roles $to $role
  if {[$arcs from] ne "NULL"} {
    dict set related $to [[$arcs from] name]
  }
}
set counts {}
dict for {port kinds} $roles {
  foreach kind [lsort -unique $kinds] {
    dict incr counts $kind
  }
}
dict for {kind count} $counts {
  puts "Hand-off: $count ports with $kind arcs"
}

# Check that every port has the arcs of its kind
set failures {}
set ports [get_ports *]
foreach port $ports {
  set name [get_full_name $port]
  set kinds [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
  set direction [get_property $port direction]
  if {$direction eq "output"} {
    if {"Reg Clk to Q" ni $kinds} {
      lappend failures "$name has no clock-to-output arc"
    }
  } elseif {[matches_any $name $::env(HANDOFF_CLOCK_PORTS)]} {
    if {"max clock tree path" ni $kinds || "min clock tree path" ni $kinds} {
      lappend failures "$name has no clock tree arcs"
    }
  } elseif {![matches_any $name $::env(HANDOFF_UNTIMED_INPUTS)]} {
    if {"setup" ni $kinds} {
      lappend failures "$name has no setup arc"
    }
    if {[matches_any $name $::env(HANDOFF_HOLD_INPUTS)] && "hold" ni $kinds} {
      lappend failures "$name has no hold arc"
    }
  }
}
puts "Hand-off: [llength $ports] ports checked for their arcs"

# Time the wrapper from each port's own clock with zero port delays
# The clocks take their periods from the numeric settings ahead of them.
set file [open $::env(HANDOFF_SDC)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*create_clock\s} $line] || [regexp {^\s*set\s+\w+\s+[0-9.]+\s*$} $line]} {
    eval $line
  }
}
close $file
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set clock_of([get_full_name $source]) [get_name $clock]
  }
}
set_propagated_clock [all_clocks]
set timed {}
foreach port $ports {
  set name [get_full_name $port]
  set source [expr {[dict exists $related $name] ? [dict get $related $name] : ""}]
  if {[info exists clock_of($name)] || ![info exists clock_of($source)]} {
    continue
  }
  set clock $clock_of($source)
  if {[get_property $port direction] eq "output"} {
    set_output_delay 0 -clock $clock $port
  } else {
    set_input_delay 0 -clock $clock $port
  }
  lappend timed $port
}
foreach port $timed {
  set name [get_full_name $port]
  if {[get_property $port slack_max] eq "INF"} {
    lappend failures "$name has no timed path through the view"
  }
}
puts [format "Hand-off: %d ports timed through the view, worst setup slack %.4f ns, worst hold slack %.4f ns" \
  [llength $timed] [sta::worst_slack -max] [sta::worst_slack -min]]

if {[llength $failures]} {
  foreach failure $failures {
    puts "Hand-off: $failure"
  }
  error "Hand-off: [file tail $::env(HANDOFF_VIEW_LIB)] misses [llength $failures] arcs or paths"
}
puts "Hand-off: [file tail $::env(HANDOFF_VIEW_LIB)] reads back with its arcs"
