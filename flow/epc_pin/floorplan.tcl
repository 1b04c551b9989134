# Partition floorplan additions

set block [ord::get_db_block]

# Swap the flops before the grid is built
source $::env(EPC_SCRIPTS)/scan_swap.tcl

# Fix the clock pin at the middle of the south edge, under the SRAM clock pins
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name clk -layer Metal2 -location [list $middle 0] -force_to_die_boundary
puts [format "Clock pin clk at x %.2f on the south edge" $middle]
