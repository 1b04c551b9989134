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
set table [open $::env(FLAT_TABLE) w]
puts $table [join {mode corner item clock pins least_ns greatest_ns} \t]
puts $table [join [list $mode $corner annotation - $missed - -] \t]
foreach clock [all_clocks] {
  puts $table [join [list $mode $corner period [get_name $clock] - [get_property $clock period] -] \t]
}

# Report the worst setup and hold slack
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts $table [join [list $mode $corner setup_slack - - [format %.4f $setup] -] \t]
puts $table [join [list $mode $corner hold_slack - - [format %.4f $hold] -] \t]
puts [format "Flat: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
  > $::env(FLAT_REPORTS)/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
  > $::env(FLAT_REPORTS)/hold.rpt

# Returns the clock and the early and late arrival of a rising edge at a clock pin
proc rising_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {[regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
    return [list $clock $early $late]
  }
  return {}
}

# Returns the first tap or root that a clock pin of the top traces back to
# The trace follows buffers, inverters and clock gates, and stops at a cell
# whose name marks the clock structure (a tap of the trunk or a root multiplexer).
proc clock_source {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      return none
    }
    set name [get_full_name $net]
    if {[info exists ::source_of($name)]} {
      return $::source_of($name)
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return port
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if {[regexp {^clock_tap_(\w+)$} $cell_name -> tap]} {
      set ::source_of($name) tap_$tap
      return tap_$tap
    }
    if {[regexp {u_(core|tmu)_clock_mux} $cell_name -> root]} {
      set ::source_of($name) root_$root
      return root_$root
    }
    set master [get_property $cell ref_name]
    if {[string match *slgcp* $master]} {
      set pin [get_pins -of_objects $cell -filter "name == CLK"]
    } elseif {[regexp {_(buf|inv)_} $master]} {
      set pin [get_pins -of_objects $cell -filter "name == A"]
    } else {
      return other
    }
  }
  return other
}

# Name the regions of a clock pin
# A top register counts once by its function (lane, centre, control or capture
# path) and once by the tap of the trunk that its tree hangs from.
set centre_modules {u_timeset u_accumulator u_config u_response}
proc regions_of {pin} {
  set name [get_full_name $pin]
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      return [list "partition $partition"]
    }
  }
  set source [clock_source $pin]
  if {$source eq "root_tmu"} {
    return [list "capture tmu_clk"]
  }
  set regions [list "tap [string map {tap_ {}} $source]"]
  if {[regexp {^g_lane\[(\d+)\]} $name -> lane]} {
    lappend regions "top lane $lane"
  } elseif {[string match u_capture.* $name]} {
    lappend regions "capture core_clk"
  } elseif {[lsearch -exact $::centre_modules [lindex [split $name .] 0]] >= 0} {
    lappend regions "top centre"
  } else {
    lappend regions "top control"
  }
  return $regions
}

# Collect the clock pins of the flops and SRAMs
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clock_pins([get_full_name $pin]) $pin
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro -filter "name == A_CLK || name == B_CLK"] {
    set clock_pins([get_full_name $pin]) $pin
  }
}
puts "Flat: [array size clock_pins] flop and SRAM clock pins"

# Find the vernier registers, the flops that drive the vernier ports
array set vernier {}
foreach cell [get_fanin -to [get_ports $::env(FLAT_VERNIER_PORTS)] -flat -startpoints_only -only_cells] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "name == CLK"] {
    set vernier([get_full_name $pin]) 1
  }
}
puts "Flat: [array size vernier] vernier registers"

# Gather the late arrival of every clock pin by region
# Insertion and skew both use the late arrival with its 5% derate. That is the
# safe side for the insertion limit, and with one derate on every pin the spread
# is not widened by mixing early and late arrivals.
set skipped 0
foreach {name pin} [array get clock_pins] {
  set arrival [rising_arrival $pin]
  if {![llength $arrival]} {
    incr skipped
    continue
  }
  lassign $arrival clock early late
  foreach region [regions_of $pin] {
    lappend late_of($region|$clock) $late
  }
  lappend late_of(block|$clock) $late
  if {[info exists vernier($name)]} {
    lappend late_of(vernier|$clock) $late
  }
}
puts "Flat: $skipped clock pins without a rising clock edge in this mode"

# Write each region's least and greatest late arrival
foreach key [lsort -dictionary [array names late_of]] {
  lassign [split $key |] region clock
  set arrivals $late_of($key)
  set least [tcl::mathfunc::min {*}$arrivals]
  set greatest [tcl::mathfunc::max {*}$arrivals]
  puts $table [join [list $mode $corner $region $clock [llength $arrivals] $least $greatest] \t]
  puts [format "Flat: %-24s %-9s %5d pins, insertion %.3f to %.3f ns, spread %.3f ns" \
    $region $clock [llength $arrivals] $least $greatest [expr {$greatest - $least}]]
}
close $table
puts "Flat: wrote $::env(FLAT_TABLE)"
