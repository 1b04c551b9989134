# Clock trunk and H

source $::env(EPC_TOP_NUMBERS)
source $::env(EPC_CLOCK)/clock_query.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster sg13g2_buf_16]
set tap_master [$db findMaster sg13g2_buf_8]
set local_master [$db findMaster sg13g2_buf_8]
set ::trunk_nets {}
set ::trunk_cells {}

# Adds a fixed clock buffer at x y that reads a net, and returns its output net.
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_fixed $inst $x $y
  $inst setDoNotTouch 1
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output
  return $output
}

# Take the sinks off the core root
set core_root [clock_root_mux core_clk]
set root_net [pin_net $core_root X]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $held
  }
}
lappend ::trunk_nets $root_net
puts "Trunk: [llength $sinks] sinks taken off [$root_net getName]"

# Run the trunk north, then east to the centre
lassign $::floorplan(root) root_x root_y
set trunk_y $::floorplan(trunk_y)
set centre $::floorplan(centre)
set rise [expr {$trunk_y - $root_y}]
set length [expr {$rise + $centre - $root_x}]
set repeaters $::floorplan(trunk_repeaters)
set net $root_net
for {set index 1} {$index <= $repeaters} {incr index} {
  set along [expr {$length * $index / ($repeaters + 1)}]
  if {$along < $rise} {
    set x $root_x
    set y [expr {$root_y + $along}]
  } else {
    set x [expr {$root_x + $along - $rise}]
    set y $trunk_y
  }
  set net [add_clock_buffer clock_trunk_$index $trunk_master $x $y $net]
}
set centre_net [add_clock_buffer clock_centre $trunk_master $centre $trunk_y $net]
puts "Trunk: $repeaters repeaters and the centre buffer over [format %.0f $length] um"

# Branch the H at the centre, then at W/4 and 3W/4
set arm_y $::floorplan(arm_y)
set leaf_y $::floorplan(leaf_y)
set node_nets {}
foreach node $::floorplan(nodes) side {west east} {
  set middle [expr {($centre + $node) / 2.0}]
  set net [add_clock_buffer clock_arm_$side $trunk_master $middle $arm_y $centre_net]
  lappend node_nets [add_clock_buffer clock_node_$side $trunk_master $node $arm_y $net]
}

# End each leaf in a tap under its partition, and the capture tap at the SRAM band
set tap_nets {}
foreach tap $::floorplan(taps) index {0 1 2 3} {
  set node_net [lindex $node_nets [expr {$index / 2}]]
  lappend tap_nets [add_clock_buffer clock_tap_$index $tap_master $tap $leaf_y $node_net]
}
lassign $::floorplan(capture_tap) capture_x capture_y
set capture_net [add_clock_buffer clock_tap_capture $tap_master $capture_x $capture_y [lindex $node_nets 1]]
puts "Trunk: taps [join $::floorplan(taps)], capture tap $capture_x $capture_y"

# Give the centre cluster a tap at the trunk's centre
# The cluster straddles the strip's middle, 1.2 mm wide, so from a side tap its
# tree would reach 0.9 mm. The centre tap starts two stages earlier, which the
# latency match pads back.
set tap_x [dict create]
set tap_net [dict create]
foreach tap $::floorplan(taps) index {0 1 2 3} net $tap_nets {
  dict set tap_x $index $tap
  dict set tap_net $index $net
}
dict set tap_x centre $centre
dict set tap_net centre [add_clock_buffer clock_tap_centre $tap_master $centre $leaf_y $centre_net]

# Hang the gates and the tmu root on their taps
set partitions [instances_of $::floorplan(partition_master)]
set tap_gates {}
foreach partition $partitions {
  lappend tap_gates [gate_of $partition clk]
}
set sram [lindex [instances_of $::floorplan(sram_master)] 0]
set read_gate [gate_of $sram B_CLK]
set tmu_root [clock_root_mux tmu_clk]

# Returns the logic group of a top sink: its lane, its module, or the centre cluster
proc sink_group {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} {
    return lane_$lane
  }
  if {[string match spare_* $name]} {
    return $name
  }
  if {[string match u_capture.* $name]} {
    return capture
  }
  return centre
}

# Returns the tap nearest an x in um.
proc nearest_tap {x} {
  set best 0
  foreach tap $::floorplan(taps) index {0 1 2 3} {
    if {abs($x - $tap) < abs($x - [lindex $::floorplan(taps) $best])} {
      set best $index
    }
  }
  return $best
}

# Give each logic group its tap
# A path whose clocks part at the trunk's centre loses the common-path credit of
# the taps, so each lane hangs from the tap under its own partition, and the
# centre cluster whole from the centre tap. The capture read side takes the tap
# nearest the middle of its span, and a spare group the tap nearest it.
set spans [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[lsearch $tap_gates $inst] >= 0 || $inst eq $read_gate || $inst eq $tmu_root} {
    continue
  }
  set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  set group [sink_group $inst]
  if {[dict exists $spans $group]} {
    lassign [dict get $spans $group] least greatest count
    dict set spans $group [list [expr {min($least, $x)}] [expr {max($greatest, $x)}] [incr count]]
  } else {
    dict set spans $group [list $x $x 1]
  }
}
set group_tap [dict create]
dict for {group span} $spans {
  lassign $span least greatest count
  if {[regexp {^lane_(\d+)$} $group -> lane]} {
    dict set group_tap $group $lane
  } elseif {$group eq "centre"} {
    dict set group_tap $group centre
  } else {
    dict set group_tap $group [nearest_tap [expr {($least + $greatest) / 2.0}]]
  }
  if {![string match spare_* $group]} {
    puts [format "Trunk: group %-8s %5d sinks from x %7.1f to %7.1f on tap %s" $group $count $least $greatest \
      [dict get $group_tap $group]]
  }
}

# Hang the top's own registers on local roots at their group's tap
# Each tap gets one root for its clock gates and one for its ungated registers,
# so that the two kinds can be padded apart once their trees are built.
set local_nets {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set index [lsearch $tap_gates $inst]
  if {$index >= 0} {
    $iterm connect [lindex $tap_nets $index]
    continue
  }
  if {$inst eq $read_gate || $inst eq $tmu_root} {
    $iterm connect $capture_net
    continue
  }
  set best [dict get $group_tap [sink_group $inst]]
  set kind [expr {[string match *slgcp* [[$inst getMaster] getName]] ? "local" : "direct"}]
  if {![dict exists $local_nets $kind $best]} {
    set tap [dict get $tap_x $best]
    set offset [expr {$kind eq "local" ? 20.0 : -20.0}]
    dict set local_nets $kind $best [add_clock_buffer clock_${kind}_$best $local_master \
      [expr {$tap + $offset}] $leaf_y [dict get $tap_net $best]]
    set ::trunk_nets [lrange $::trunk_nets 0 end-1]
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect [dict get $local_nets $kind $best]
  $inst setDoNotTouch $held
}
dict for {kind roots} $local_nets {
  dict for {index net} $roots {
    puts "Trunk: tap $index $kind root drives [expr {[llength [$net getITerms]] - 1}] sinks"
  }
}

# Give the tmu root's ungated registers a root of their own
# The registers behind the capture write gate come later by the gate and its
# tree. With the others on a root of their own, the latency match can pad the two
# apart, and the meas_ budget, which counts from their mean, holds for both.
set tmu_net [pin_net $tmu_root X]
set direct_sinks {}
foreach iterm [$tmu_net getITerms] {
  if {[$iterm isInputSignal] && ![string match *slgcp* [[[$iterm getInst] getMaster] getName]]} {
    lappend direct_sinks $iterm
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $held
  }
}
lassign [$tmu_root getLocation] x y
set width [expr {[[$tmu_root getMaster] getWidth] / double($dbu)}]
set direct_net [add_clock_buffer clock_direct_tmu $local_master [expr {$x / double($dbu) + $width + 6.0}] \
  [expr {$y / double($dbu)}] $tmu_net]
set ::trunk_nets [lrange $::trunk_nets 0 end-1]
foreach iterm $direct_sinks {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $direct_net
  $inst setDoNotTouch $held
}
puts "Trunk: tmu root direct root drives [llength $direct_sinks] sinks"

# Route the trunk wide and spaced on Metal4 and Metal5
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $::trunk_nets {
  $net setDoNotTouch 1
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Trunk: [llength $::trunk_nets] nets on the double width and spacing rule, [llength $::trunk_cells] buffers fixed"

# Report the plan with the trunk's estimated wires
source $::env(EPC_CLOCK)/trunk_report.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_trunk_plan $::env(REPORTS_DIR)/clock_trunk_plan_place.rpt "after global placement, before the local trees" \
  $::env(PARTITION_CLOCK_TREE)
unset_propagated_clock [all_clocks]
