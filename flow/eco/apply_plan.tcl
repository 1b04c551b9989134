# Rewire spare cells of the routed top by the ECO plan

# The caller sets ECO_START (routed database), ECO_PLAN (instance, pin, net),
# ECO_DB and ECO_DEF (outputs) and ECO_NETS (the changed nets, one a line).
read_db $::env(ECO_START)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Read the plan
set plan {}
set handle [open $::env(ECO_PLAN)]
gets $handle header
if {$header ne "instance\tpin\tnet"} {
  error "apply_plan: unexpected header '$header' in $::env(ECO_PLAN)"
}
while {[gets $handle line] >= 0} {
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 3} {
    error "apply_plan: unparsed line '$line'"
  }
  lappend plan $fields
}
close $handle
puts "apply_plan: [llength $plan] connections"

# Make each connection, noting the nets that lose or gain a pin
set touched [dict create]
foreach step $plan {
  lassign $step instance_name pin_name net_name
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "apply_plan: no instance $instance_name"
  }
  set iterm [$instance findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "apply_plan: $instance_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "apply_plan: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    puts "apply_plan: new net $net_name"
  }
  $instance setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      error "apply_plan: $instance_name/$pin_name is already on $net_name"
    }
    $old setDoNotTouch 0
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Take the wiring off every touched net, and drop nets left without pins
set changed {}
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    error "apply_plan: net $net_name is left without pins"
  }
  lappend changed $net_name
}
if {[llength [$block getInsts]] != $cells_before} {
  error "apply_plan: instance count changed"
}

# Write the database, its DEF and the list
set handle [open $::env(ECO_NETS) w]
puts $handle [join $changed "\n"]
close $handle
puts "apply_plan: [llength $changed] changed nets"
write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
