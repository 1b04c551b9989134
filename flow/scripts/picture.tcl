# Layout picture

# Read the layout
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
puts "Picture: [file tail $::env(PICTURE_DEF)]"

# Draw cells, macros, pins and the grid, with the signal wires where asked
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
# The die is the picture's area, so that marks can be drawn on it afterwards
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -width $::env(PICTURE_WIDTH) -area $area \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  -display_option {Tracks/Pref false} \
  -display_option {Tracks/Non\ Pref false} \
  $::env(PICTURE_PNG)
puts "Picture: wrote $::env(PICTURE_PNG)"
