# SRAM clock leads on the global routes

source $::env(EPC_SCRIPTS)/clock_trace.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Choose again among the taps and buffer sizes with the global routes' wires
# The tree step chooses each SRAM's clock tap at the placement estimate, which
# prices the long clock wire to the SRAM pin at about four times the resistance
# of the Metal4 and Metal5 it is routed on. Its leads then came out up to
# 0.12 ns larger after routing, while the global routes' estimate was within
# 0.02 ns of the extracted lead. Every tap on the read registers' branches is
# tried again with buf_1 to buf_4. Of the leads within 0.2 to 0.3 ns, the one
# nearest 0.27 ns that keeps 0.40 ns of read slack is kept, else the one with
# the most read slack. The read slack floor covers the partition's setup margin
# of 0.358 ns and the estimate's error on the read data, up to 0.05 ns.
set ::trim_lead_min 0.2
set ::trim_lead_max 0.3
set ::trim_lead_aim 0.27
set ::trim_slack_floor 0.40
set ::trim_tap_min 0.3
set ::trim_tap_max 0.8
set ::trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

# Return the lead and the worst read data slack of an SRAM at the global routes' estimate
proc sram_read_figures {sram readers} {
  estimate_parasitics -global_routing
  set mean [mean_arrival $readers]
  set slack 1e9
  foreach pin [get_pins [$sram getName]/A_DOUT*] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  list [expr {$mean - [clock_arrival [get_pins [$sram getName]/A_CLK]]}] $slack
}

# Feed an SRAM's clock buffer from a tap net with a cell, and route the change
proc set_sram_clock {buffer net cell} {
  set master [[ord::get_db] findMaster $cell]
  global_route -start_incremental
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer swapMaster $master
  global_route -end_incremental
}

foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set name [$sram getName]
  set readers [read_flops $sram]
  estimate_parasitics -global_routing
  set mean [mean_arrival $readers]
  set buffer [[net_driver [[$sram findITerm A_CLK] getNet]] getInst]
  if {![string match sram_clock_buffer* [$buffer getName]]} {
    utl::error FLW 964 "$name has no SRAM clock buffer of the tree step"
  }
  set first_net [[$buffer findITerm A] getNet]
  set first_cell [[$buffer getMaster] getName]
  lassign [sram_read_figures $sram $readers] lead slack
  puts [format "SRAM trim: %s on %s behind %s, lead %.3f ns, read slack %.3f ns" $name [$first_net getName] \
    $first_cell $lead $slack]

  # List the taps on the read registers' branches
  set taps [dict create]
  foreach flop $readers {
    set net [[$flop findITerm CLK] getNet]
    for {set level 0} {$level < 6} {incr level} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      set time [clock_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]]]
      if {$time ne "" && [llength [$net getITerms]] < 8 && $mean - $time >= $::trim_tap_min
          && $mean - $time <= $::trim_tap_max} {
        dict set taps [$net getName] $net
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  dict set taps [$first_net getName] $first_net

  # Try every tap and size
  set best ""
  set best_rank ""
  dict for {net_name net} $taps {
    foreach cell $::trim_cells {
      set_sram_clock $buffer $net $cell
      lassign [sram_read_figures $sram $readers] lead slack
      puts [format "SRAM trim: %s on %s behind %s gives a lead of %.3f ns, read slack %.3f ns" $name $net_name \
        $cell $lead $slack]
      if {$lead < $::trim_lead_min || $lead > $::trim_lead_max} {
        continue
      }
      if {$slack >= $::trim_slack_floor} {
        set rank [list 0 [expr {abs($lead - $::trim_lead_aim)}]]
      } else {
        set rank [list 1 [expr {-$slack}]]
      }
      if {$best_rank eq "" || [lindex $rank 0] < [lindex $best_rank 0]
          || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
        set best [list $net $cell $lead $slack]
        set best_rank $rank
      }
    }
  }

  # Keep the best, or the tree step's choice when nothing lands in the window
  if {$best eq ""} {
    set_sram_clock $buffer $first_net $first_cell
    puts "SRAM trim: $name keeps its tap, since no tap lands within $::trim_lead_min to $::trim_lead_max ns"
    continue
  }
  lassign $best net cell lead slack
  set_sram_clock $buffer $net $cell
  puts [format "SRAM trim: %s on %s behind %s, lead %.3f ns, read slack %.3f ns" $name [$net getName] $cell \
    $lead $slack]
}

# Legalise the buffers whose size changed
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
