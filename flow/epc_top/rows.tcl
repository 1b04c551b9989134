# Top level rows

source $::env(EPC_TOP_NUMBERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cut the rows round the capture SRAM
set halo $::floorplan(sram_halo)
cut_rows -halo_width_x $halo -halo_width_y $halo

# Drop the rows of the partition row, its channels and the gap above it
set limit [expr {round(($::floorplan(partition_y) - $::floorplan(partition_halo)) * $dbu)}]
set dropped 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $limit} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "Rows: [llength [$block getRows]] rows in the south strip, $dropped dropped under the partition row"
