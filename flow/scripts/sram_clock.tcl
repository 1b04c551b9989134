# SRAM clock taps

source $::env(EPC_SCRIPTS)/clock_trace.tcl
set block [ord::get_db_block]
set lead_limit 0.3
set tap_min 0.3
set tap_max 0.5
set tap_aim 0.4

# Move each SRAM clock pin onto the branch of its read registers
# The tree builder clocks the SRAMs about 0.6 ns ahead of the registers that
# take their read data, to help the read path. The SRAM clock pins count in the
# block's skew, so their lead is held to 0.3 ns. Each clock pin gets a buffer
# of its own, fed from the net of that branch whose arrival leads the registers
# by 0.3 to 0.5 ns. The buffer stands by that net's driver, so the register
# branch carries no long wire to the SRAM.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
foreach sram $srams {
  set readers [read_flops $sram]
  set mean [mean_arrival $readers]
  if {$mean eq ""} {
    utl::error FLW 960 "[$sram getName] has no clocked read register"
  }
  set best ""
  set best_gap 1e9
  foreach flop $readers {
    set net [[$flop findITerm CLK] getNet]
    for {set level 0} {$level < 6} {incr level} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      set time [clock_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]]]
      if {$time ne "" && [llength [$net getITerms]] < 8} {
        set gap [expr {abs($mean - $time - $tap_aim)}]
        if {$mean - $time >= $tap_min && $mean - $time <= $tap_max && $gap < $best_gap} {
          set best $net
          set best_gap $gap
          set best_driver $inst
        }
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "No net leads the read registers of [$sram getName] by $tap_min to $tap_max ns"
  }

  # Reconnect the clock pin through a buffer and drop a tree cell left without loads
  set clock_pin [$sram findITerm A_CLK]
  set old [$clock_pin getNet]
  set old_name [$old getName]
  $clock_pin disconnect
  $clock_pin connect $best
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  lassign [center $best_driver] x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$sram getName]/A_CLK] \
    -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name sram_clock_buffer -net_name sram_clock]
  set old_driver [net_driver $old]
  if {[llength [$old getITerms]] == 1 && $old_driver ne ""} {
    odb::dbInst_destroy [$old_driver getInst]
    odb::dbNet_destroy $old
  }
  set sram_clocks([$sram getName]) $mean
  puts [format "SRAM clock: %s moved from %s to %s behind %s" [$sram getName] $old_name [$best getName] [get_full_name $buffer]]
}

# Check the lead of each SRAM clock
estimate_parasitics -placement
foreach {name mean} [array get sram_clocks] {
  set lead [expr {$mean - [clock_arrival [get_pins $name/A_CLK]]}]
  puts [format "SRAM clock: %s leads its read registers by %.3f ns" $name $lead]
  if {$lead < 0 || $lead > $lead_limit} {
    utl::warn FLW 962 "The clock of $name leads its read registers by $lead ns, outside 0 to $lead_limit ns"
  }
}
