# Capture SRAM write clock

source $::env(EPC_TOP_NUMBERS)
source $::env(EPC_CLOCK)/clock_query.tcl
set block [ord::get_db_block]

# Check that the write clock pin is a leaf of the write gate's tree
# A_CLK stays on the tree with the registers that drive the port, so that tmu_clk
# keeps one skew for every sink. The port's hold time of up to 0.9 ns at the slow
# corner is met by padding its inputs instead, for which the flow constraints give
# the pin a larger hold uncertainty.
set sram [lindex [instances_of $::floorplan(sram_master)] 0]
set gate [gate_of $sram A_CLK]
set leaf [pin_net $sram A_CLK]
set driver [lindex [net_driver $leaf] 0]
if {$driver eq $gate} {
  error "SRAM clock: [$sram getName]/A_CLK hangs on the output of [$gate getName], ahead of its registers"
}
set registers 0
foreach iterm [$leaf getITerms] {
  if {[[$iterm getInst] getMaster] ne [$sram getMaster] && [[[$iterm getInst] getMaster] isSequential]} {
    incr registers
  }
}
puts "SRAM clock: [$sram getName]/A_CLK on leaf [$leaf getName] of [$gate getName], driven by\
  [$driver getName], beside $registers registers"

# Lead the capture read data registers with B_CLK
# B_DOUT reaches the pop_data registers 5.3 to 5.6 ns after B_CLK at the slow
# corner, so B_CLK must lead their ordinary leaf by 0.2 to 0.35 ns. Routed leads
# came out about 0.1 ns above these estimates, so 0.15 to 0.25 ns is aimed at. The latency
# match pads the read gate's output up to the block's aim, B_CLK with it, so
# B_CLK is moved off its leaf to the chain's end, then up the chain one stage at
# a time, until it leads. A lead that is too large is taken back by a delay
# buffer ahead of B_CLK alone.
set lead_min 0.15
set lead_max 0.25
set readers {}
set pending {}
foreach iterm [$sram getITerms] {
  if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    lappend pending [$iterm getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {_(buf|inv)_} $name]} {
      lappend pending [pin_net $inst [expr {[string match *inv* $name] ? "Y" : "X"}]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend readers $inst
    }
  }
}
set readers [lsort -unique $readers]
if {![llength $readers]} {
  error "SRAM clock: [$sram getName] port B has no read data register"
}
set reader_pins [lmap reader $readers { get_full_name [get_pins [get_full_name [get_cells [$reader getName]]]/CLK] }]
set read_gate [gate_of $sram B_CLK]

# List the delay chain behind the read gate, from the gate's output down
set chain [list [pin_net $read_gate GCLK]]
while {1} {
  set next ""
  foreach iterm [[lindex $chain end] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clock_delay_* [$inst getName]]} {
      set next [pin_net $inst X]
    }
  }
  if {$next eq ""} {
    break
  }
  lappend chain $next
}
puts "SRAM clock: [expr {[llength $chain] - 1}] delay buffers behind [$read_gate getName]"

# Move B_CLK up the chain, then add one buffer at a time, until the lead fits
estimate_parasitics -placement
set clock_iterm [$sram findITerm B_CLK]
set step [llength $chain]
set clock_pin [get_pins [get_full_name [get_cells [$sram getName]]]/B_CLK]
for {set stage 0} {$stage <= 6} {incr stage} {
  set times [lmap pin $reader_pins { lindex [clock_arrival [get_pins $pin]] 0 }]
  set lead [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [lindex [clock_arrival $clock_pin] 0]}]
  puts [format "SRAM clock: B_CLK of %s leads its %d read data registers by %.3f ns after %d steps" \
    [$sram getName] [llength $readers] $lead $stage]
  if {($lead >= $lead_min && $lead <= $lead_max) || $stage == 6} {
    break
  }
  if {$lead > $lead_max} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin -buffer_name capture_read_clock_delay \
      -net_name capture_read_clock_delay
  } elseif {$step > 0} {
    incr step -1
    $clock_iterm disconnect
    $clock_iterm connect [lindex $chain $step]
    puts "SRAM clock: B_CLK moved to [[lindex $chain $step] getName]"
  } else {
    set leaves {}
    foreach reader $readers {
      dict lappend leaves [[[$reader findITerm CLK] getNet] getName] "[get_full_name [get_cells [$reader getName]]]/CLK"
    }
    dict for {leaf pins} $leaves {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pins] -buffer_name capture_read_delay \
        -net_name capture_read_delay
    }
  }
  estimate_parasitics -placement
}
if {$lead < $lead_min || $lead > $lead_max} {
  error [format "SRAM clock: B_CLK of %s leads its read data registers by %.3f ns, outside %.2f to %.2f ns" \
    [$sram getName] $lead $lead_min $lead_max]
}
