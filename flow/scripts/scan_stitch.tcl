# Scan chain stitch by location

# Each chain c runs from port scan_in[c] to scan_out[c]. SCAN_CHAINS gives the
# chain count, SCAN_CHAIN_LIMIT the most flops in one chain. SCAN_OWN_CHAINS may
# name clock ports whose flops take a chain of their own, the last chains in that
# order, so that no chain passes between those clocks' trees.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)
set own_roots [expr {[info exists ::env(SCAN_OWN_CHAINS)] ? $::env(SCAN_OWN_CHAINS) : {}}]

# Trace a clock pin back to its root port through buffers, gates and muxes
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {gcp_} $master]} {
      set input CLK
    } elseif {[regexp {_(buf|inv|dlygate)} $master]} {
      set input A
    } elseif {[regexp {_mux2_} $master]} {
      # A0 carries the functional clock; test_mode selects the scan clock on A1.
      set input A0
    } else {
      return [$inst getName]
    }
    set net [[$inst findITerm $input] getNet]
  }
  return [$net getName]
}

# Return the centre of an instance in database units
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops up in rows of alternating direction, or down when descending
proc serpentine {flops row_height descending} {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set row [expr {$y / $row_height}]
    if {$descending} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Order a strip of flops into one chain
# The chain runs north along the strip's western half and back south along its
# eastern half, one clock root after the other, and ends on no synchroniser's first stage.
proc chain_order {strip domain domain_size row_height} {
  set half [expr {[llength $strip] / 2}]
  set members {}
  dict for {root size} $domain_size {
    set west {}
    set east {}
    set index 0
    foreach flop $strip {
      if {[dict get $domain $flop] eq $root} {
        if {$index < $half} {
          lappend west $flop
        } else {
          lappend east $flop
        }
      }
      incr index
    }
    lappend members {*}[serpentine $west $row_height 0] {*}[serpentine $east $row_height 1]
  }
  set end [expr {[llength $members] - 1}]
  for {set index $end} {$index > 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $members $index] getName]]} {
      break
    }
  }
  if {$index != $end} {
    set tail [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $tail
  }
  return $members
}

# Collect the scan flops and their clock roots
# Spare flops stay out of the chains, so that a metal-only change never breaks one.
set flops {}
set domain [dict create]
set spares 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbpq?_} [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  lappend flops $inst
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict set domain $inst $root
  dict incr domain_size $root
}
set flop_count [llength $flops]
puts "Scan stitch: $flop_count flops into $chain_count chains, $spares spare flops left out, clock roots: $domain_size"

# Set the flops of the own-chain clocks apart
set shared {}
set own [dict create]
foreach root $own_roots {
  dict set own $root {}
}
foreach flop $flops {
  set root [dict get $domain $flop]
  if {[dict exists $own $root]} {
    dict lappend own $root $flop
  } else {
    lappend shared $flop
  }
}
set shared_count [expr {$chain_count - [llength $own_roots]}]
if {$shared_count < 1} {
  utl::error FLW 922 "SCAN_OWN_CHAINS names [llength $own_roots] clocks for $chain_count chains"
}
dict for {root members} $own {
  if {[llength $members] == 0 || [llength $members] > $chain_limit} {
    utl::error FLW 923 "Clock $root has [llength $members] flops for a chain of its own of at most $chain_limit"
  }
}
if {[llength $shared] > $shared_count * $chain_limit} {
  utl::error FLW 920 "[llength $shared] flops do not fit $shared_count chains of $chain_limit"
}

# Split the other flops into strips of equal count from west to east
set by_x {}
foreach flop $shared {
  lappend by_x [list [lindex [center $flop] 0] $flop]
}
set by_x [lsort -integer -index 0 $by_x]
set shared_total [llength $shared]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] * 4}]
set chains {}
for {set chain 0} {$chain < $shared_count} {incr chain} {
  set first [expr {$chain * $shared_total / $shared_count}]
  set last [expr {($chain + 1) * $shared_total / $shared_count - 1}]
  set strip {}
  foreach item [lrange $by_x $first $last] {
    lappend strip [lindex $item 1]
  }
  lappend chains [chain_order $strip $domain $domain_size $row_height]
}

# Give each own-chain clock its chain, ordered west to east
dict for {root members} $own {
  set strip {}
  foreach item [lsort -integer -index 0 [lmap flop $members {list [lindex [center $flop] 0] $flop}]] {
    lappend strip [lindex $item 1]
  }
  lappend chains [chain_order $strip $domain $domain_size $row_height]
  puts "Scan stitch: chain [expr {[llength $chains] - 1}] holds the [llength $members] flops of $root alone"
}

# Find the tie-high for lockup latch resets
proc tie_high_net {block db} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
      set net [[$inst findITerm L_HI] getNet]
      if {$net ne "NULL"} {
        return $net
      }
    }
  }
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
  set net [odb::dbNet_create $block scan_lockup_high]
  [$tie findITerm L_HI] connect $net
  return $net
}

# Put a net on a port that has none, or free an output port from its tie
proc port_net {block name direction} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "No port $name"
  }
  set net [$bterm getNet]
  if {$direction eq "input"} {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    return $net
  }
  if {$net eq "NULL"} {
    return $bterm
  }
  $bterm disconnect
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
    set driver [[lindex $iterms 0] getInst]
    set input [$driver findITerm A]
    set source [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$source getITerms] 0] getInst]
      odb::dbNet_destroy $source
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  return $bterm
}

# Give a flop output a net if it drives nothing
proc output_net {block flop} {
  set output [$flop findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
    $output connect $net
  }
  return $net
}

# Put a buffer between a scan port and its chain, at the port once it is placed
# Sign-off wants a buffer at every port that switches, and a chain end would
# otherwise meet a flop or its logic directly. The buffer is kept from the
# repairs, which take out buffers on paths that the functional mode leaves untimed.
proc port_buffer {block db bterm inside direction flop} {
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_port_$name"]
  set net [odb::dbNet_create $block "scan_port_${name}_net"]
  [$buffer findITerm A] connect $inside
  [$buffer findITerm X] connect $net
  if {$direction eq "output"} {
    $bterm connect $net
  }
  if {[$bterm getFirstPinPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [center $flop] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $net
}

# Connect each chain, with a lockup latch where the clock root changes
set latch_master [$db findMaster sg13g2_dllrq_1]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set input_net [port_net $block "scan_in\[$chain\]" input]
  set previous_net [port_buffer $block $db [$block findBTerm "scan_in\[$chain\]"] $input_net input \
    [lindex $members 0]]
  set previous_flop ""
  foreach flop $members {
    if {$previous_flop ne "" && [dict get $domain $flop] ne [dict get $domain $previous_flop]} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [tie_high_net $block $db]
      [$latch findITerm Q] connect $latch_net
      lassign [center $previous_flop] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr latches
    }
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net [output_net $block $flop]
    set previous_flop $flop
  }
  port_buffer $block $db [port_net $block "scan_out\[$chain\]" output] $previous_net output [lindex $members end]
  puts [format "Scan stitch: chain %d has %d flops, from %s to %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts "Scan stitch: $latches lockup latches, a buffer at each of the [expr {2 * $chain_count}] scan ports"
