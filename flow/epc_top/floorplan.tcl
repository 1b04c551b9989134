# Top level floorplan additions

source $::env(EPC_TOP_NUMBERS)
source $::env(EPC_TOP_FLOW)/macros.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
# Returns a length in database units.
proc microns {value} {
  upvar 1 dbu dbu
  expr {round($value * $dbu)}
}

set die_left [lindex $::floorplan(die) 0]
lassign [lrange $::floorplan(die) 2 3] die_right die_top
lassign $::floorplan(partition_size) partition_width partition_height
set partition_y $::floorplan(partition_y)
set halo $::floorplan(partition_halo)
set partition_x $::floorplan(partition_x)

# Keep cells out of the partition row and its channels
set top_y [expr {$partition_y + $partition_height}]
odb::dbBlockage_create $block [microns $die_left] [microns [expr {$partition_y - $halo}]] \
  [microns $die_right] [microns [expr {$top_y + $halo}]]
puts "Floorplan: placement blockage over the partition row from y [expr {$partition_y - $halo}] to [expr {$top_y + $halo}]"

# Keep the top's wiring off the partitions
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach x $partition_x {
  foreach name $signal_layers {
    set layer [$tech findLayer $name]
    odb::dbObstruction_create $block $layer [microns $x] [microns [expr {$partition_y + 1.0}]] \
      [microns [expr {$x + $partition_width}]] [microns [expr {$top_y - 1.0}]]
  }
  puts "Floorplan: routing obstruction on $signal_layers over the partition at x $x"
}

# Keep cells off the capture SRAM halo
lassign $::floorplan(sram_origin) sram_x sram_y
lassign $::floorplan(sram_size) sram_width sram_height
set sram_halo $::floorplan(sram_halo)
odb::dbBlockage_create $block [microns [expr {$sram_x - $sram_halo}]] [microns $sram_y] \
  [microns [expr {$sram_x + $sram_width}]] [microns [expr {$sram_y + $sram_height + $sram_halo}]]
puts "Floorplan: placement blockage over the capture SRAM and its halo"

# Swap the flops before the grid is built
source $::env(EPC_SCRIPTS)/scan_swap.tcl
