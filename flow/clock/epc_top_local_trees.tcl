# Top level local clock trees

source $::env(EPC_TOP_NUMBERS)
source $::env(EPC_CLOCK)/clock_query.tcl
set block [ord::get_db_block]

# Returns a net and the nets behind the gates and buffers that it drives.
proc nets_below {net} {
  set found [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *slgcp* $master]} {
        set output [pin_net $inst GCLK]
      } elseif {[regexp {_(buf|inv)_} $master]} {
        set output [pin_net $inst [expr {[string match *inv* $master] ? "Y" : "X"}]]
      } else {
        continue
      }
      if {$output ne "NULL" && $output ni $found} {
        lappend found $output
        lappend pending $output
      }
    }
  }
  return $found
}

# Returns a net name escaped for a name pattern.
proc escaped {net} {
  string map {[ \\[ ] \\]} [$net getName]
}

# List the roots at the taps and every net behind their gates
set tree_nets {}
foreach net [$block getNets] {
  if {[string match clock_local_*_clk [$net getName]] || [string match clock_direct_*_clk [$net getName]]} {
    lappend tree_nets {*}[nets_below $net]
  }
}

# Add the capture read side and the whole tmu root
set sram [lindex [instances_of $::floorplan(sram_master)] 0]
lappend tree_nets {*}[nets_below [pin_net [gate_of $sram B_CLK] GCLK]]
lappend tree_nets {*}[nets_below [pin_net [clock_root_mux tmu_clk] X]]
set names [lmap net $tree_nets { escaped $net }]
puts "Local trees: [llength $names] clock nets below the taps and the tmu root"

# Build the trees on those nets alone, so that the trunk stays as placed
# CTS_ARGS replaces the flow's own arguments, so the cluster size, spacing and
# cells are repeated here, and CTS_EXTRA_ARGS adds the tree builder's own options
# from the tool include.
set arguments [list -clk_nets $names -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST)]
if {[info exists ::env(CTS_EXTRA_ARGS)]} {
  lappend arguments {*}$::env(CTS_EXTRA_ARGS)
}
set ::env(CTS_ARGS) $arguments
puts "Local trees: leaves of $::env(CTS_CLUSTER_SIZE) sinks at most, cells up to $::env(CTS_BUF_DISTANCE) um apart,\
  further options: [lrange $arguments 8 end]"

# Free the spare flops for the tree builder
set ::spare_hold 0
source $::env(EPC_SCRIPTS)/spare_flops.tcl
