# Shared steps of the hand-off timing sessions

# Stop on any file that a session would source from the sign-off installation
rename source handoff_real_source
proc source {args} {
  set file [file normalize [lindex $args end]]
  if {[string match /opt/signoff/* $file] && ![info exists ::handoff_allow_signoff]} {
    error "Hand-off: refusing to source $file"
  }
  uplevel 1 [list handoff_real_source {*}$args]
}

# Returns whether a name matches any of the patterns
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Read the block, its parasitics and a mode's constraints as sign-off does
# The parasitics are read again after the constraints, because a constraint file
# that asks for an arrival leaves each net's reduced model behind.
proc read_block {sdc} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  if {[info exists ::env(HANDOFF_DEF)] && $::env(HANDOFF_DEF) ne ""} {
    foreach lef $::env(HANDOFF_LEFS) {
      read_lef $lef
    }
    read_def $::env(HANDOFF_DEF)
  } else {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::env(HANDOFF_TOP)
  }
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(HANDOFF_ROOT)
  read_sdc $sdc
  cd $here
  read_spef $::env(HANDOFF_SPEF)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# Write the worst slack of each path group and of each port, in ns
proc write_slacks {file} {
  set table [open $file w]
  puts $table [join {kind name setup_ns hold_ns} \t]
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set row [list group $group]
    foreach side {max min} {
      set worst 1e30
      foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -path_group [list $group]] {
        set worst [expr {min($worst, [$end slack] * 1e9)}]
      }
      lappend row [expr {$worst > 1e20 ? "INF" : [format %.6f $worst]}]
    }
    puts $table [join $row \t]
  }
  foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    if {[get_property $object direction] ni {input output bidirect}} {
      continue
    }
    puts $table [join [list port $port [get_property $object slack_max] [get_property $object slack_min]] \t]
  }
  close $table
  puts [format "Hand-off: worst setup slack %.4f ns, worst hold slack %.4f ns, table %s" \
    [sta::worst_slack -max] [sta::worst_slack -min] [file tail $file]]
}
