# Top level macro placement

source $::env(EPC_TOP_NUMBERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions and the capture SRAM by master
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::floorplan(partition_master)} {
    lappend partitions [list [$inst getName] $inst]
  } elseif {$master eq $::floorplan(sram_master)} {
    lappend srams $inst
  }
}
if {[llength $partitions] != 4 || [llength $srams] != 1} {
  error "Macros: expected 4 partitions and 1 capture SRAM, found [llength $partitions] and [llength $srams]"
}

# Place the partitions west to east in name order
set partition_y $::floorplan(partition_y)
foreach entry [lsort -dictionary -index 0 $partitions] x $::floorplan(partition_x) {
  lassign $entry name inst
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($partition_y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "Macros: $name at $x $partition_y R0"
}

# Place the capture SRAM with its pins facing north
set sram [lindex $srams 0]
lassign $::floorplan(sram_origin) x y
$sram setOrient $::floorplan(sram_orient)
$sram setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
$sram setPlacementStatus FIRM
puts "Macros: [$sram getName] at $x $y $::floorplan(sram_orient)"
