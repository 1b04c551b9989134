# Top level latency match

source $::env(EPC_TOP_NUMBERS)
source $::env(EPC_CLOCK)/clock_query.tcl
source $::env(EPC_CLOCK)/trunk_report.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set tolerance 0.1

# Pad with buf_2 stages
# A buf_2 behind a buf_2 takes 0.100 ns at the slow estimate, a buf_4 behind a
# buf_4 0.129 ns. Per ns of delay the buf_2 chain draws about a fifth less
# power (3.5 uW a stage against 5.7 uW in the tap padding). The ungated roots
# alone carry some 50 stages, which toggle every cycle.
set delay_master [$db findMaster sg13g2_buf_2]
set stage_delay 0.100

# Time the trees with their estimated wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Adds delay buffers ahead of a clock pin, below its cell.
proc delay_ahead {inst pin label count} {
  upvar 1 block block delay_master delay_master
  set input [$inst findITerm $pin]
  set tap_net [$input getNet]
  set held [$tap_net isDoNotTouch]
  $tap_net setDoNotTouch 0
  lassign [$inst getLocation] x y
  set net $tap_net
  for {set step 0} {$step < $count} {incr step} {
    set name clock_delay_${label}_$step
    set buffer [odb::dbInst_create $block $delay_master $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation $x [expr {$y - 3780 * ($step + 1)}]
    $buffer setPlacementStatus PLACED
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $input disconnect
  $input connect $net
  $inst setDoNotTouch $kept
  $tap_net setDoNotTouch $held
}

# Adds delay buffers behind a gate's output, ahead of all its loads, where they stop with the gate.
proc delay_behind {inst pin label count} {
  upvar 1 block block delay_master delay_master
  set output [pin_net $inst $pin]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      $iterm disconnect
    }
  }
  lassign [$inst getLocation] x y
  set net $output
  for {set step 0} {$step < $count} {incr step} {
    set name clock_delay_${label}_$step
    set buffer [odb::dbInst_create $block $delay_master $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation $x [expr {$y + 3780 * ($step + 1)}]
    $buffer setPlacementStatus PLACED
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}

# Returns the clock gates that a net reaches through buffers.
proc gates_below {net} {
  set gates {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match *slgcp* $name]} {
        lappend gates $inst
      } elseif {[regexp {_(buf|inv)_} $name]} {
        lappend pending [pin_net $inst [expr {[string match *inv* $name] ? "Y" : "X"}]]
      }
    }
  }
  return $gates
}

# Returns the buffers that make up a lack of latency, none for a lack within the tolerance.
proc stages_for {lack} {
  upvar 1 tolerance tolerance stage_delay stage_delay
  if {$lack <= $tolerance} {
    return 0
  }
  expr {max(1, int(round($lack / $stage_delay)))}
}

# Returns the groups of a tap: each gate behind its gate root, its ungated root, and the capture gate at tap 3.
proc tap_groups {index} {
  upvar 1 block block read_gate read_gate
  set groups {}
  set root [$block findInst clock_local_$index]
  if {$root ne "NULL"} {
    foreach gate [gates_below [pin_net $root X]] {
      lappend groups [list $gate CLK [pin_net $gate GCLK]]
    }
  }
  set direct [$block findInst clock_direct_$index]
  if {$direct ne "NULL"} {
    lappend groups [list $direct A [pin_net $direct X]]
  }
  if {$index == 3} {
    lappend groups [list $read_gate CLK [pin_net $read_gate GCLK]]
  }
  return $groups
}

# List the taps that carry the top's own registers
set tap_indexes {0 1 2 3}
if {[$block findInst clock_tap_centre] ne "NULL"} {
  lappend tap_indexes centre
}

# Find the partitions' latency and the latest group of the top's own registers
set partitions [instances_of $::floorplan(partition_master)]
set sram [lindex [instances_of $::floorplan(sram_master)] 0]
set read_gate [gate_of $sram B_CLK]
set regional_gates [lmap partition $partitions { gate_of $partition clk }]
set partition_late [tcl::mathfunc::max {*}[lmap gate $regional_gates { partition_latency $gate }]]
set latest 0.0
foreach index $tap_indexes {
  foreach group [tap_groups $index] {
    set mean [lindex [register_spread [list [lindex $group 2]]] 0]
    if {$mean ne "-"} {
      set latest [expr {max($latest, $mean)}]
    }
  }
}

# Aim every region at one latency, and delay the four regional gates alike where the top's trees are later
# A top group cannot be made earlier than its tree, so the partitions wait for the
# latest one instead, which keeps the vernier registers of all pins together. They
# wait for its mean in full: each partition's SRAMs lead its registers by design
# and are the block's earliest sinks, so a partition left short adds to the skew.
set target [expr {max($partition_late, $latest)}]
set count [stages_for [expr {$target - $partition_late}]]
puts [format "Latency: partitions %.3f ns, latest top group %.3f ns, aim %.3f ns, %d buffers at each regional gate" \
  $partition_late $latest $target $count]
set added 0
if {$count} {
  foreach gate $regional_gates index {0 1 2 3} {
    delay_ahead $gate CLK pin_$index $count
    incr added $count
  }
}
estimate_parasitics -placement

# Pad each gate root until its latest gate group meets the aim
foreach index $tap_indexes {
  set root [$block findInst clock_local_$index]
  if {$root eq "NULL"} {
    continue
  }
  set root_latest 0.0
  foreach gate [gates_below [pin_net $root X]] {
    set mean [lindex [register_spread [list [pin_net $gate GCLK]]] 0]
    if {$mean ne "-"} {
      set root_latest [expr {max($root_latest, $mean)}]
    }
  }
  set count [stages_for [expr {$target - $root_latest}]]
  puts [format "Latency: tap %s gates latest %.3f ns, %d buffers at the root" $index $root_latest $count]
  if {$count} {
    delay_ahead $root A tap_$index $count
    incr added $count
  }
}
estimate_parasitics -placement

# Pad each gate behind its output, and the ungated roots ahead of theirs, up to the aim
for {set round 1} {$round <= 2} {incr round} {
  set padded 0
  foreach index $tap_indexes {
    foreach group [tap_groups $index] {
      lassign $group inst pin net
      set mean [lindex [register_spread [list $net]] 0]
      if {$mean eq "-"} {
        continue
      }
      set count [stages_for [expr {$target - $mean}]]
      if {!$count} {
        continue
      }
      set label "[string map {\\ {} . _ [ _ ] _} [$inst getName]]_$round"
      if {[string match *slgcp* [[$inst getMaster] getName]]} {
        delay_behind $inst GCLK $label $count
      } else {
        delay_ahead $inst $pin $label $count
      }
      incr padded $count
    }
  }
  puts "Latency: round $round padded $padded buffers"
  incr added $padded
  estimate_parasitics -placement
  if {!$padded} {
    break
  }
}
puts "Latency: $added delay buffers in all"

# Pad the tmu root's ungated registers to those behind the capture write gate
set tmu_direct [$block findInst clock_direct_tmu]
if {$tmu_direct ne "NULL"} {
  set write_gate [gate_of $sram A_CLK]
  set gated [lindex [register_spread [list [pin_net $write_gate GCLK]]] 0]
  set direct [lindex [register_spread [list [pin_net $tmu_direct X]]] 0]
  set count [expr {$gated eq "-" || $direct eq "-" ? 0 : [stages_for [expr {$gated - $direct}]]}]
  puts "Latency: tmu gated registers $gated ns, ungated $direct ns, $count buffers at the ungated root"
  if {$count} {
    delay_ahead $tmu_direct A tmu $count
    incr added $count
  }
}

# Legalize the delay buffers
detailed_placement
estimate_parasitics -placement
write_trunk_plan $::env(REPORTS_DIR)/clock_trunk_plan_cts.rpt "after the local trees" $::env(PARTITION_CLOCK_TREE)
