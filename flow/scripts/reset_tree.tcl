# Reset tree

set block [ord::get_db_block]

# Find the net behind the reset port and its input buffer
set root [[$block findBTerm $::env(EPC_RESET_PORT)] getNet]
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set root [[$inst findITerm X] getNet]
  }
}

# Take down the buffers that synthesis put on the reset
# Synthesis builds the reset's fanout tree before placement, so one branch can
# serve flops at both ends of the partition: at 6.25 ns the recovery path to the
# vernier registers ran through 14 buffers. The leaves go back onto the root net,
# and the repair that follows builds the tree again by place.
set nets [list $root]
set buffers {}
set leaves {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend nets [[$inst findITerm X] getNet]
    } elseif {$net ne $root} {
      lappend leaves $iterm
    }
  }
}
foreach iterm $leaves {
  $iterm disconnect
  $iterm connect $root
}
foreach inst $buffers {
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts [format "Reset tree: %d buffers of synthesis removed" [llength $buffers]]
