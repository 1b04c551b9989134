# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL"} {
  utl::error FLW 910 "No scan_en port"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_term connect $enable_net
}

# Replace every flop by its mux-D twin of the same drive, under the same name
# swapMaster refuses a master with more pins, so the instance is made anew.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_df(rbpq?)_(\d+)$} $master -> kind drive]} {
    if {[regexp {^sg13g2_(df|dl)} $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster sg13g2_sdf${kind}_$drive]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "No scan twin for $master"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
  incr swapped
}
puts "Scan swap: $swapped flops now mux-D scan flops, scan enable on net [$enable_net getName]"
foreach name $kept {
  puts "Scan swap: left as it is: $name"
}
