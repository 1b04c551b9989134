# Vernier clock group

source $::env(EPC_SCRIPTS)/clock_trace.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set leaf_master [$db findMaster sg13g2_buf_4]
set leaf_size 7
set group_reach 100

# Remove a clock buffer whose output drives nothing, and so on up the tree
proc prune_clock_net {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq ""} return
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set parent [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$parent eq "NULL"} return
    set net $parent
  }
}

# Place a new cell at a point given in database units
proc place_cell {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Find the vernier registers that stand together at the north edge
# A register that placement pulled far from the others keeps its place in the
# tree, since a leaf wire to it would cost more skew than the group saves.
set all_vernier [vernier_flops $block]
if {[llength $all_vernier] == 0} {
  utl::error FLW 951 "No vernier register found from the vern_ ports"
}
set xs [lsort -integer [lmap flop $all_vernier {lindex [center $flop] 0}]]
set ys [lsort -integer [lmap flop $all_vernier {lindex [center $flop] 1}]]
set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
set reach [expr {$group_reach * $micron}]
set flops {}
foreach flop $all_vernier {
  lassign [center $flop] x y
  if {abs($x - $middle_x) + abs($y - $middle_y) <= $reach} {
    lappend flops $flop
  } else {
    puts "Vernier clock: [$flop getName] lies over $group_reach um from the others and stays on its leaf"
  }
}
report_group "vernier registers as built" $all_vernier

# List the nets above the first register's leaf, which may feed the group
set candidates {}
set net [[[lindex $flops 0] findITerm CLK] getNet]
for {set level 0} {$level < 8} {incr level} {
  set driver [net_driver $net]
  if {$driver eq ""} break
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if {$input eq "NULL"} break
  set net [$input getNet]
  if {[clock_arrival [get_pins [$inst getName]/A]] ne ""} {
    lappend candidates $net
  }
}

# Give the vernier registers leaves of their own under one group buffer
# The tree builder spreads them over leaves that they share with other
# registers. A buffer of their own placed before the tree holds the whole tree
# to plain buffers and costs 0.8 ns of latency, so the group is built here.
set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [center $flop] 0] $flop}]]
set group [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] vernier_group_buffer]
set group_net [odb::dbNet_create $block vernier_group_clock]
$group_net setSigType CLOCK
[$group findITerm X] connect $group_net
set old_nets {}
set leaf 0
set group_x 0
set group_y 0
for {set first 0} {$first < [llength $by_x]} {incr first $leaf_size} {
  set members [lmap item [lrange $by_x $first [expr {$first + $leaf_size - 1}]] {lindex $item 1}]
  set buffer [odb::dbInst_create $block $leaf_master vernier_leaf_buffer_$leaf]
  set leaf_net [odb::dbNet_create $block vernier_leaf_clock_$leaf]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $group_net
  [$buffer findITerm X] connect $leaf_net
  set x 0
  set y 0
  foreach flop $members {
    set clock_pin [$flop findITerm CLK]
    lappend old_nets [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    lassign [center $flop] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  place_cell $buffer $x $y
  set group_x [expr {$group_x + $x}]
  set group_y [expr {$group_y + $y}]
  incr leaf
}
place_cell $group [expr {$group_x / $leaf}] [expr {$group_y / $leaf}]
foreach net [lsort -unique $old_nets] {
  prune_clock_net $net
}

# Feed the group from the net, and drive it with the buffer size, that give all
# vernier registers the least spread
set input [$group findITerm A]
set best ""
set best_spread 1e9
foreach size {2 4 8} {
  $group swapMaster [$db findMaster sg13g2_buf_$size]
  foreach net $candidates {
    if {[catch {$net getName}] || [llength [$net getITerms]] >= 9} continue
    $input connect $net
    estimate_parasitics -placement
    set times [clock_times $all_vernier]
    $input disconnect
    if {[llength $times] == 0} continue
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    if {$spread < $best_spread} {
      set best $net
      set best_size $size
      set best_spread $spread
    }
  }
}
if {$best eq ""} {
  utl::error FLW 952 "No clock net above the vernier registers has room for their group buffer"
}
$group swapMaster [$db findMaster sg13g2_buf_$best_size]
$input connect $best
estimate_parasitics -placement
puts [format "Vernier clock: %d registers on %d leaves under vernier_group_buffer (sg13g2_buf_%d), fed from %s" \
  [llength $flops] $leaf $best_size [$best getName]]
report_group "vernier registers in their group" $flops
report_group "vernier registers" $all_vernier
