# Clock tree queries

# Return the late arrival of the rising clock edge at a pin in the first scene
proc clock_arrival {pin} {
  set scene [lindex [sta::scenes] 0]
  with_output_to_variable text {report_arrival -scene [$scene name] -digits 4 $pin}
  if {[regexp {\(\S+ \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

# Follow a net back through buffers to the instance that drives it
proc net_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Follow a net forward through buffers to the flops that it reaches
proc net_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {_s?df} $master]} {
      lappend flops $inst
    } elseif {[regexp {_(buf|inv)_} $master]} {
      lappend flops {*}[net_flops [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]]
    }
  }
  return $flops
}

# Return the vernier registers, which drive the vern_ ports
proc vernier_flops {block} {
  set flops {}
  foreach bterm [$block getBTerms] {
    if {[string match vern_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      set source [net_source [$bterm getNet]]
      if {$source ne ""} {
        lappend flops $source
      }
    }
  }
  return [lsort -unique $flops]
}

# Return the flops that take an SRAM's read data
proc read_flops {sram} {
  set flops {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend flops {*}[net_flops [$iterm getNet]]
    }
  }
  return [lsort -unique $flops]
}

# Return the centre of an instance in database units
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the driver of a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the clock arrivals of a list of flops
proc clock_times {flops} {
  set times {}
  foreach flop $flops {
    set time [clock_arrival [get_pins [$flop getName]/CLK]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

# Return the mean clock arrival of a list of flops, or an empty string
proc mean_arrival {flops} {
  set times [clock_times $flops]
  if {[llength $times] == 0} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Print the spread of a group of flops and return their mean arrival
proc report_group {label flops} {
  set times [clock_times $flops]
  if {[llength $times] == 0} {
    puts "Clocks: $label has no clocked flop"
    return ""
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "Clocks: %-40s %4d flops, arrival %.3f to %.3f ns, mean %.3f, spread %.3f" \
    $label [llength $times] $low $high $mean [expr {$high - $low}]]
  return $mean
}
