# Trial rewiring of spare cells

# Read the routed top
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set changed {}

# Spare cells and their tie nets are dont_touch: lift it for the edit and set it again
proc reconnect {block inst_name pin_name net_name} {
  upvar changed changed
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set objects [list $inst $net]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  set held {}
  foreach object $objects {
    lappend held [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend changed [$old getName]
  }
  $iterm connect $net
  foreach object $objects state $held {
    $object setDoNotTouch $state
  }
  lappend changed $net_name
}

# Feed the g08 inverter from a lane 0 T1 register, 260 um to the west
reconnect $block spare_g08_inv_0 A {g_lane\[0\].u_lane.t1_edges\[34\]}

# Drive the g11 NAND from the g08 inverter, 440 um to the east
reconnect $block spare_g08_inv_0 Y eco_trial_0
reconnect $block spare_g11_nand2_0 B eco_trial_0

# Drive a g11 NOR from that NAND
reconnect $block spare_g11_nand2_0 Y eco_trial_1
reconnect $block spare_g11_nor2_0 A eco_trial_1

# Remove the wires of every net whose pins changed
set changed [lsort -unique $changed]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Write the patched layout and the changed nets
write_def $::env(ECO_PATCHED_DEF)
set out [open $::env(ECO_NET_LIST) w]
puts $out [join $changed "\n"]
close $out
puts "Trial rewiring: [llength $changed] nets changed: $changed"
