# Clock roots, gates and enable registers

source $::env(EPC_TOP_NUMBERS)
source $::env(EPC_CLOCK)/clock_query.tcl
set block [ord::get_db_block]
set gap 0.96

# Place the core root at the southwest corner
set core_root [clock_root_mux core_clk]
lassign $::floorplan(root) x y
lassign [place_fixed $core_root $x $y] x y
puts "Clock cells: core root [$core_root getName] at $x $y"

# Place each partition's gate just south of its clk pin, its enable register beside it
set index 0
foreach partition [instances_of $::floorplan(partition_master)] tap $::floorplan(taps) {
  set gate [gate_of $partition clk]
  lassign [place_fixed $gate $tap $::floorplan(gate_y)] x y
  puts "Clock cells: pin $index gate [$gate getName] at $x $y"
  set register [enable_register $gate]
  if {$register ne ""} {
    set right [expr {$x + [[$gate getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
    set width [expr {[[$register getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
    lassign [place_fixed $register [expr {$right + $gap + $width / 2}] $y] x y
    puts "Clock cells: pin $index enable register [$register getName] at $x $y"
  } else {
    puts "Clock cells: pin $index gate enable is not driven by a register"
  }
  incr index
}

# Place the capture gates at the SRAM clock pins, the tmu root before its gate
set sram [lindex [instances_of $::floorplan(sram_master)] 0]
set band_y [lindex $::floorplan(capture_tap) 1]
set read_gate [gate_of $sram B_CLK]
lassign [pin_centre $sram B_CLK] read_x
lassign [place_fixed $read_gate $read_x [expr {$band_y - 7.56}]] x y
puts "Clock cells: capture read gate [$read_gate getName] at $x $y"
set register [enable_register $read_gate]
if {$register ne ""} {
  lassign [place_fixed $register [expr {$x - 12.0}] $y] x y
  puts "Clock cells: capture read enable register [$register getName] at $x $y"
}
set write_gate [gate_of $sram A_CLK]
set tmu_root [clock_root_mux tmu_clk]
lassign [pin_centre $sram A_CLK] write_x
lassign [place_fixed $tmu_root [expr {$write_x + 12.0}] [expr {$band_y - 7.56}]] x y
puts "Clock cells: tmu root [$tmu_root getName] at $x $y"
lassign [place_fixed $write_gate $write_x [expr {$band_y - 7.56}]] x y
puts "Clock cells: capture write gate [$write_gate getName] at $x $y"

# Hold lane 3 near its tap
source $::env(EPC_TOP_FLOW)/lane_regions.tcl
