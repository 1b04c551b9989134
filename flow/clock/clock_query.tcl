# Clock structure queries

# Returns the net on a port.
proc clock_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Clock: no port $name"
  }
  $bterm getNet
}

# Returns the instance and pin that drive a net, or an empty list.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

# Returns the instances whose given input pin is on the net.
proc net_readers {net {pin ""}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# Returns the net on an instance pin.
proc pin_net {inst pin} {
  [$inst findITerm $pin] getNet
}

# Returns the instances of a master, in name order.
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# Returns the clock multiplexer whose functional input is on the port.
proc clock_root_mux {port} {
  foreach inst [net_readers [clock_port_net $port] A0] {
    if {[string match *mux2* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "Clock: no clock multiplexer reads $port"
}

# Returns the clock gate that drives an instance pin, through the buffers of a tree.
proc gate_of {inst pin} {
  set net [pin_net $inst $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {![llength $driver]} {
      break
    }
    set cell [lindex $driver 0]
    set master [[$cell getMaster] getName]
    if {[string match *slgcp* $master]} {
      return $cell
    }
    if {![regexp {_(buf|inv)_} $master]} {
      break
    }
    set net [pin_net $cell A]
  }
  error "Clock: [$inst getName]/$pin is not driven by a clock gate"
}

# Returns the register that drives a gate's enable, or an empty string.
proc enable_register {gate} {
  set driver [net_driver [pin_net $gate GATE]]
  if {[llength $driver] && [[[lindex $driver 0] getMaster] isSequential]} {
    return [lindex $driver 0]
  }
  return ""
}

# Returns the centre of an instance pin in microns.
proc pin_centre {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Places an instance on the row and site grid with its centre near x and its bottom at y, and fixes it.
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] origin_x origin_y
    set box [$row getBBox]
    if {$x * $dbu < [$box xMin] || $x * $dbu > [$box xMax]} {
      continue
    }
    set distance [expr {abs($origin_y - $y * $dbu)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "Clock: no row under $x $y for [$inst getName]"
  }
  set row [lindex $best 1]
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set left [expr {round(($x * $dbu - $width / 2.0 - $origin_x) / $site_width) * $site_width + $origin_x}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $origin_y
  $inst setPlacementStatus FIRM
  return [list [expr {$left / double($dbu)}] [expr {$origin_y / double($dbu)}]]
}
