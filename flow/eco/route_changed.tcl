# Routing of an ECO's changed nets

# Read the views and the scratch layout
# Every net but the changed ones is special in the scratch DEF, so neither
# router touches it. The nets are made special in DEF rather than in a
# database, because the router has been seen to crash on the latter.
file delete -force $::env(ECO_ROUTED_DEF)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
set reports $::env(ECO_REPORTS)
file mkdir $reports

# Check that the changed nets are the only ones left to route
set listed {}
set list_file [open $::env(ECO_NET_LIST)]
foreach line [split [read $list_file] "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "#*" $name]} {
    lappend listed $name
  }
}
close $list_file
set regular {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend regular [$net getName]
  }
}
if {[lsort -unique $listed] ne [lsort $regular]} {
  error "ECO route: the scratch layout's regular nets ([llength $regular]) are not the [llength $listed] listed nets"
}

# Lay the top's own tracks in place of the copies in the DEF
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(ECO_TRACKS)

# Route on the top's layers with its global route adjustments
source $::env(ECO_ROUTE_LAYERS)
set_thread_count $::env(ECO_THREADS)
set start [clock milliseconds]
global_route -guide_file $reports/route.guide -verbose
puts "ECO route: global route in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Route in detail, curing antennas in the metal alone
# ECO_ROUTE_ARGS holds the router's own options for that. A cure by a diode or
# a repeater would add a cell, which the count below catches.
set start [clock milliseconds]
detailed_route -output_drc $reports/route_drc.rpt -or_seed 0 -verbose 1 {*}$::env(ECO_ROUTE_ARGS)
set violations [drt::detailed_route_num_drvs]
puts "ECO route: detailed route in [expr {([clock milliseconds] - $start) / 1000.0}] s, $violations violations"
if {$violations != 0} {
  error "ECO route: $violations router violations left, see $reports/route_drc.rpt"
}
if {[llength [$block getInsts]] != $cells} {
  error "ECO route: the router changed the cell count from $cells to [llength [$block getInsts]]"
}

# Check each changed net's antenna ratios with the top's margin
# check_antennas judges against the rules alone, so the margin is applied to
# the ratios of its verbose report.
set margin $::env(EPC_ANTENNA_MARGIN)
set limit [expr {1.0 - $margin / 100.0}]
set worst_share 0.0
set worst_net ""
set failed {}
foreach name $listed {
  set report $reports/antenna_[regsub -all {[^A-Za-z0-9_.]} $name _].rpt
  set count [check_antennas -verbose -net $name -report_file $report]
  set ratio ""
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {Required ratio:\s+([0-9.]+)} $line -> required]} {
      if {$ratio ne "" && $required > 0} {
        set share [expr {$ratio / $required}]
        if {$share > $worst_share} {
          set worst_share $share
          set worst_net $name
        }
        if {$share > $limit && [lsearch -exact $failed $name] < 0} {
          lappend failed $name
        }
      }
      set ratio ""
    } elseif {[regexp {area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    }
  }
  close $handle
  if {$count > 0 && [lsearch -exact $failed $name] < 0} {
    lappend failed $name
  }
}
puts [format "ECO route: worst antenna ratio %.1f%% of its rule on %s, limit %.1f%%" \
  [expr {100.0 * $worst_share}] $worst_net [expr {100.0 * $limit}]]
if {[llength $failed] > 0} {
  error [format "ECO route: antenna ratios over %.1f%% of the rules on %s" [expr {100.0 - $margin}] [join $failed {, }]]
}

write_def $::env(ECO_ROUTED_DEF)
puts "ECO route: [llength $listed] nets routed, $violations violations"
