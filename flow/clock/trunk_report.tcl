# Clock trunk plan report

source $::env(EPC_CLOCK)/clock_query.tcl

# Returns the latest and earliest rising arrival at a pin in ns, or dashes where the clock does not reach.
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6} {
    return {- -}
  }
  list [format %.3f $late] [format %.3f $early]
}

# Returns the clock arrival at a gate's output: its clock input's arrival and the gate's own delay.
proc gate_arrival {gate_name} {
  lassign [clock_arrival [get_pins $gate_name/CLK]] late early
  if {$late eq "-"} {
    return {- -}
  }
  set edge [get_timing_edges -from [get_pins $gate_name/CLK] -to [get_pins $gate_name/GCLK]]
  list [format %.3f [expr {$late + [get_property $edge delay_max_rise]}]] \
    [format %.3f [expr {$early + [get_property $edge delay_min_rise]}]]
}

# Returns the planned latency of a partition's registers, from its gate.
# A partition view without its tree loads the gate with every register, so the
# Planned gate delay then stands in for the gate's own.
proc partition_latency {gate} {
  set gate_name [get_full_name [get_cells [$gate getName]]]
  set pin [lindex [get_lib_pins */$::floorplan(partition_master)/clk] 0]
  if {[get_property $pin capacitance] > 0.1} {
    set tap [lindex [clock_arrival [get_pins $gate_name/CLK]] 0]
    return [expr {$tap + $::env(PLANNED_GATE_DELAY) + $::env(PARTITION_CLOCK_TREE)}]
  }
  expr {[lindex [gate_arrival $gate_name] 0] + $::env(PARTITION_CLOCK_TREE)}
}

# Returns the number of buffers and roots between a net and the core_clk port.
proc stages_to_root {net} {
  set count 0
  for {set depth 0} {$depth < 80} {incr depth} {
    set driver [net_driver $net]
    if {![llength $driver]} {
      return $count
    }
    lassign $driver cell pin
    incr count
    set master [[$cell getMaster] getName]
    if {[string match *mux2* $master]} {
      return $count
    }
    set net [pin_net $cell [expr {[string match *slgcp* $master] ? "CLK" : "A"}]]
  }
  return $count
}

# Returns the mean, least and greatest late arrival over the register clock pins behind nets, and their count.
# Clock gates and buffers are followed, and lockup latches and macros are left out.
proc register_spread {nets} {
  set arrivals {}
  set pending $nets
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match *slgcp* $name]} {
        lappend pending [pin_net $inst GCLK]
      } elseif {[regexp {_(buf|inv)_} $name]} {
        lappend pending [pin_net $inst [expr {[string match *inv* $name] ? "Y" : "X"}]]
      } elseif {[$master isSequential] && $pin eq "CLK"} {
        set late [lindex [clock_arrival [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]] 0]
        if {$late ne "-"} {
          lappend arrivals $late
        }
      }
    }
  }
  if {![llength $arrivals]} {
    return {- - - 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  list [format %.3f $mean] [format %.3f [tcl::mathfunc::min {*}$arrivals]] \
    [format %.3f [tcl::mathfunc::max {*}$arrivals]] [llength $arrivals]
}

# Returns the nets of a tap's own roots.
proc tap_roots {index} {
  set nets {}
  foreach kind {local direct} {
    set net [[ord::get_db_block] findNet clock_${kind}_${index}_clk]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Returns the partition's measured tree for a corner suffix as a dict, empty where it was not measured.
proc partition_tree_figures {suffix} {
  set figures {}
  foreach {key name} {mean "" least _LEAST greatest _GREATEST vernier_least _VERNIER_LEAST vernier_greatest _VERNIER_GREATEST} {
    set variable PARTITION_CLOCK_TREE$suffix$name
    if {![info exists ::env($variable)]} {
      return {}
    }
    dict set figures $key $::env($variable)
  }
  return $figures
}

# Writes a region's row of the insertion and skew table.
proc region_row {out name least greatest count} {
  puts $out [format "%-16s %8s %10.3f %10.3f %10.3f" $name $count $least $greatest [expr {$greatest - $least}]]
}

# Writes the insertion and skew of each region, from the late arrival at the register clock pins.
# A partition's registers are taken at its clk pin plus its own measured tree.
proc write_region_skew {out tree} {
  set block [ord::get_db_block]
  puts $out ""
  puts $out "Insertion and skew by region, late arrival at register clock pins, in ns"
  puts $out [format "%-16s %8s %10s %10s %10s" region regs least greatest skew]
  set core_least 1e9
  set core_greatest -1e9
  set vernier_least 1e9
  set vernier_greatest -1e9
  foreach partition [instances_of $::floorplan(partition_master)] index {0 1 2 3} {
    set gate_name [get_full_name [get_cells [[gate_of $partition clk] getName]]]
    set clk [lindex [clock_arrival [get_pins [$partition getName]/clk]] 0]
    if {$clk eq "-"} {
      continue
    }
    set least [expr {$clk + [dict get $tree least]}]
    set greatest [expr {$clk + [dict get $tree greatest]}]
    region_row $out "pin $index partition" $least $greatest "-"
    set core_least [expr {min($core_least, $least)}]
    set core_greatest [expr {max($core_greatest, $greatest)}]
    set vernier_least [expr {min($vernier_least, $clk + [dict get $tree vernier_least])}]
    set vernier_greatest [expr {max($vernier_greatest, $clk + [dict get $tree vernier_greatest])}]
    set roots [tap_roots $index]
    if {[llength $roots]} {
      lassign [register_spread $roots] mean least greatest count
      if {$mean ne "-"} {
        region_row $out "pin $index top" $least $greatest $count
        set core_least [expr {min($core_least, $least)}]
        set core_greatest [expr {max($core_greatest, $greatest)}]
      }
    }
  }
  set roots [tap_roots centre]
  if {[llength $roots]} {
    lassign [register_spread $roots] mean least greatest count
    if {$mean ne "-"} {
      region_row $out "centre top" $least $greatest $count
      set core_least [expr {min($core_least, $least)}]
      set core_greatest [expr {max($core_greatest, $greatest)}]
    }
  }
  set sram [lindex [instances_of $::floorplan(sram_master)] 0]
  lassign [register_spread [list [pin_net [gate_of $sram B_CLK] GCLK]]] mean least greatest count
  if {$mean ne "-"} {
    region_row $out "capture read" $least $greatest $count
    set core_least [expr {min($core_least, $least)}]
    set core_greatest [expr {max($core_greatest, $greatest)}]
  }
  region_row $out "core_clk block" $core_least $core_greatest "all"
  region_row $out "vernier, 4 pins" $vernier_least $vernier_greatest "4 x 28"
  lassign [register_spread [list [pin_net [clock_root_mux tmu_clk] X]]] mean least greatest count
  if {$mean ne "-"} {
    region_row $out "tmu_clk" $least $greatest $count
  }
}

# Returns an instance's name as the timer writes it.
proc timer_name {inst} {
  get_full_name [get_cells [$inst getName]]
}

# Returns an instance's location in microns as text.
proc location_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  format "%.1f %.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Returns the register behind a gate's enable and the buffers between them, or the cell that drives it instead.
proc enable_source {gate} {
  set net [pin_net $gate GATE]
  for {set buffers 0} {$buffers < 16} {incr buffers} {
    set driver [net_driver $net]
    if {![llength $driver]} {
      return [list "" "no driver"]
    }
    set cell [lindex $driver 0]
    set master [$cell getMaster]
    if {[$master isSequential]} {
      return [list $cell $buffers]
    }
    if {![regexp {_(buf|dlygate\w*)_} [$master getName]]} {
      return [list "" "[timer_name $cell] ([$master getName])"]
    }
    set net [pin_net $cell A]
  }
  list "" "over 16 buffers"
}

# Writes the trunk from the port through the H to the taps, with the arrival at each stage's output.
proc write_trunk_route {out} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stages {}
  set root [clock_root_mux core_clk]
  lappend stages [list root $root [$root getName]]
  for {set index 1} {[set inst [$block findInst clock_trunk_$index]] ne "NULL"} {incr index} {
    lappend stages [list "trunk $index" $inst clock_trunk_$index]
  }
  foreach {name cell} {centre clock_centre "arm west" clock_arm_west "node west" clock_node_west \
    "arm east" clock_arm_east "node east" clock_node_east "tap 0" clock_tap_0 "tap 1" clock_tap_1 \
    "tap 2" clock_tap_2 "tap 3" clock_tap_3 "tap centre" clock_tap_centre "tap capture" clock_tap_capture} {
    lappend stages [list $name [$block findInst $cell] $cell]
  }

  set box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
  puts $out "Trunk from the core_clk port at [format "%.1f %.1f" [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}]], arrival at each stage's output"
  puts $out [format "%-12s %-28s %-16s %-18s %15s" stage cell master at "late/early"]
  foreach stage $stages {
    lassign $stage name inst cell
    if {$inst eq "NULL"} {
      puts $out [format "%-12s %-28s %-16s" $name $cell "not found"]
      continue
    }
    set pin [get_pins -of_objects [get_cells [timer_name $inst]] -filter "direction == output"]
    puts $out [format "%-12s %-28s %-16s %-18s %15s" $name [timer_name $inst] [[$inst getMaster] getName] \
      [location_of $inst] [join [clock_arrival $pin] /]]
  }
  puts $out ""
}

# Returns the flat timing figures of a region as text, or the word none where it has no sinks.
proc flat_figures {flat region clock} {
  if {![dict exists $flat "$region|$clock"]} {
    return [format "%6s %5s %8s %8s %8s %8s" none - - - - -]
  }
  set row [dict get $flat "$region|$clock"]
  format "%6s %5s %8.3f %8.3f %8.3f %8.3f" [dict get $row sinks] [dict get $row sram_pins] [dict get $row min_ns] \
    [dict get $row mean_ns] [dict get $row max_ns] [dict get $row skew_ns]
}

# Writes flat timing's insertion and skew of every region at this corner.
proc write_flat_regions {out flat} {
  puts $out "Insertion and skew by region, from flat timing, late arrival at the flop and SRAM clock pins, in ns"
  puts $out [format "%-22s %-9s %6s %5s %8s %8s %8s %8s" region clock sinks SRAM least mean greatest skew]
  foreach key [dict get $flat order] {
    lassign [split $key |] region clock
    puts $out [format "%-22s %-9s %s" $region $clock [flat_figures $flat $region $clock]]
  }
}

# Writes the plan: trunk, taps, gates, enable registers and latency per region.
# With flat timing's regions, the register figures are taken from them; without, from this
# layout alone with the partition's measured tree.
proc write_trunk_plan {file stage partition_tree {timing "slow corner late and fast corner early, wires as estimated at this stage"} \
  {suffix ""} {flat {}}} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out "epc_top clock trunk plan, $stage"
  if {[dict size $flat]} {
    puts $out "Trunk, tap and gate latencies are from the routed top alone, with each partition as its timing view"
    puts $out "up to its clk pin, in ns from the clock port ($timing)."
    puts $out "Register latencies, skews and sink counts are from flat timing of both levels' routed netlists with"
    puts $out "their sign-off parasitics ([dict get $flat mode] mode, [dict get $flat corner] corner, late arrival),\
      read from [file tail [dict get $flat file]]."
  } else {
    puts $out "Latencies in ns from the core_clk port, $timing."
    puts $out "The partition's own tree is taken as its measured mean of $partition_tree ns."
    set pin [lindex [get_lib_pins */$::floorplan(partition_master)/clk] 0]
    set load [get_property $pin capacitance]
    if {$load > 0.1} {
      puts $out "The partition view has no clock tree yet (clk pin $load pF), so its registers are taken at"
      puts $out "the tap plus the planned gate delay of $::env(PLANNED_GATE_DELAY) ns, not at the gate output shown."
    }
  }
  puts $out ""
  write_trunk_route $out

  # Find each regional gate with the tap that it hangs from
  set regions {}
  foreach partition [instances_of $::floorplan(partition_master)] index {0 1 2 3} {
    lappend regions [list "pin $index" [gate_of $partition clk] [$block findInst clock_tap_$index] \
      "partition [$partition getName]" core_clk]
  }
  set sram [lindex [instances_of $::floorplan(sram_master)] 0]
  lappend regions [list capture [gate_of $sram B_CLK] [$block findInst clock_tap_capture] "capture core_clk" core_clk]
  if {[dict size $flat]} {
    lappend regions [list "capture tmu" [gate_of $sram A_CLK] [clock_root_mux tmu_clk] "capture tmu_clk" tmu_clk]
  }

  # List the taps, gates and enable registers
  puts $out [format "%-12s %-18s %-44s %-18s %-60s %s" region tap gate "gate at" "enable register" "enable at"]
  foreach region $regions {
    lassign $region name gate tap
    lassign [enable_source $gate] register detail
    if {$register eq ""} {
      set enable "not a register, driven by $detail"
      set enable_at -
    } else {
      set enable "[timer_name $register][expr {$detail ? " through $detail buffer[expr {$detail > 1 ? "s" : ""}]" : ""}]"
      set enable_at [location_of $register]
    }
    puts $out [format "%-12s %-18s %-44s %-18s %-60s %s" $name [location_of $tap] [timer_name $gate] \
      [location_of $gate] $enable $enable_at]
  }
  puts $out ""

  # Give each region's latency to its tap, its gate output and its registers
  if {[dict size $flat]} {
    puts $out "Latency by region: tap and gate output from the routed top alone, registers from flat timing"
    puts $out [format "%-12s %-9s %6s %15s %15s %6s %5s %8s %8s %8s %8s" region clock stages "tap late/early" \
      "gate late/early" sinks SRAM least mean greatest skew]
  } else {
    puts $out [format "%-12s %-9s %6s %15s %15s %8s" region clock stages "tap late/early" "gate late/early" regs]
  }
  foreach region $regions {
    lassign $region name gate tap flat_region clock
    set gate_name [timer_name $gate]
    set at_tap [join [clock_arrival [get_pins $gate_name/CLK]] /]
    set at_gate [join [gate_arrival $gate_name] /]
    set stages [stages_to_root [pin_net $gate CLK]]
    if {[dict size $flat]} {
      puts $out [format "%-12s %-9s %6d %15s %15s %s" $name $clock $stages $at_tap $at_gate \
        [flat_figures $flat $flat_region $clock]]
    } else {
      puts $out [format "%-12s %-9s %6d %15s %15s %8s" $name $clock $stages $at_tap $at_gate \
        [lindex [register_spread [pin_net $gate GCLK]] 3]]
    }
  }
  puts $out ""
  if {[dict size $flat]} {
    write_flat_regions $out $flat
    close $out
    puts "Trunk plan: wrote $file"
    return
  }

  # Compare each region's own registers with its partition
  puts $out [format "%-8s %10s %10s %26s %10s" region partition "top mean" "top least/greatest (count)" difference]
  set capture [lindex $regions 4]
  foreach region [lrange $regions 0 3] index {0 1 2 3} {
    lassign $region name gate
    set partition_late [format %.3f [partition_latency $gate]]
    set roots [tap_roots $index]
    if {![llength $roots]} {
      puts $out [format "%-8s %10s %10s %26s %10s" $name $partition_late - "no own registers" -]
      continue
    }
    lassign [register_spread $roots] mean least greatest count
    set difference [expr {$mean eq "-" || $partition_late eq "-" ? "-" : [format %+.3f [expr {$mean - $partition_late}]]}]
    puts $out [format "%-8s %10s %10s %26s %10s" $name $partition_late $mean "$least/$greatest ($count)" $difference]
  }
  set roots [tap_roots centre]
  if {[llength $roots]} {
    set partition_late [format %.3f [partition_latency [lindex $regions 1 1]]]
    lassign [register_spread $roots] mean least greatest count
    set difference [expr {$mean eq "-" ? "-" : [format %+.3f [expr {$mean - $partition_late}]]}]
    puts $out [format "%-8s %10s %10s %26s %10s" centre $partition_late $mean "$least/$greatest ($count)" $difference]
  }
  lassign $capture name gate
  set partition_late [format %.3f [partition_latency [gate_of [lindex [instances_of $::floorplan(partition_master)] 3] clk]]]
  lassign [register_spread [list [pin_net $gate GCLK]]] mean least greatest count
  set difference [expr {$mean eq "-" ? "-" : [format %+.3f [expr {$mean - $partition_late}]]}]
  puts $out [format "%-8s %10s %10s %26s %10s" $name $partition_late $mean "$least/$greatest ($count)" $difference]
  set tree [partition_tree_figures $suffix]
  if {[dict size $tree]} {
    write_region_skew $out $tree
  }
  close $out
  puts "Trunk plan: wrote $file"
}
