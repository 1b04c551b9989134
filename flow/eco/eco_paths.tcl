# Slack of every path through a pin that the ECO rewired, at one corner

# The caller sets PATHS_LIBS, PATHS_ODB, PATHS_SPEF, PATHS_SDC, PATHS_CORNER,
# PATHS_PLAN (the ECO's connections) and PATHS_TABLE (output).
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# Input pins of the plan
set pins {}
set handle [open $::env(PATHS_PLAN)]
gets $handle header
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] instance pin net
  set found [get_pins -quiet "$instance/$pin"]
  if {![llength $found]} {
    puts "ECO paths: no pin $instance/$pin"
    exit 1
  }
  if {[get_property $found direction] eq "input"} {
    lappend pins $found
  }
}
close $handle

# Worst setup and hold path through each pin
proc path_fields {pin delay} {
  set path [lindex [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    return [list "unconstrained" "-" "-"]
  }
  return [list [format "%.3f" [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set table [open $::env(PATHS_TABLE) w]
puts $table "corner\tpin\tsetup_ns\tsetup_from\tsetup_to\thold_ns\thold_from\thold_to"
set worst_setup 1e9
set worst_hold 1e9
foreach pin $pins {
  set setup [path_fields $pin max]
  set hold [path_fields $pin min]
  puts $table [join [concat $::env(PATHS_CORNER) [get_full_name $pin] $setup $hold] "\t"]
  foreach {kind fields} [list setup $setup hold $hold] {
    set slack [lindex $fields 0]
    if {$slack eq "unconstrained"} {
      puts "ECO paths: $kind through [get_full_name $pin] is unconstrained"
      continue
    }
    if {$kind eq "setup" && $slack < $worst_setup} {
      set worst_setup $slack
    }
    if {$kind eq "hold" && $slack < $worst_hold} {
      set worst_hold $slack
    }
  }
}

# The top's worst paths, for the before and after
foreach {kind delay} {setup max hold min} {
  set path ""
  foreach candidate [find_timing_paths -path_delay $delay -group_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  puts $table [join [list $::env(PATHS_CORNER) "top worst $kind" [format "%.3f" [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] "-" "-" "-"] "\t"]
}
close $table
puts [format "ECO paths: %s, %d rewired pins, worst setup %+.3f ns, worst hold %+.3f ns" \
  $::env(PATHS_CORNER) [llength $pins] $worst_setup $worst_hold]
