# SRAM clock taps

source $::env(EPC_SCRIPTS)/clock_trace.tcl
set block [ord::get_db_block]
set ::sram_tap_min 0.3
set ::sram_tap_max 0.8
set ::sram_tap_aim 0.48

# Aim below the routed window of 0.2 to 0.3 ns
# Routing lengthened the leads by 0.05 and 0.09 ns over this estimate in
# release 2.2 (0.300 to 0.348 ns and 0.218 to 0.309 ns), so the placed lead is
# held to 0.15 to 0.24 ns.
set ::sram_lead_min 0.15
set ::sram_lead_max 0.24

# Move each SRAM clock pin onto the branch of its read registers
# The tree builder clocks the SRAMs about 0.6 ns ahead of the registers that
# take their read data. The read path needs a lead of 0.2 to 0.3 ns at 6.25 ns,
# which the address and enable side pays, and the SRAM clock pins count in the
# block's skew. Each clock pin gets a buffer of its own, fed from a net of that
# branch, by that net's driver. Taps and buffer sizes are tried in turn, nearest
# the aim first, until the lead lands within the window at the placement estimate.
proc place_sram_clock {sram} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set readers [read_flops $sram]
  set mean [mean_arrival $readers]
  if {$mean eq ""} {
    utl::error FLW 960 "[$sram getName] has no clocked read register"
  }

  # List the taps on the read registers' branches
  set taps {}
  foreach flop $readers {
    set net [[$flop findITerm CLK] getNet]
    for {set level 0} {$level < 6} {incr level} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      set time [clock_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]]]
      if {$time ne "" && [llength [$net getITerms]] < 8 && $mean - $time >= $::sram_tap_min && $mean - $time <= $::sram_tap_max} {
        dict set taps [$net getName] [list $net $inst [expr {abs($mean - $time - $::sram_tap_aim)}]]
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  set taps [lsort -real -index 2 [dict values $taps]]
  if {![llength $taps]} {
    utl::error FLW 961 "No net leads the read registers of [$sram getName] by $::sram_tap_min to $::sram_tap_max ns"
  }

  # Try each tap and buffer size until the lead fits
  set clock_pin [$sram findITerm A_CLK]
  set old [$clock_pin getNet]
  set old_name [$old getName]
  set old_driver [net_driver $old]
  set placed 0
  foreach tap $taps {
    lassign $tap net driver gap
    lassign [center $driver] x y
    foreach cell {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_1} {
      $clock_pin disconnect
      $clock_pin connect $net
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [$sram getName]/A_CLK] \
        -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name sram_clock_buffer -net_name sram_clock]
      estimate_parasitics -placement
      set lead [expr {$mean - [clock_arrival [get_pins [$sram getName]/A_CLK]]}]
      puts [format "SRAM clock: %s on %s behind %s gives a lead of %.3f ns" [$sram getName] [$net getName] $cell $lead]
      if {$lead >= $::sram_lead_min && $lead <= $::sram_lead_max} {
        set placed 1
        break
      }

      # Take the trial buffer out again
      set buffer_inst [$block findInst [get_full_name $buffer]]
      set buffer_net [$clock_pin getNet]
      $clock_pin disconnect
      odb::dbInst_destroy $buffer_inst
      odb::dbNet_destroy $buffer_net
      $clock_pin connect $old
    }
    if {$placed} break
  }
  if {!$placed} {
    utl::error FLW 963 "No tap gives [$sram getName] a lead of $::sram_lead_min to $::sram_lead_max ns"
  }

  lappend ::sram_orphan_nets $old_name
  set ::sram_clocks([$sram getName]) $mean
  puts [format "SRAM clock: %s moved from %s to %s" [$sram getName] $old_name [$net getName]]
}

# Return the SRAMs whose lead lies outside the window
proc sram_leads_outside {} {
  estimate_parasitics -placement
  set outside {}
  foreach {name mean} [array get ::sram_clocks] {
    set lead [expr {$mean - [clock_arrival [get_pins $name/A_CLK]]}]
    puts [format "SRAM clock: %s leads its read registers by %.3f ns" $name $lead]
    if {$lead < $::sram_lead_min || $lead > $::sram_lead_max} {
      lappend outside [list $name $lead]
    }
  }
  return $outside
}

# Drop the tree cells left without loads
proc drop_orphans {} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $::sram_orphan_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set driver [net_driver $net]
      if {$driver ne ""} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
      }
    }
  }
  set ::sram_orphan_nets {}
}

# Place every SRAM clock, then place again any that its neighbour's move pushed out
# Dropping the emptied leaf cells changes the load on the branches above, so a
# lead placed first can move out of the window when the second SRAM is placed.
set ::sram_orphan_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    place_sram_clock $inst
  }
}
drop_orphans
foreach entry [sram_leads_outside] {
  place_sram_clock [$block findInst [lindex $entry 0]]
}
drop_orphans

# Check the lead of each SRAM clock
foreach entry [sram_leads_outside] {
  lassign $entry name lead
  utl::error FLW 962 "The clock of $name leads its read registers by $lead ns, outside $::sram_lead_min to $::sram_lead_max ns"
}
