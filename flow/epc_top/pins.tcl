# Top level pin placement

source $::env(EPC_TOP_NUMBERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan(die) die_left die_bottom die_right die_top
set ::placed_ports {}

# Places one port on the nearest die edge and counts it.
proc put_pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend ::placed_ports $name
}

# Returns the ports that match a pattern, in bit order.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# Spreads ports evenly between two points of an edge.
proc spread {names low high layer edge} {
  lassign $::floorplan(die) die_left die_bottom die_right die_top
  set count [llength $names]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
    set name [lindex $names $index]
    switch $edge {
      south { put_pin $name $layer $along $die_bottom }
      north { put_pin $name $layer $along $die_top }
      east { put_pin $name $layer $die_right $along }
      west { put_pin $name $layer $die_left $along }
    }
  }
}

# Find the partitions west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::floorplan(partition_master)} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] { lindex $entry 1 }]

# Put each vernier port above its partition's own pin
foreach name [ports_matching vern*] {
  if {![regexp {^vern(\d+)_(\w+)(\[\d+\])?$} $name -> pin field bit]} {
    error "Pins: cannot map $name to a partition pin"
  }
  set iterm [[lindex $partitions $pin] findITerm "vern_$field$bit"]
  if {$iterm eq "NULL"} {
    error "Pins: partition $pin has no pin vern_$field$bit"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  put_pin $name Metal2 $x $die_top
}
puts "Pins: [llength [ports_matching vern*]] vernier ports above their partitions"

# Put each pin's request bits under its partition
set request_bits [ports_matching {req_data*}]
foreach zone $::floorplan(request_zones) pin {0 1 2 3} {
  set names {}
  for {set bit [expr {40 * $pin}]} {$bit < 40 * ($pin + 1)} {incr bit} {
    lappend names "req_data\[$bit\]"
  }
  spread $names {*}$zone Metal2 south
  puts "Pins: req_data\[[expr {40 * $pin + 39}]:[expr {40 * $pin}]\] on the south edge from [lindex $zone 0] to [lindex $zone 1]"
}

# Put the shared request and response ports at the centre
set centre {}
foreach name $request_bits {
  if {$name ni $::placed_ports} {
    lappend centre $name
  }
}
lappend centre {*}[ports_matching req_valid] {*}[ports_matching req_cfg] {*}[ports_matching rsp_*]
spread $centre {*}$::floorplan(centre_zone) Metal2 south
puts "Pins: [llength $centre] request and response ports at the centre of the south edge"

# Put the measurement clock, its reset and the measurement ports at the south end of the east edge
set east [concat [ports_matching tmu_clk] [ports_matching tmu_rst_n] [ports_matching meas_valid] \
  [ports_matching {meas_result*}]]
set low $::floorplan(east_zone_bottom)
spread $east $low [expr {$low + 2.52 * [llength $east]}] Metal3 east
puts "Pins: [llength $east] measurement clock, reset and data ports on the east edge from y $low"

# Put the clocks beside the core root at the southwest corner
lassign $::floorplan(root) root_x root_y
put_pin core_clk Metal2 $root_x $die_bottom
put_pin scan_clk Metal2 [expr {$root_x + 9.6}] $die_bottom

# Put the core reset, test and scan ports on the south edge beside the clocks
set southwest [concat [ports_matching core_rst_n] [ports_matching test_mode] \
  [ports_matching scan_en] [ports_matching {scan_in*}] [ports_matching {scan_out*}]]
spread $southwest {*}$::floorplan(southwest_zone) Metal2 south
puts "Pins: [llength $southwest] reset, test and scan ports at the west end of the south edge"

# Check that every port has a place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $::placed_ports && [$bterm getSigType] ni {POWER GROUND}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "Pins: no place for [llength $missing] ports: [lrange $missing 0 9]"
}
puts "Pins: [llength $::placed_ports] ports placed"
