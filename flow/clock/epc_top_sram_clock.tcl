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
