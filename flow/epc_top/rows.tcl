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

# Place the spare groups in the south strip
# One group sits beside each lane and one on each clock beside the capture SRAM,
# and the rest keep every strip row within about 200 um of a group. The trunk,
# its taps and the gates take the rows from y 196 up, and the capture clock cells
# the band over the SRAM's pins, so groups stay out of both.
source $::env(EPC_CLOCK)/clock_query.tcl
set core_net [pin_net [clock_root_mux core_clk] X]
set tmu_net [pin_net [clock_root_mux tmu_clk] X]
set sram [lindex [instances_of $::floorplan(sram_master)] 0]
lassign [pin_centre $sram B_CLK] read_x
lassign [pin_centre $sram A_CLK] write_x
lassign $::floorplan(capture_tap) capture_x capture_y
set lane_y 176.0
set ::spare_forced {}
foreach tap $::floorplan(taps) {
  lappend ::spare_forced [list "" $tap $lane_y $core_net]
}
lappend ::spare_forced [list "" [expr {$read_x - 60.0}] $lane_y $core_net]
lappend ::spare_forced [list tmu [expr {$write_x + 60.0}] $lane_y $tmu_net]
set ::spare_keepouts [list {0 196 3000 300} {0 0 60 40} \
  [list [expr {$read_x - 30}] 145 [expr {$read_x + 30}] 170] \
  [list [expr {$write_x - 30}] 145 [expr {$write_x + 30}] 170] \
  [list [expr {$capture_x - 30}] 145 [expr {$capture_x + 30}] 170]]
set ::spare_count 0
set ::spare_reach 190
set ::spare_rows_below [expr {$::floorplan(partition_y) - $::floorplan(partition_halo)}]
set ::spare_clock $core_net
source $::env(EPC_SCRIPTS)/spare_cells.tcl
