# Clock arrival report

source $::env(EPC_SCRIPTS)/clock_trace.tcl

set block [ord::get_db_block]

# Report all registers of core_clk
set all_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    lappend all_flops $inst
  }
}
report_group "all flops" $all_flops

# Report the vernier registers
report_group "vernier registers" [vernier_flops $block]

# Report each SRAM clock against the registers that take its read data
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set mean [report_group "[$inst getName] read registers" [read_flops $inst]]
  set clock [clock_arrival [get_pins [$inst getName]/A_CLK]]
  if {$mean ne "" && $clock ne ""} {
    puts [format "Clocks: %-40s clock at %.3f ns, %.3f ns ahead of its read registers" [$inst getName] $clock [expr {$mean - $clock}]]
  }
}
