# Timing of the block from its hand-off views

source [file join [file dirname [info script]] handoff_slacks.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
puts "Hand-off: reading back $mode at the $corner corner from [file tail $::env(HANDOFF_SDC)]"

# Read the views with the resolved constraints
read_block $::env(HANDOFF_SDC)
write_slacks $::env(HANDOFF_TABLE)
set failures {}

# Check the constraints for unclocked registers, loops and generated clocks
sta::redirect_string_begin
check_setup -verbose -no_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
  puts $findings
  lappend failures "check_setup reports unclocked registers, loops or generated clocks"
}

# Check the register pins that check_setup finds with several clocks
# It also lists the tmu_clk registers, which core_clk reaches only through the tmu
# root's test input that case analysis holds off. A pin counts only where the
# clocks that the timer propagates to it are several.
sta::redirect_string_begin
check_setup -verbose -multiple_clock
set listing [sta::redirect_string_end]
set listed 0
set several 0
foreach line [split $listing \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  incr listed
  set clocks [lmap clock [get_property [get_pins $name] clocks] {get_name $clock}]
  if {[llength $clocks] > 1} {
    incr several
    puts "Hand-off: $name is clocked by [join $clocks { and }]"
  }
}
if {$several > 0} {
  lappend failures "$several register pins with several clocks"
}
puts "Hand-off: $several register pins with several timed clocks, of $listed that check_setup lists"

# Count the unconstrained endpoints
# The timer lists an endpoint that only a port without input delay reaches, even
# where a set_max_delay bounds it (scan_in in functional mode). Such an endpoint
# has a timed path and counts as constrained, as at sign-off.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set unconstrained 0
set bounded 0
foreach line [split $listing \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $name]
  }
  if {[llength $endpoint] && [llength [find_timing_paths -to $endpoint -path_delay max]]} {
    incr bounded
  } else {
    incr unconstrained
    puts "Hand-off: unconstrained endpoint $name"
  }
}
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}
puts "Hand-off: $unconstrained unconstrained endpoints, $bounded more bounded by a path delay alone"

# Check that each port without a port delay is bounded or idle in this mode
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay
set listing [sta::redirect_string_end]
set loose {}
foreach line [split $listing \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    lappend failures "check_setup names $name, which is no port"
    continue
  }
  if {![matches_any $name $::env(HANDOFF_IDLE_PORTS)]
      && [get_property $port slack_max] eq "INF" && [get_property $port slack_min] eq "INF"} {
    lappend loose $name
  }
}
if {[llength $loose]} {
  lappend failures "[llength $loose] ports without a port delay or a timed path ([join [lrange $loose 0 4] {, }])"
}
puts "Hand-off: [llength $loose] ports without a port delay or a timed path, other than the idle ones"

if {[llength $failures]} {
  error "Hand-off: read-back of $mode at $corner failed: [join $failures {; }]"
}
puts "Hand-off: $mode at $corner reads back clean"
