# Flat timing across the levels

set_thread_count $::env(FLAT_THREADS)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions $::env(FLAT_PARTITIONS)

# Stop on a missing input
foreach name {FLAT_LIBS FLAT_PIN_NETLIST FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PIN_SPEF FLAT_SDC} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      puts "Flat: missing input $path ($name)"
      exit 1
    }
  }
}
puts "Flat: $mode mode, $corner corner, partitions $partitions"

# Link the top with its partitions
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PIN_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
foreach partition $partitions {
  if {[llength [get_cells -quiet $partition]] != 1} {
    puts "Flat: no partition instance $partition in $::env(FLAT_TOP)"
    exit 1
  }
}
puts "Flat: linked $::env(FLAT_TOP), [llength [get_cells -hierarchical *]] instances"

# Read the top's parasitics, then the partition's under each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PIN_SPEF)
}

# Count the drivers that the parasitics miss
# A driver whose net reaches no other pin (a spare output, a dangling tree leaf)
# has nothing to annotate, so only drivers with a load count.
report_parasitic_annotation -report_unannotated > $::env(FLAT_REPORTS)/annotation.rpt
set missed 0
set file [open $::env(FLAT_REPORTS)/annotation.rpt]
foreach line [split [read $file] \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr missed
    puts "Flat: no parasitics on the net of [get_full_name $pin]"
  }
}
close $file
puts "Flat: $missed loaded drivers without parasitics"

# Apply the block's constraints with the trees built
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Open the table of this session
set columns {mode corner item clock pins srams least_ns greatest_ns mean_ns earliest latest note}
set table [open $::env(FLAT_TABLE) w]
puts $table [join $columns \t]

# Writes a row of the table, with a dash in every column not given
proc table_row {args} {
  set row [dict create mode $::mode corner $::corner]
  foreach {name value} $args {
    dict set row $name $value
  }
  puts $::table [join [lmap column $::columns { expr {[dict exists $row $column] ? [dict get $row $column] : "-"} }] \t]
}

table_row item annotation pins $missed
foreach clock [all_clocks] {
  table_row item period clock [get_name $clock] least_ns [get_property $clock period]
}

# Report the worst setup and hold slack
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
table_row item setup_slack least_ns [format %.6f $setup]
table_row item hold_slack least_ns [format %.6f $hold]
puts [format "Flat: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
  > $::env(FLAT_REPORTS)/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
  > $::env(FLAT_REPORTS)/hold.rpt

# Returns each clock with the early and late arrival of its rising edge at a clock pin
# A pin that only a falling clock edge reaches returns nothing, and is reported as
# unclocked below rather than timed at the wrong edge.
proc rising_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text] {
    if {[lsearch -exact -index 0 $found $clock] < 0} {
      lappend found [list $clock $early $late]
    }
  }
  return $found
}

# Returns the clock structure that a net hangs from, and the clock gates on the way
# The trace follows buffers, inverters, delay cells and clock gates back to a tap of the
# trunk or a root multiplexer, and names whatever else stops it.
proc clock_source {net} {
  set path {}
  set gates 0
  set found ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set name [get_full_name $net]
    if {[info exists ::source_of($name)]} {
      lassign $::source_of($name) found above
      incr gates $above
      break
    }
    lappend path [list $name $gates]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set found "port $name"
      break
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {^clock_tap_(\w+)$} $cell_name -> tap]} {
      set found "tap $tap"
      break
    }
    if {[regexp {u_(core|tmu)_clock_mux} $cell_name -> root]} {
      set found "root $root"
      break
    }
    if {[string match *lgcp* $master]} {
      incr gates
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]]
    } elseif {[regexp {_(buf|inv|dlygate\w*)_} $master]} {
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "name == A"]]
    } else {
      set found "cell $cell_name ($master)"
      break
    }
  }
  if {$found eq ""} {
    set found "no end after 64 stages"
  }

  # Remember each net of the trace with the gates above it
  foreach step $path {
    lassign $step name below
    set ::source_of($name) [list $found [expr {$gates - $below}]]
  }
  list $found $gates
}

# Returns the region of the clock tree that a sink belongs to
# Partitions go by instance; the top's sinks by where their clock leaves the trunk.
proc region_of {pin} {
  set name [get_full_name $pin]
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      return "partition $partition"
    }
  }
  lassign [clock_source [get_nets -of_objects $pin]] source gated
  if {$source eq "root tmu"} {
    return "capture tmu_clk"
  }
  if {$source eq "tap capture"} {
    return "capture core_clk"
  }
  if {[regexp {^tap (\d+|centre)$} $source -> tap] && $gated} {
    return "top tap $tap"
  }
  if {[regexp {^(tap \d+|tap centre|root core)$} $source] && !$gated} {
    return "top ungated"
  }
  return "unplaced, [expr {$gated ? "gated" : "ungated"}] from $source"
}

# Returns whether a tie cell drives a pin's net
proc tied_off {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match *tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

# Collect the sinks: every flop clock pin and every SRAM clock pin
foreach pin [all_registers -edge_triggered -clock_pins] {
  set sink_kind([get_full_name $pin]) flop
  set sink_pin([get_full_name $pin]) $pin
}
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set bist_pins {}
foreach macro $macros {
  set pins [get_pins -of_objects $macro -filter "name =~ *_CLK"]
  if {![llength $pins]} {
    puts "Flat: no clock pin found on SRAM [get_full_name $macro]"
    exit 1
  }
  foreach pin $pins {
    if {[string match *BIST* [get_name $pin]] && [tied_off $pin]} {
      lappend bist_pins [get_full_name $pin]
      unset -nocomplain sink_kind([get_full_name $pin]) sink_pin([get_full_name $pin])
      continue
    }
    set sink_kind([get_full_name $pin]) sram
    set sink_pin([get_full_name $pin]) $pin
  }
}
set sram_count [llength [lsearch -all [array get sink_kind] sram]]
puts "Flat: [array size sink_pin] sinks, of which $sram_count SRAM clock pins on [llength $macros] SRAMs"

# Name the clock pins that are not sinks, and why
# A clock gate is a node of the tree, not a sink. Its enable is timed by the cell's
# own setup and hold checks of GATE against CLK, which the slack above covers.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ *lgcp*"]
table_row item "not a sink" clock "clock gates" pins [llength $gates] \
  note "integrated clock gates are nodes of the tree, and their enables are timed by the setup and hold checks of GATE against CLK"
puts "Flat: [llength $gates] clock gates are tree nodes, not sinks, and their enables are timed against their own CLK"
table_row item "not a sink" clock "SRAM BIST clocks" pins [llength $bist_pins] \
  note "tied off with the BIST port unused, so no clock reaches them"
puts "Flat: [llength $bist_pins] SRAM BIST clock pins are tied off, not sinks"
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
  if {![string match *lgcp* [get_property $cell ref_name]]} {
    lappend latches [get_full_name $cell]
  }
}
table_row item unhandled clock latches pins [llength $latches] note [join [lrange $latches 0 4] " "]
if {[llength $latches]} {
  puts "Flat: [llength $latches] latches that are neither flops nor clock gates, first [lindex $latches 0]"
}

# Find the vernier registers, the flops that drive the vernier ports
array set vernier {}
foreach cell [get_fanin -to [get_ports $::env(FLAT_VERNIER_PORTS)] -flat -startpoints_only -only_cells] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "name == CLK"] {
    set vernier([get_full_name $pin]) 1
  }
}
puts "Flat: [array size vernier] vernier registers"

# Gather the late arrival of every sink by region and clock
# Insertion and skew both use the late arrival with its 5% derate. That is the
# safe side for the insertion limit, and with one derate on every pin the spread
# is not widened by mixing early and late arrivals.
set sinks [open $::env(FLAT_REPORTS)/sinks.tsv w]
puts $sinks [join {pin kind clock region late_ns} \t]
set unclocked {}
foreach name [lsort -dictionary [array names sink_pin]] {
  set arrivals [rising_arrivals $sink_pin($name)]
  if {![llength $arrivals]} {
    lappend unclocked $name
    continue
  }
  set region [region_of $sink_pin($name)]
  foreach arrival $arrivals {
    lassign $arrival clock early late
    set groups [list $region block]
    if {[info exists vernier($name)]} {
      lappend groups vernier
    }
    foreach group $groups {
      lappend late_of($group|$clock) [list $late $name $sink_kind($name)]
    }
    puts $sinks [join [list $name $sink_kind($name) $clock $region $late] \t]
  }
}
close $sinks
table_row item unclocked clock "no rising edge" pins [llength $unclocked] note [join [lrange $unclocked 0 4] " "]
puts "Flat: [llength $unclocked] sinks without a rising clock edge in this mode"
foreach name [lrange $unclocked 0 9] {
  puts "Flat:   unclocked $name"
}

# Write each region's least, greatest and mean late arrival with the sinks at both ends
foreach key [lsort -dictionary [array names late_of]] {
  lassign [split $key |] region clock
  set entries [lsort -real -index 0 $late_of($key)]
  set arrivals [lmap entry $entries { lindex $entry 0 }]
  set srams [llength [lsearch -all -index 2 $entries sram]]
  lassign [lindex $entries 0] least earliest
  lassign [lindex $entries end] greatest latest
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  table_row item $region clock $clock pins [llength $entries] srams $srams least_ns $least greatest_ns $greatest \
    mean_ns [format %.4f $mean] earliest $earliest latest $latest
  puts [format "Flat: %-26s %-9s %5d sinks (%d SRAM), insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $region $clock [llength $entries] $srams $least $greatest $mean [expr {$greatest - $least}]]
}
close $table
puts "Flat: wrote $::env(FLAT_TABLE)"
