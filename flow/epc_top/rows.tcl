# Top level rows

source $::env(EPC_TOP_NUMBERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cut the rows round the capture SRAM
set halo $::floorplan(sram_halo)
cut_rows -halo_width_x $halo -halo_width_y $halo

# Drop the rows of the partition row and its channels
# The rows above the partitions stay for the vernier port buffers.
set low [expr {round(($::floorplan(partition_y) - $::floorplan(partition_halo)) * $dbu)}]
set high [expr {round(($::floorplan(partition_top) + $::floorplan(partition_halo)) * $dbu)}]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $low && [$box yMin] < $high} {
    odb::dbRow_destroy $row
    incr dropped
  }
}

# Lay whole rows above the partitions
# The cut leaves only the channels' pieces of the rows above the partition row,
# where the vernier port buffers belong, so the pieces give way to whole rows.
set core_left [expr {round([lindex $::floorplan(core) 0] * $dbu)}]
set core_right [expr {round([lindex $::floorplan(core) 2] * $dbu)}]
set pieces [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y >= $high} {
    dict set pieces $y [list [$row getSite] [$row getOrient]]
    odb::dbRow_destroy $row
  }
}
set north 0
dict for {y kind} $pieces {
  lassign $kind site orient
  set sites [expr {($core_right - $core_left) / [$site getWidth]}]
  odb::dbRow_create $block ROW_NORTH_$north $site $core_left $y $orient HORIZONTAL $sites [$site getWidth]
  incr north
}
puts "Rows: [expr {[llength [$block getRows]] - $north}] rows in the south strip, $north above the partitions, $dropped dropped under the partition row"
