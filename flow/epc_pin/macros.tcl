# SRAM placement

set block [ord::get_db_block]
set sram_x $::env(EPC_SRAM_X)
set lower_y $::env(EPC_SRAM_LOWER_Y)
set upper_y $::env(EPC_SRAM_UPPER_Y)

# Find the SRAMs, the only block masters
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} {
  utl::error FLW 901 "Expected two SRAMs, found [llength $srams]"
}

# Stack them with their pins facing the register band
# The lower one is mirrored about x, so its pin edge is on top.
lassign $srams lower upper
place_macro -macro_name [$lower getName] -location [list $sram_x $lower_y] -orientation MX -exact
place_macro -macro_name [$upper getName] -location [list $sram_x $upper_y] -orientation R0 -exact
set micron [$block getDbUnitsPerMicron]
foreach inst $srams {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "Placed %s (%s) at %.2f %.2f, %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] [$inst getOrient]]
}
