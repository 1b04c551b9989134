# Setup paths between clock taps

source [file join [file dirname [file normalize [info script]]] .. clock clock_query.tcl]
set_thread_count $::env(NUM_CORES)

# Read the routed top with the slow corner's libraries
foreach lib $::env(CROSS_TAP_LIBS) {
  read_liberty $lib
}
read_db $::env(CROSS_TAP_ODB)
read_spef $::env(CROSS_TAP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CROSS_TAP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set clock [get_clocks core_clk]
set corner [file rootname [file tail $::env(CROSS_TAP_SPEF)]]
set period [get_property $clock period]
puts [format "Cross-tap: %s at %s, core_clk period %.3f ns" [$block getName] $corner $period]

# Return the inputs of a master that reach an output through a delay arc
proc clock_inputs {master output} {
  set key $master/$output
  if {![info exists ::clock_inputs($key)]} {
    set inputs {}
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne ""} {
      foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] eq "combinational" && [[$arcs to] name] eq $output} {
          lappend inputs [[$arcs from] name]
        }
      }
    }
    set ::clock_inputs($key) [lsort -unique $inputs]
  }
  return $::clock_inputs($key)
}

# Return the tap above a clock pin, or fail
# The trace passes a cell only where one input alone reaches its output, as in
# a buffer, an inverter or a clock gate. A multiplexer or a port above the
# sink means that the tree has no tap there, which is a fault of the layout.
proc clock_tap {pin} {
  set name [get_full_name $pin]
  if {[info exists ::taps($name)]} {
    return $::taps($name)
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set passed {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      utl::error FLW 985 "Cross-tap: no clock tap above $name, a cell on its clock path has no input net"
    }
    set key [$net getName]
    if {[info exists ::net_taps($key)]} {
      set tap $::net_taps($key)
      break
    }
    lappend passed $key
    set driver [net_driver $net]
    if {![llength $driver]} {
      utl::error FLW 985 "Cross-tap: no clock tap above $name, net $key has no driving cell"
    }
    lassign $driver inst output
    if {[string match clock_tap_* [$inst getName]]} {
      set tap [$inst getName]
      break
    }
    set inputs [clock_inputs [[$inst getMaster] getName] $output]
    if {[llength $inputs] != 1} {
      utl::error FLW 985 "Cross-tap: no clock tap above $name, the trace stops at [$inst getName]\
        ([[$inst getMaster] getName])"
    }
    set net [pin_net $inst [lindex $inputs 0]]
  }
  if {![info exists tap]} {
    utl::error FLW 985 "Cross-tap: no clock tap within 64 cells above $name"
  }
  foreach key $passed {
    set ::net_taps($key) $tap
  }
  set ::taps($name) $tap
  return $tap
}

# Find the launching clock pins of core_clk and their taps
# Every register, SRAM port and partition view with a clock-to-output arc
# appears here, so a search from each one covers every register path.
set launches {}
set tap_sinks {}
foreach pin [all_registers -clock_pins] {
  if {"core_clk" in [lmap each [get_property $pin clocks] { get_name $each }]} {
    lappend launches $pin
    dict incr tap_sinks [clock_tap $pin]
  }
}
if {![llength $launches]} {
  utl::error FLW 986 "Cross-tap: no register clock pin carries core_clk"
}
dict for {tap count} [lsort -stride 2 -dictionary $tap_sinks] {
  puts "Cross-tap: $tap drives $count launching clock pins"
}
if {[dict size $tap_sinks] < 2} {
  puts "Cross-tap: only [dict keys $tap_sinks] found, so no path can cross taps"
}

# Search the setup paths from each launching clock pin
# One search per pin makes every path of a search start at the same clock
# arrival, so the worst path into each endpoint is also its longest data
# delay. A search that fills its path limit would hide endpoints, so it fails.
set path_limit 200000
set path_ends 0
set setup_ends 0
set recovery_ends 0
set cross_ends 0
set worst {}
set done 0
foreach pin $launches {
  set launch_tap [clock_tap $pin]
  set launch_time [get_property $pin arrival_max_rise]
  set start [get_full_name $pin]
  if {$launch_time eq "" || abs($launch_time) > 1e6} {
    utl::error FLW 988 "Cross-tap: $start has no clock arrival"
  }
  set ends [find_timing_paths -from $pin -path_delay max -group_path_count $path_limit -endpoint_path_count 1]
  if {[llength $ends] >= $path_limit} {
    utl::error FLW 987 "Cross-tap: the search from $start reached its limit of $path_limit paths"
  }
  incr path_ends [llength $ends]
  foreach end $ends {
    if {![$end is_check] || [get_name [get_property $end endpoint_clock]] ne "core_clk"} continue
    set role [$end check_role]
    if {$role eq "recovery"} {
      incr recovery_ends
      continue
    }
    if {$role ne "setup"} continue
    incr setup_ends
    set capture_tap [clock_tap [get_property $end endpoint_clock_pin]]
    if {$capture_tap eq $launch_tap} continue
    incr cross_ends
    set endpoint [get_full_name [get_property $end endpoint]]
    set delay [expr {[$end data_arrival_time] * 1e9 - $launch_time}]
    set key [list $launch_tap $capture_tap $endpoint]
    if {![dict exists $worst $key] || $delay > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $delay [get_property $end slack] $start]
    }
  }
  incr done
  if {$done % 500 == 0} {
    puts "Cross-tap: searched $done of [llength $launches] launching clock pins"
  }
}
puts "Cross-tap: $path_ends path ends, $setup_ends setup ends on core_clk, $cross_ends of them between taps"
puts "Cross-tap: $recovery_ends recovery ends on core_clk are not judged"

# Order the rows by tap pair, longest delay first
set rows {}
set pairs {}
dict for {key value} $worst {
  lassign $key launch_tap capture_tap endpoint
  lassign $value delay slack start
  lappend rows [list $launch_tap $capture_tap $start $endpoint $delay $slack]
  dict incr pairs "$launch_tap $capture_tap"
}
set rows [lsort -real -decreasing -index 4 $rows]
set rows [lsort -dictionary -index 1 $rows]
set rows [lsort -dictionary -index 0 $rows]

# Write the table
file mkdir [file dirname $::env(CROSS_TAP_OUT)]
set table [open $::env(CROSS_TAP_OUT) w]
puts $table "# Cross-tap setup paths of [$block getName]"
puts $table "# One search from each launching clock pin of core_clk, the longest setup path into each endpoint per tap pair"
puts $table [format "# constraints clock=core_clk period_ns=%.3f corner=%s" $period $corner]
puts $table "# enumerated launch_pins=[llength $launches] searches=[llength $launches] path_ends=$path_ends\
  setup_ends=$setup_ends cross_tap_ends=$cross_ends rows=[llength $rows] recovery_ends_skipped=$recovery_ends"
puts $table "# launch_pins_per_tap [join [lmap {tap count} [lsort -stride 2 -dictionary $tap_sinks] { string cat $tap = $count }]]"
foreach {pair count} [lsort -stride 2 -dictionary $pairs] {
  puts $table "# pair $pair rows=$count"
}
puts $table [join {launch_tap capture_tap startpoint endpoint data_delay_ns slack_ns} \t]
foreach row $rows {
  lassign $row launch_tap capture_tap start endpoint delay slack
  puts $table [format "%s\t%s\t%s\t%s\t%.4f\t%.4f" $launch_tap $capture_tap $start $endpoint $delay $slack]
}
close $table

# Print each pair's count and longest path
set shown {}
foreach row $rows {
  lassign $row launch_tap capture_tap start endpoint delay
  if {"$launch_tap $capture_tap" in $shown} continue
  lappend shown "$launch_tap $capture_tap"
  set count [dict get $pairs "$launch_tap $capture_tap"]
  puts [format "Cross-tap: %s to %s, %d endpoint%s, longest %.3f ns from %s to %s" $launch_tap $capture_tap \
    $count [expr {$count == 1 ? "" : "s"}] $delay $start $endpoint]
}
puts "Cross-tap: [llength $rows] rows in $::env(CROSS_TAP_OUT)"
