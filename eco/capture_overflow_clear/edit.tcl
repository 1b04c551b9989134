# capture_overflow cleared by a write: netlist edit, placement and global route

set_thread_count $::env(NUM_CORES)

# Read the routed top of release 1.0
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(EPC_TOP_FLOW)/route_layers.tcl

set block [ord::get_db_block]
set db [ord::get_db]
puts "ECO: [llength [$block getInsts]] cells in [file tail $::env(ECO_START)]"

# Find each register of the RTL by its name, whatever suffix synthesis gave it
# The database escapes the brackets of bus bits.
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} {
    lappend registers([string map {\\\[ \[ \\\] \]} $register]) $inst
  }
}

proc register {name} {
  if {![info exists ::registers($name)] || [llength $::registers($name)] != 1} {
    utl::error ECO 1 "no single register $name in the start database"
  }
  return [lindex $::registers($name) 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 2 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error ECO 3 "[$net getName] has no driver"
}

proc expect_master {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    utl::error ECO 4 "[$inst getName] is a [[$inst getMaster] getName], not a $master"
  }
}

# Collect the nets of a cell's input cone, up to a depth
proc cone_nets {net depth} {
  set nets [list $net]
  if {$depth == 0} {
    return $nets
  }
  set cell [[driver $net] getInst]
  if {[[$cell getMaster] isSequential]} {
    return $nets
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets {*}[cone_nets [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $nets
}

# Find the released cells of the change
set overflow_flop [register u_capture.u_write.overflow]
set overflow_net [pin_net $overflow_flop Q]
set pending_net [pin_net [register u_capture.u_write.pending] Q]
set tmu_reset_net [pin_net [$block findInst u_tmu_reset_sync.u_bypass] X]
set core_reset_tmu_net [pin_net [$block findInst u_core_reset_tmu_sync.u_bypass] X]
set sync_flop [register u_capture.u_read.u_overflow_sync.sync_out]
set sync_net [pin_net $sync_flop Q]
set pointer_clear_flop [register u_capture.u_read.pointer_clear]
set pointer_clear_net [pin_net $pointer_clear_flop Q]
set reset_seen_net [pin_net $pointer_clear_flop D]
set data3_net [pin_net [register {g_lane[0].u_lane.t1_edges[3]}] Q]

# The old flag's next state: a NOR of the write side's pointer clear and an
# AOI of pending, full and the flag. Both cells are kept and serve the new
# sticky bit on core_clk, which has the same form.
set flag_nor [[driver [pin_net $overflow_flop D]] getInst]
expect_master $flag_nor sg13g2_nor2_1
set flag_aoi [[driver [pin_net $flag_nor B]] getInst]
expect_master $flag_aoi sg13g2_a21oi_1
if {[pin_net $flag_aoi B1] ne $overflow_net} {
  utl::error ECO 5 "[$flag_aoi getName] does not read the overflow flag"
}
if {[pin_net $flag_aoi A1] eq $pending_net} {
  set full_net [pin_net $flag_aoi A2]
} elseif {[pin_net $flag_aoi A2] eq $pending_net} {
  set full_net [pin_net $flag_aoi A1]
} else {
  utl::error ECO 6 "[$flag_aoi getName] does not read pending"
}

# The STATUS write strobe, inverted, is the one NAND output that the next
# state of every clearable STATUS bit reads
set shared {}
foreach bit {0 1 2} {
  set nets [lsort -unique [cone_nets [pin_net [register "u_config.status_sticky\[$bit\]"] D] 3]]
  if {$bit == 0} {
    set shared $nets
  } else {
    set shared [lmap net $shared {expr {$net in $nets ? $net : [continue]}}]
  }
}
set strobes {}
foreach net $shared {
  set cell [[driver $net] getInst]
  if {[string match sg13g2_nand2_* [[$cell getMaster] getName]]} {
    lappend strobes $net
  }
}
if {[llength $strobes] != 1} {
  utl::error ECO 7 "[llength $strobes] candidates for the STATUS write strobe"
}
set status_write_n_net [lindex $strobes 0]
puts "ECO: STATUS write strobe (inverted) is [$status_write_n_net getName], full is [$full_net getName]"

# Build the core side beside the reused gates, next to the synchroniser's
# first stage and the read side's pointer clear, which read the same resets
lassign [$flag_aoi getLocation] anchor_x anchor_y

proc distance {inst} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - $::anchor_x) + abs($y - $::anchor_y)}]
}

# Take the clock net of the nearest capture read register with room for two sinks
set clock_net {}
foreach flop [list [register u_capture.u_read.u_overflow_sync.first_stage] $sync_flop $pointer_clear_flop] {
  set net [pin_net $flop CLK]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  if {$sinks + 2 <= 8 && ($clock_net eq {} || [distance $flop] < $clock_distance)} {
    set clock_net $net
    set clock_distance [distance $flop]
    set clock_sinks $sinks
  }
}
if {$clock_net eq {}} {
  utl::error ECO 8 "no clock net of the capture read registers has room for two more sinks"
}
puts "ECO: new flops on [$clock_net getName], which has $clock_sinks sinks"

# Lock every released cell but the fillers, so that only new cells are placed
set released {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  lappend released $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# Open the session of edits
follow_edits

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

# Makes a cell at a given place, or else near the cells that it connects to.
proc new_cell {master name connections {place {}}} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set x 0
  set y 0
  set count 0
  foreach {pin net} $connections {
    connect $inst $pin $net
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [$other isPlaced]} {
        lassign [$other getLocation] cx cy
        incr x $cx
        incr y $cy
        incr count
      }
    }
  }
  if {$place ne {}} {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  } elseif {$count} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  lappend ::added $name
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set added {}

# Turn the write side's flag into a drop toggle
# Only the tmu reset clears it, and it holds while the core reset is seen on
# this side, since full is not judged then.
$overflow_net rename u_capture.u_write.overflow_toggle
set drop_n [new_net u_capture.u_write.drop_n]
set toggle_next [new_net u_capture.u_write.toggle_next]
set toggle_d [new_net u_capture.u_write.toggle_d]
new_cell sg13g2_nand3_1 u_capture.u_write.eco_drop \
  [list A $pending_net B $full_net C $core_reset_tmu_net Y $drop_n]
new_cell sg13g2_xnor2_1 u_capture.u_write.eco_toggle_next \
  [list A $overflow_net B $drop_n Y $toggle_next]
new_cell sg13g2_and2_1 u_capture.u_write.eco_toggle_reset \
  [list A $toggle_next B $tmu_reset_net X $toggle_d]
set sticky_d [pin_net $overflow_flop D]
connect $overflow_flop D $toggle_d

# Add the edge detector and the sticky bit on core_clk, both scan flops
set tie [new_net u_capture.u_read.tie_high]
set seen [new_net u_capture.u_read.toggle_seen]
set sticky [new_net u_capture.u_read.overflow]
set same [new_net u_capture.u_read.toggle_same]
set event [new_net u_capture.u_read.overflow_event]
set clear_n [new_net u_config.overflow_clear_n]
set scan_enable [pin_net $pointer_clear_flop SCE]
set anchor [list $anchor_x $anchor_y]
new_cell sg13g2_tiehi u_capture.u_read.eco_tie [list L_HI $tie] $anchor
new_cell sg13g2_sdfrbpq_1 {u_capture.u_read.toggle_seen$_DFF_P_} \
  [list CLK $clock_net D $sync_net RESET_B $tie SCE $scan_enable SCD $pointer_clear_net Q $seen] $anchor
new_cell sg13g2_xnor2_1 u_capture.u_read.eco_toggle_same \
  [list A $sync_net B $seen Y $same] $anchor
new_cell sg13g2_nor2_1 u_capture.u_read.eco_overflow_event \
  [list A $same B $pointer_clear_net Y $event] $anchor

# The sticky bit drives the STATUS read and the chain beside the synchroniser's
# last stage, several hundred microns west, so it takes the stronger flop.
new_cell sg13g2_sdfrbpq_2 {u_capture.u_read.overflow$_DFF_P_} \
  [list CLK $clock_net D $sticky_d RESET_B $tie SCE $scan_enable SCD $seen Q $sticky] $anchor

# The clear is formed at the STATUS write strobe and driven east to the sticky bit
set strobe_cell [[driver $status_write_n_net] getInst]
new_cell sg13g2_nand2b_2 u_config.eco_overflow_clear \
  [list A_N $status_write_n_net B $data3_net Y $clear_n] [$strobe_cell getLocation]

# Reuse the old flag's cells for the sticky bit: set wins over clear, either reset clears
connect $flag_aoi A1 $sticky
connect $flag_aoi A2 $clear_n
connect $flag_aoi B1 $event
connect $flag_nor A $reset_seen_net

# Tell a scan path from a functional load: a scan input, or buffers that lead only to scan inputs
proc scan_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set cell [$iterm getInst]
  if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
    return 0
  }
  set loads 0
  foreach load [[pin_net $cell X] getITerms] {
    if {[$load isInputSignal]} {
      if {![scan_load $load]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# Returns the input pins on a net that were there before the edit, scan paths or functional loads.
proc released_loads {net scan} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $::added && [scan_load $iterm] == $scan} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Move the STATUS read from the synchroniser to the sticky bit
set reads [released_loads $sync_net 0]
if {[llength $reads] != 1} {
  utl::error ECO 9 "expected the STATUS read alone on the synchroniser, found [llength $reads] loads"
}
foreach iterm $reads {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $sticky
  puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now reads the sticky bit"
}

# Stitch the new flops into the chain after the pointer clear, the nearest chain flop on core_clk
set chain [released_loads $pointer_clear_net 1]
if {[llength $chain] != 1} {
  utl::error ECO 10 "expected one scan path from [$pointer_clear_flop getName], found [llength $chain]"
}
set chain [lindex $chain 0]
connect [$chain getInst] [[$chain getMTerm] getName] $sticky
puts "ECO: chain runs [$pointer_clear_flop getName], the detector, the sticky bit, [[$chain getInst] getName]"

global_connect
puts "ECO: added [llength $added] cells: [join $added {, }]"

# Place the new cells and route their nets globally
set result [follow_edits]
puts "ECO: follow_edits $result"
global_route -end_incremental

# Release the locks
foreach {inst status} $released {
  $inst setPlacementStatus $status
}
check_placement
write_db $::env(ECO_OUT)
puts "ECO: wrote [file tail $::env(ECO_OUT)]"
