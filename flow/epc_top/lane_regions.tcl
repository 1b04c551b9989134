# Lane 3 placement region

# Keep lane 3's registers near tap 3
# Each lane hangs from the tap under its own partition. Left free, lane 3's event
# counters settle in the strip's middle beside the response logic that reads
# them, 1.3 mm from tap 3, and its tree then came out 0.9 ns later than the
# partitions'. The other lanes' counters lie within 0.8 mm of their taps.
# The placer finds no room in a region over the capture SRAM's columns, so the
# band lies west of them, from tap 2 to the SRAM's halo, in the rows between the
# spare groups and the partition row.
source $::env(EPC_TOP_NUMBERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set left [lindex $::floorplan(taps) 2]
set right [expr {[lindex $::floorplan(sram_origin) 0] - $::floorplan(sram_halo)}]
set floor 192.0
set ceiling [expr {$::floorplan(partition_y) - $::floorplan(partition_halo)}]

# Snap the band to whole rows, which the placer needs
set low ""
set high ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $floor * $dbu && [$box yMax] <= $ceiling * $dbu} {
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
  }
}
set region [odb::dbRegion_create $block lane_3]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($left * $dbu)}] $low [expr {round($right * $dbu)}] $high

# Put the lane's placeable registers and gates in it
set group [odb::dbGroup_create $region lane_3_registers]
set count 0
foreach inst [$block getInsts] {
  if {[string match "g_lane?3?.*" [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential] \
    && ![$inst isFixed]} {
    $group addInst $inst
    incr count
  }
}
puts [format "Lane region: %d registers and gates of lane 3 from x %.2f to %.2f, y %.2f to %.2f um" $count \
  $left $right [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]

