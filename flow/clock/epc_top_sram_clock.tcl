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

# Delay the leaf of the capture read data registers
# B_DOUT reaches the pop_data registers 5.3 to 5.6 ns after B_CLK at the slow
# corner, which leaves nothing at 6.25 ns. B_CLK cannot lead instead, because its
# read enable comes from address bits registered under partition 0, 2.1 mm away.
# The pop_data registers therefore take a leaf of their own, behind buffers that
# delay it by 0.35 to 0.5 ns, which their path into the response queue pays.
set lag_min 0.35
set lag_max 0.5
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

# Add one buffer at a time ahead of the readers until their lag fits
estimate_parasitics -placement
set clock_pin [get_pins [get_full_name [get_cells [$sram getName]]]/B_CLK]
for {set stage 0} {$stage <= 6} {incr stage} {
  set times [lmap pin $reader_pins { lindex [clock_arrival [get_pins $pin]] 0 }]
  set lag [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [lindex [clock_arrival $clock_pin] 0]}]
  puts [format "SRAM clock: %d read data registers of %s lag B_CLK by %.3f ns after %d buffers" \
    [llength $readers] [$sram getName] $lag $stage]
  if {$lag >= $lag_min || $stage == 6} {
    break
  }
  set leaves {}
  foreach reader $readers {
    dict lappend leaves [[[$reader findITerm CLK] getNet] getName] "[get_full_name [get_cells [$reader getName]]]/CLK"
  }
  dict for {leaf pins} $leaves {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pins] -buffer_name capture_read_delay \
      -net_name capture_read_delay
  }
  estimate_parasitics -placement
}
if {$lag < $lag_min || $lag > $lag_max} {
  error [format "SRAM clock: the read data registers of %s lag B_CLK by %.3f ns, outside %.2f to %.2f ns" \
    [$sram getName] $lag $lag_min $lag_max]
}
