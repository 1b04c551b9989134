# Capture SRAM write clock

source $::env(EPC_TOP_NUMBERS)
source $::env(EPC_CLOCK)/clock_query.tcl
set block [ord::get_db_block]

# Hang the write clock pin on the write gate's own output
# The registers that drive the write port sit at the leaves behind the gate, and
# the port's hold time is 0.85 ns at the slow corner, which a leaf of the same
# depth missed after extraction. Clocked at the gate output, ahead of those
# leaves, the port turns that lead into hold margin, while setup into it keeps
# most of the 20 ns tmu_clk period.
set sram [lindex [instances_of $::floorplan(sram_master)] 0]
set gate [gate_of $sram A_CLK]
set gate_net [pin_net $gate GCLK]
set clock_pin [$sram findITerm A_CLK]
set old [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect $gate_net

# Drop the tree cells that the pin leaves without loads
set removed 0
set net $old
while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
  set driver [net_driver $net]
  if {![llength $driver]} {
    break
  }
  set cell [lindex $driver 0]
  if {![regexp {_(buf|inv)_} [[$cell getMaster] getName]]} {
    break
  }
  set input [pin_net $cell A]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  incr removed
  set net $input
}
puts "SRAM clock: [$sram getName]/A_CLK on [$gate_net getName] at the output of [$gate getName], $removed tree cells removed"
