# Top level before global routing

source $::env(EPC_TOP_NUMBERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_y [expr {round(($::floorplan(partition_y) - $::floorplan(partition_halo) - 3.78) * $dbu)}]
set ::diode_count 0

# Set the routing layers and their adjustments again for this stage
source $::env(EPC_TOP_FLOW)/route_layers.tcl

# Adds an antenna diode on a net, placed at x y for the legaliser to settle.
proc add_diode {net x y label} {
  upvar 1 block block diode_master diode_master
  set name "partition_antenna_[string map {. _ [ _ ] _ / _ \\ {}} $label]"
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diode_count
}

# Protect the partitions' edges
# The partition's abstract carries no antenna values, so a long top wire into one of
# its inputs, or from one of its outputs into a top gate, is not repaired by the
# router. A diode beside each such pin bounds the ratio whatever the wire.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::floorplan(partition_master)} {
    continue
  }
  set before $::diode_count
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] $diode_y \
        "[$inst getName]_[[$iterm getMTerm] getName]"
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [[$cell getMaster] isBlock]} {
          continue
        }
        lassign [$cell getLocation] x y
        add_diode $net $x $y "[$cell getName]_[[$load getMTerm] getName]"
      }
    }
  }
  puts "Antennas: [expr {$::diode_count - $before}] diodes at the pins of [$inst getName]"
}

# Connect the diodes' supplies and legalise them
global_connect
detailed_placement
check_placement -verbose
puts "Antennas: $::diode_count diodes placed beside the partitions' pins and the gates that they drive"
