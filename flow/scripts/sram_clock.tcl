# SRAM clock taps

source $::env(EPC_SCRIPTS)/clock_trace.tcl
set block [ord::get_db_block]
set lead_min 0.2
set lead_max 0.3
set read_slack_floor 0.36
set tap_min 0.3
set tap_max 0.8
set tap_aim 0.48

# Move each SRAM clock pin onto the branch of its read registers
# The tree builder clocks the SRAMs about 0.6 ns ahead of the registers that
# take their read data. The read path needs a lead of 0.2 to 0.3 ns at 6.25 ns,
# which the address and enable side pays, and the SRAM clock pins count in the
# block's skew. Each clock pin gets a buffer of its own, fed from a net of that
# branch, by that net's driver. Every tap is tried with each buffer size at the
# placement estimate. Of those whose lead lands within the window, the least lead
# that leaves the read data read_slack_floor of setup slack is kept, else the
# best slack. The read data path is the partition's worst, and a weak buffer on
# a long wire slows the SRAM's clock to output by more than its extra lead gains.
# The floor holds the partition's sign-off setup margin of 0.358 ns, and a larger
# lead than needed only adds to the block's skew.
# The sizes stop at buf_4. The estimate prices the clock wire at 2.5 ohm per um, four
# times Metal4 and Metal5, so a strong buffer's long wire routed 0.1 ns faster
# than estimated and its lead came out at 0.41 ns.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Buffer an SRAM clock pin from a tap net and return the lead and read data slack it gives
proc try_tap {sram clock_pin net cell x y mean micron} {
  $clock_pin disconnect
  $clock_pin connect $net
  insert_buffer -buffer_cell $cell -load_pins [get_pins [$sram getName]/A_CLK] \
    -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name sram_clock_buffer -net_name sram_clock
  estimate_parasitics -placement
  set slack 1e9
  foreach pin [get_pins [$sram getName]/A_DOUT*] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  list [expr {$mean - [clock_arrival [get_pins [$sram getName]/A_CLK]]}] $slack
}

# Take a trial buffer out again and put the clock pin back on its old net
proc remove_trial {clock_pin old} {
  set buffer_net [$clock_pin getNet]
  set buffer_inst [[net_driver $buffer_net] getInst]
  $clock_pin disconnect
  odb::dbInst_destroy $buffer_inst
  odb::dbNet_destroy $buffer_net
  $clock_pin connect $old
}

foreach sram $srams {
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
      if {$time ne "" && [llength [$net getITerms]] < 8 && $mean - $time >= $tap_min && $mean - $time <= $tap_max} {
        dict set taps [$net getName] [list $net $inst [expr {abs($mean - $time - $tap_aim)}]]
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  set taps [lsort -real -index 2 [dict values $taps]]
  if {![llength $taps]} {
    utl::error FLW 961 "No net leads the read registers of [$sram getName] by $tap_min to $tap_max ns"
  }

  # Try each tap and buffer size, and keep the least lead with enough read slack
  set clock_pin [$sram findITerm A_CLK]
  set old [$clock_pin getNet]
  set old_name [$old getName]
  set old_driver [net_driver $old]
  set candidates {}
  foreach tap $taps {
    lassign $tap net driver gap
    lassign [center $driver] x y
    foreach cell {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
      lassign [try_tap $sram $clock_pin $net $cell $x $y $mean $micron] lead slack
      puts [format "SRAM clock: %s on %s behind %s gives a lead of %.3f ns, read slack %.3f ns" \
        [$sram getName] [$net getName] $cell $lead $slack]
      if {$lead >= $lead_min && $lead <= $lead_max} {
        lappend candidates [list $lead $slack $net $cell $x $y]
      }
      remove_trial $clock_pin $old
    }
  }
  if {![llength $candidates]} {
    utl::error FLW 963 "No tap gives [$sram getName] a lead of $lead_min to $lead_max ns"
  }
  set enough {}
  foreach candidate $candidates {
    if {[lindex $candidate 1] >= $read_slack_floor} {
      lappend enough $candidate
    }
  }
  set enough [lsort -real -index 0 $enough]
  if {[llength $enough]} {
    lassign [lindex $enough 0] lead slack net cell x y
  } else {
    lassign [lindex [lsort -real -decreasing -index 1 $candidates] 0] lead slack net cell x y
  }
  try_tap $sram $clock_pin $net $cell $x $y $mean $micron

  # Drop the tree cell left without loads
  if {[llength [$old getITerms]] == 1 && $old_driver ne ""} {
    odb::dbInst_destroy [$old_driver getInst]
    odb::dbNet_destroy $old
  }
  set sram_clocks([$sram getName]) $mean
  puts [format "SRAM clock: %s moved from %s to %s" [$sram getName] $old_name [$net getName]]
}

# Check the lead of each SRAM clock
estimate_parasitics -placement
foreach {name mean} [array get sram_clocks] {
  set lead [expr {$mean - [clock_arrival [get_pins $name/A_CLK]]}]
  puts [format "SRAM clock: %s leads its read registers by %.3f ns" $name $lead]
  if {$lead < $lead_min || $lead > $lead_max} {
    utl::error FLW 962 "The clock of $name leads its read registers by $lead ns, outside $lead_min to $lead_max ns"
  }
}
