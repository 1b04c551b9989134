# SRAM clock report

source [file join [file dirname [file normalize [info script]]] clock_trace.tcl]

# Return the late arrival of the rising clock edge at a pin, or an empty string
# This replaces the tree scripts' query, so that the report runs in the
# sign-off command's timer on its database and parasitics.
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || abs($late) > 1e6} {
    return ""
  }
  return $late
}
set_thread_count $::env(NUM_CORES)

# Read the layout with one corner's libraries
foreach lef $::env(SRAM_REPORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(SRAM_REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(SRAM_REPORT_ODB)
set corner $::env(SRAM_REPORT_CORNER)
set block [ord::get_db_block]

# Read the extracted wires, or estimate them from the placement
if {[info exists ::env(SRAM_REPORT_SPEF)] && $::env(SRAM_REPORT_SPEF) ne ""} {
  read_spef $::env(SRAM_REPORT_SPEF)
  set wires [file tail $::env(SRAM_REPORT_SPEF)]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimate"
}

# Propagate the clocks once the database holds a clock tree
# The constraints then count their port budgets from the mean register arrival,
# as at sign-off. Before the tree the clocks stay ideal and every arrival is 0.
set tree 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set tree 1
    break
  }
}
set ::clock_tree_built $tree
read_sdc $::env(SRAM_REPORT_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
puts "SRAM report: [file tail $::env(SRAM_REPORT_ODB)] at the $corner corner, wires from $wires,\
  clocks [expr {$tree ? "propagated" : "ideal"}]"

# Return whether a master only repeats its input, a buffer or an inverter
# Repairs buffer long nets with inverter pairs too, so a trace through buffers
# alone stops short of the registers.
proc is_repeater {master} {
  set name [$master getName]
  if {![info exists ::repeaters($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::repeaters($name) [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
  }
  return $::repeaters($name)
}

# Return the output terminal of an instance, or an empty string
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the registers whose D a net reaches through repeaters
proc data_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[is_repeater $master]} {
      set output [output_iterm $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend found {*}[data_registers [$output getNet]]
      }
    }
  }
  return $found
}

# Return the register that drives a net through repeaters, or an empty string
proc source_register {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    if {![is_repeater $master]} {
      return ""
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# Return the connected terminals of a macro whose pin names match a pattern
proc macro_iterms {sram pattern} {
  set found {}
  foreach iterm [$sram getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

# Return whether a net holds a constant, from a tie cell or from no driver at all
proc is_constant {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return [expr {[llength [$net getBTerms]] == 0}]
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

# Return the worst slack of the paths that the arguments select, or an empty string
# An empty pin list would select every path of the design, so it returns at once.
proc worst_slack_of {delay key pins} {
  if {![llength $pins]} {
    return ""
  }
  set worst ""
  foreach end [find_timing_paths $key $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Print a time in ns, or none where it is missing
proc figure {value} {
  if {$value eq ""} {
    return none
  }
  format %.3f $value
}

# Find the SRAMs
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match RM_IHPSG13* [$master getName]]} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] { lindex $entry 1 }]
set failures {}
if {![llength $srams]} {
  lappend failures "no SRAM (RM_IHPSG13*) in [$block getName]"
}
puts "SRAM report: [llength $srams] SRAMs in [$block getName]"

set max_lead ""
if {[info exists ::env(SRAM_REPORT_MAX_LEAD)] && $::env(SRAM_REPORT_MAX_LEAD) ne ""} {
  set max_lead $::env(SRAM_REPORT_MAX_LEAD)
}

# Measure each clock port of each SRAM
set columns {corner instance master port role clock clock_pin_ns registers register_mean_ns register_min_ns
  register_max_ns lead_ns dout_setup_ns dout_hold_ns addr_setup_ns addr_hold_ns din_setup_ns din_hold_ns
  enable_setup_ns enable_hold_ns}
set rows {}
foreach sram $srams {
  set master [[$sram getMaster] getName]
  set cell [get_cells [$sram getName]]
  set name [get_full_name $cell]
  if {![llength [get_lib_cells -quiet */$master]]} {
    lappend failures "$name: no Liberty for $master"
    continue
  }
  set ports {}
  foreach mterm [[$sram getMaster] getMTerms] {
    if {[regexp {^([A-Z])_CLK$} [$mterm getName] -> port]} {
      lappend ports $port
    }
  }
  foreach port [lsort $ports] {

    # Tell a read port by its loaded read data or a live read enable
    set dout [macro_iterms $sram ${port}_DOUT*]
    set role write
    foreach iterm $dout {
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
        set role read
      }
    }
    foreach iterm [macro_iterms $sram ${port}_REN] {
      if {![is_constant [$iterm getNet]]} {
        set role read
      }
    }

    # Collect the read registers, or the registers that drive a write port's address and data
    set registers {}
    if {$role eq "read"} {
      foreach iterm $dout {
        lappend registers {*}[data_registers [$iterm getNet]]
      }
      if {![llength $registers]} {
        lappend failures "$name port $port: no read register"
      }
    } else {
      foreach iterm [concat [macro_iterms $sram ${port}_ADDR*] [macro_iterms $sram ${port}_DIN*]] {
        set source [source_register [$iterm getNet]]
        if {$source ne ""} {
          lappend registers $source
        }
      }
      if {![llength $registers]} {
        lappend failures "$name port $port: no register drives the address or data"
      }
    }
    set registers [lsort -unique $registers]

    # Take the clock arrivals at the macro and at its registers
    set clock_pin [get_pins -quiet $name/${port}_CLK]
    set clock_time ""
    set clock_name ""
    if {[llength $clock_pin]} {
      set clock_time [clock_arrival $clock_pin]
      set clock_name [join [lmap clock [get_property $clock_pin clocks] { get_name $clock }] ,]
    }
    if {$clock_name eq ""} {
      set clock_name none
    }
    if {$clock_time eq ""} {
      lappend failures "$name/${port}_CLK: no clock arrival"
    }
    set times {}
    set missing 0
    foreach register $registers {
      set time [clock_arrival [get_pins [$register getName]/CLK]]
      if {$time eq ""} {
        incr missing
      } else {
        lappend times $time
      }
    }
    if {$missing} {
      lappend failures "$name port $port: $missing of [llength $registers] registers have no clock arrival"
    }
    set mean ""
    set low ""
    set high ""
    set lead ""
    if {[llength $times]} {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      if {$clock_time ne ""} {
        set lead [expr {$mean - $clock_time}]
      }
    }
    if {$max_lead ne "" && [string match RM_IHPSG13_1P* $master] && $lead ne ""
        && ($lead < 0 || $lead > $max_lead)} {
      lappend failures [format "%s: lead %.3f ns outside 0 to %s ns" $name $lead $max_lead]
    }

    # Time read data, address, write data and enables, setup then hold
    set dout_pins [get_pins -quiet -filter "direction == output" $name/${port}_DOUT*]
    set addr_pins [get_pins -quiet $name/${port}_ADDR*]
    set din_pins [get_pins -quiet $name/${port}_DIN*]
    set enable_pins {}
    set untimed {}
    foreach pin {MEN REN WEN} {
      set found [get_pins -quiet $name/${port}_$pin]
      if {![llength $found]} continue
      if {[llength [find_timing_paths -to $found -path_delay min_max]]} {
        lappend enable_pins {*}$found
      } else {
        lappend untimed ${port}_$pin
      }
    }
    set slacks {}
    foreach {key pins} [list -through $dout_pins -to $addr_pins -to $din_pins -to $enable_pins] {
      lappend slacks [figure [worst_slack_of max $key $pins]] [figure [worst_slack_of min $key $pins]]
    }

    set row [list $corner $name $master $port $role $clock_name [figure $clock_time] [llength $registers] \
      [figure $mean] [figure $low] [figure $high] [figure $lead] {*}$slacks]
    lappend rows $row
    puts [format "SRAM report: %s port %s (%s, %s) clock pin %s ns, %d registers mean %s (%s to %s) ns, lead %s ns" \
      $name $port $role $clock_name [figure $clock_time] [llength $registers] [figure $mean] [figure $low] \
      [figure $high] [figure $lead]]
    puts [format "SRAM report: %s port %s setup/hold dout %s/%s addr %s/%s din %s/%s enable %s/%s ns" \
      $name $port {*}$slacks]
    if {[llength $untimed]} {
      puts "SRAM report: $name port $port has no timing path to [join $untimed {, }]"
    }
  }
}

# Write the table
file mkdir [file dirname $::env(SRAM_REPORT_OUT)]
set table [open $::env(SRAM_REPORT_OUT) w]
puts $table [join $columns \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
puts "SRAM report: [llength $rows] rows in $::env(SRAM_REPORT_OUT)"

# Fail on a missing macro, clock arrival or register
foreach failure $failures {
  puts "SRAM report: FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 980 "SRAM report found [llength $failures] problems"
}
