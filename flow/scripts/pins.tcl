# Pin placement helpers

# Return the ports whose names match any of the patterns
proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Keep the ports that match the patterns on one edge, between two points if given
proc pins_on_edge {block edge patterns {start ""} {end ""}} {
  set names [port_names $block $patterns]
  if {[llength $names] == 0} {
    utl::error FLW 930 "No port matches $patterns"
  }
  set stretch [expr {$start eq "" ? "*" : "$start-$end"}]
  set_io_pin_constraint -pin_names $names -region $edge:$stretch
  puts "Pins: [llength $names] ports ($patterns) on the $edge edge at $stretch"
}
