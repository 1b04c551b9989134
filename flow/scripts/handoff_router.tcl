# Block abstract and timing view in the router

set block $::env(HANDOFF_TOP)
set margin $::env(HANDOFF_ROUTER_MARGIN)
puts "Hand-off: placing [file tail $::env(HANDOFF_VIEW_LEF)] under $::env(HANDOFF_WRAPPER_TOP) in the router"

# Read the kit's views, then the block's own
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_lef $::env(HANDOFF_VIEW_LEF)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_liberty $::env(HANDOFF_VIEW_LIB)
read_verilog $::env(HANDOFF_WRAPPER)
link_design $::env(HANDOFF_WRAPPER_TOP)
set failures {}

# Check the abstract's outline, pins and obstructions
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL" || ![$master isBlock]} {
  error "Hand-off: the LEF holds no block $block"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set shapes 0
set bare {}
set signals 0
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr signals
  set count 0
  foreach pin [$term getMPins] {
    incr count [llength [$pin getGeometry]]
  }
  if {!$count} {
    lappend bare [$term getName]
  }
  incr shapes $count
}
if {[llength $bare]} {
  lappend failures "[llength $bare] pins without shapes: [lrange $bare 0 9]"
}
set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
if {![llength $layers]} {
  lappend failures "no obstructions"
}
puts [format "Hand-off: %s is %.2f by %.2f um, %d signal pins with %d shapes, obstructions on %s" \
  $block $width $height $signals $shapes [join $layers {, }]]

# Compare the abstract's pins with the netlist's ports
set instance [[ord::get_db_block] findInst $::env(HANDOFF_INSTANCE)]
if {$instance eq "NULL" || [[$instance getMaster] getName] ne $block} {
  error "Hand-off: no instance $::env(HANDOFF_INSTANCE) of $block in the wrapper"
}
set unconnected 0
foreach term [$instance getITerms] {
  if {[[$term getMTerm] getSigType] ni {POWER GROUND} && [$term getNet] eq "NULL"} {
    incr unconnected
  }
}
set ports [llength [[ord::get_db_block] getBTerms]]
if {$unconnected || $ports != $signals} {
  lappend failures "$ports wrapper ports for $signals block pins, $unconnected pins unconnected"
}

# Place the block in a die with a margin for the wires to its pins
# The margin is a whole number of sites and rows, so that the core needs no snapping.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(HANDOFF_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set core_width [expr {ceil($width / $site_width) * $site_width}]
set core_height [expr {ceil($height / $row_height) * $row_height}]
initialize_floorplan -site $::env(HANDOFF_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $::env(HANDOFF_TRACKS)
place_inst -name $::env(HANDOFF_INSTANCE) -location [list $margin_x $margin_y] -status FIRM
place_pins -hor_layers $::env(HANDOFF_PIN_LAYER_H) -ver_layers $::env(HANDOFF_PIN_LAYER_V)

# Route every port to its block pin
source $::env(HANDOFF_WIRE_RC)
set_routing_layers -signal $::env(HANDOFF_ROUTING_LAYERS)
global_route -critical_nets_percentage 0
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} {
    incr routed
  }
}
puts "Hand-off: $routed of [llength [[ord::get_db_block] getNets]] nets have route guides"
if {$routed < $ports} {
  lappend failures "only $routed nets routed for $ports ports"
}

# Finish the wires and check them
detailed_route -output_drc $::env(HANDOFF_ROUTER_DRC)
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
set violations [file size $::env(HANDOFF_ROUTER_DRC)]
puts "Hand-off: $wired nets wired, DRC report of $violations bytes"
if {$wired < $ports || $violations} {
  lappend failures "$wired of $ports nets wired, DRC report of $violations bytes"
}

# Count the arcs that the router's timer sees on the view
set arcs [llength [get_timing_edges -of_objects [get_cells $::env(HANDOFF_INSTANCE)]]]
puts "Hand-off: the router's timer sees $arcs arcs on the view"
if {!$arcs} {
  lappend failures "no timing arcs on the view"
}

if {[llength $failures]} {
  error "Hand-off: the router found faults in the views: [join $failures {; }]"
}
puts "Hand-off: the router reads and places [file tail $::env(HANDOFF_VIEW_LEF)]\
  and [file tail $::env(HANDOFF_VIEW_LIB)]"
