# Top level after global placement

# Move the vernier port buffers above the partitions
# The placer cannot carry a cell across the partition row, so each buffer between
# a partition's vern pin and its port would stay in the south strip, and both its
# wires would run through a channel. It is put on the top row, under its port.
set block [ord::get_db_block]
set top_row ""
foreach row [$block getRows] {
  if {$top_row eq "" || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
    set top_row $row
  }
}
set row_y [[$top_row getBBox] yMin]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match vern* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![regexp {_buf_} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "Vernier ports: $moved port buffers moved to the row at y [expr {$row_y / double([$block getDbUnitsPerMicron])}]"

# Build the trunk, then stitch the chains on the final clock nets
source $::env(EPC_CLOCK)/epc_top_trunk.tcl
source $::env(EPC_SCRIPTS)/scan_stitch.tcl
