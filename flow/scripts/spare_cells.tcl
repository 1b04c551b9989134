# Spare cell groups

# The caller sets:
#   ::spare_count     groups to place, or 0 to add groups until ::spare_reach holds
#   ::spare_reach     largest row-to-group distance aimed at, in um (Manhattan)
#   ::spare_forced    groups at given places: {name x y clock_net} each, names other than gNN
#   ::spare_keepouts  boxes {x0 y0 x1 y1} in um that no group may touch
#   ::spare_rows_below  only rows below this y (um) are served and used
#   ::spare_clock     the net that the other groups' flops clock from

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells of a group, lower row then upper row
# Four tie-low cells, because the kit's Liberty limits every output to a fanout
# of 8 and the group has 28 inputs to hold low.
set ::spare_lower {sdfrbp_0 sg13g2_sdfrbp_1 sdfrbp_1 sg13g2_sdfrbp_1 buf sg13g2_buf_4 tiehi sg13g2_tiehi \
  tielo_0 sg13g2_tielo tielo_1 sg13g2_tielo}
set ::spare_upper {mux2 sg13g2_mux2_1 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 \
  nor2_1 sg13g2_nor2_1 inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 \
  xor2 sg13g2_xor2_1 tielo_2 sg13g2_tielo tielo_3 sg13g2_tielo}
set ::spare_low_ties {tielo_0 tielo_1 tielo_2 tielo_3}
set ::spare_tie_fanout 7

# Returns the width of a row of cells in database units.
proc spare_row_width {cells} {
  set width 0
  foreach {name master} $cells {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  return $width
}
set group_width [expr {max([spare_row_width $::spare_lower], [spare_row_width $::spare_upper])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_half_width [expr {$group_width / 2}]
set ::spare_half_height $row_height

# Returns true where a box touches a keep-out or a group already placed.
proc spare_blocked {x0 y0 x1 y1 taken} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach box $::spare_keepouts {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 * $dbu && $x1 > $a0 * $dbu && $y0 < $b1 * $dbu && $y1 > $b0 * $dbu} {
      return 1
    }
  }
  foreach box $taken {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
      return 1
    }
  }
  return 0
}

# Collect the rows served and the points along them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $::spare_rows_below * $dbu} {
    lappend rows $row
  }
}
set points {}
set step [expr {10 * $dbu}]
foreach row $rows {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
    lappend points [list $x $y]
  }
  lappend points [list [$box xMax] $y]
}

# Keep the places where a group's outline clears every keep-out
set candidates {}
foreach point $points {
  lassign $point x y
  set x0 [expr {$x - $group_width / 2}]
  set x1 [expr {$x + $group_width / 2}]
  if {![spare_blocked $x0 [expr {$y - $row_height}] $x1 [expr {$y + $row_height}] {}]} {
    lappend candidates $point
  }
}
puts "Spares: [llength $rows] rows, [llength $points] points 10 um apart, [llength $candidates] free for a group, groups [expr {$group_width / double($dbu)}] um wide in two rows"

# Returns the largest distance from the points to their nearest centre, and the point.
# Also returns how many points lie within 1 um of that distance.
# Distances are taken to a group's outline around its centre.
proc spare_farthest {points centres} {
  set worst -1
  set where {}
  set ties 0
  set close [expr {[[ord::get_db_block] getDbUnitsPerMicron]}]
  set half_width $::spare_half_width
  set half_height $::spare_half_height
  foreach point $points {
    lassign $point x y
    set near ""
    foreach centre $centres {
      set distance [expr {max(0, abs($x - [lindex $centre 0]) - $half_width) \
        + max(0, abs($y - [lindex $centre 1]) - $half_height)}]
      if {$near eq "" || $distance < $near} {
        set near $distance
      }
    }
    if {$near > $worst + $close} {
      set ties 1
    } elseif {$near >= $worst - $close} {
      incr ties
    }
    if {$near > $worst} {
      set worst $near
      set where $point
    }
  }
  list $worst $where $ties
}

# Returns the candidate nearest a point.
proc spare_snap {candidates point} {
  lassign $point x y
  set near ""
  foreach candidate $candidates {
    set distance [expr {abs($x - [lindex $candidate 0]) + abs($y - [lindex $candidate 1])}]
    if {$near eq "" || $distance < $near} {
      set near $distance
      set snapped $candidate
    }
  }
  return $snapped
}

# Returns the minimax centre of each centre's points, snapped to the nearest point.
proc spare_recentre {points candidates centres fixed} {
  set bounds [dict create]
  foreach point $points {
    lassign $point x y
    set best 0
    set near ""
    set index 0
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$near eq "" || $distance < $near} {
        set near $distance
        set best $index
      }
      incr index
    }
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    if {![dict exists $bounds $best]} {
      dict set bounds $best [list $u $u $v $v]
    } else {
      lassign [dict get $bounds $best] u0 u1 v0 v1
      dict set bounds $best [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] [expr {min($v0, $v)}] [expr {max($v1, $v)}]]
    }
  }
  set moved {}
  set index 0
  foreach centre $centres {
    if {$index < $fixed || ![dict exists $bounds $index]} {
      lappend moved $centre
      incr index
      continue
    }
    lassign [dict get $bounds $index] u0 u1 v0 v1
    set u [expr {($u0 + $u1) / 2.0}]
    set v [expr {($v0 + $v1) / 2.0}]
    set x [expr {($u + $v) / 2.0}]
    set y [expr {($u - $v) / 2.0}]
    lappend moved [spare_snap $candidates [list $x $y]]
    incr index
  }
  return $moved
}

# Returns count centres and their largest distance: forced ones first, then each
# added at the farthest point, evened out by rounds and pushes.
proc spare_choose {points candidates forced count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres $forced
  set fixed [llength $forced]
  if {!$fixed} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    lappend centres [spare_snap $candidates [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]]
  }
  while {[llength $centres] < $count} {
    lassign [spare_farthest $points $centres] worst where
    lappend centres [spare_snap $candidates $where]
  }
  set worst [lindex [spare_farthest $points $centres] 0]

  # Each round moves every group to the middle of the points nearest it, and the best round is kept.
  set best $centres
  for {set round 0} {$round < 40} {incr round} {
    set centres [spare_recentre $points $candidates $centres $fixed]
    set after [lindex [spare_farthest $points $centres] 0]
    if {$after < $worst} {
      set best $centres
      set worst $after
    }
  }
  set centres $best

  # Push the group nearest the farthest point toward it while that helps
  for {set step 0} {$step < 400} {incr step} {
    lassign [spare_farthest $points $centres] worst where ties
    lassign $where x y
    set index -1
    set near ""
    for {set other $fixed} {$other < [llength $centres]} {incr other} {
      lassign [lindex $centres $other] cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$near eq "" || $distance < $near} {
        set near $distance
        set index $other
      }
    }
    if {$index < 0} {
      break
    }
    lassign [lindex $centres $index] cx cy
    set sx [expr {$x > $cx ? 1 : ($x < $cx ? -1 : 0)}]
    set sy [expr {$y > $cy ? 1 : ($y < $cy ? -1 : 0)}]
    set improved 0
    foreach length {40 20 10 5} {
      foreach {fx fy} {1 0 0 1 1 1} {
        set moved [spare_snap $candidates [list [expr {$cx + $sx * $fx * $length * $dbu}] \
          [expr {$cy + $sy * $fy * $length * $dbu}]]]
        set trial [lreplace $centres $index $index $moved]
        lassign [spare_farthest $points $trial] after - after_ties
        if {$after < $worst || ($after <= $worst && $after_ties < $ties)} {
          set centres $trial
          set improved 1
          break
        }
      }
      if {$improved} {
        break
      }
    }
    if {!$improved} {
      break
    }
  }
  list $centres [lindex [spare_farthest $points $centres] 0]
}

# Choose the groups
# With no count given, the fewest groups that keep every row point within reach
# are found by taking one away at a time from a first count that meets it.
set forced {}
foreach group $::spare_forced {
  lassign $group name x y
  lappend forced [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
set fixed [llength $forced]
set reach [expr {$::spare_reach * $dbu}]
if {$::spare_count} {
  lassign [spare_choose $points $candidates $forced $::spare_count] centres worst
} else {
  set count [expr {max($fixed, 1)}]
  while {1} {
    lassign [spare_choose $points $candidates $forced $count] centres worst
    if {$worst <= $reach} {
      break
    }
    incr count 2
  }
  while {$count > max($fixed, 1)} {
    lassign [spare_choose $points $candidates $forced [expr {$count - 1}]] fewer fewer_worst
    if {$fewer_worst > $reach} {
      break
    }
    set centres $fewer
    set worst $fewer_worst
    incr count -1
  }
}
puts [format "Spares: %d groups, largest row-to-outline distance %.1f um" [llength $centres] [expr {$worst / double($dbu)}]]

# Returns the row that continues a row's span directly above it, or an empty string.
proc spare_row_above {rows row x0 x1} {
  set top [[$row getBBox] yMax]
  foreach other $rows {
    set box [$other getBBox]
    if {[$box yMin] == $top && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $other
    }
  }
  return ""
}

# Returns the lower row and left edge of the legal two-row place nearest a centre.
proc spare_site {rows centre width taken} {
  lassign $centre cx cy
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set left [expr {$origin_x + round(($cx - $width / 2.0 - $origin_x) / $site) * $site}]
    if {$left + $width > [$box xMax]} {
      set left [expr {$origin_x + (([$box xMax] - $width - $origin_x) / $site) * $site}]
    }
    if {$left < [$box xMin]} {
      set left [$box xMin]
    }
    if {$left + $width > [$box xMax]} {
      continue
    }
    set above [spare_row_above $rows $row $left [expr {$left + $width}]]
    if {$above eq ""} {
      continue
    }
    set top [[$above getBBox] yMax]
    if {[spare_blocked $left [$box yMin] [expr {$left + $width}] $top $taken]} {
      continue
    }
    set distance [expr {abs($left + $width / 2.0 - $cx) + abs([$box yMax] - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $above $left]
    }
  }
  return $best
}

# Creates a group's cells in one row from a left edge.
proc spare_row {group cells row left} {
  set block [ord::get_db_block]
  lassign [$row getOrigin] origin_x origin_y
  set x $left
  foreach {name master} $cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_$name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $origin_y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
}

# Ties a group's inputs, clocks its flops and holds it against the steps' repairs.
proc spare_connect {group clock} {
  set block [ord::get_db_block]
  set high [odb::dbNet_create $block spare_${group}_high]
  [[$block findInst spare_${group}_tiehi] findITerm L_HI] connect $high
  set lows {}
  foreach tie $::spare_low_ties {
    set net [odb::dbNet_create $block spare_${group}_low_[string range $tie end end]]
    [[$block findInst spare_${group}_$tie] findITerm L_LO] connect $net
    lappend lows $net
  }
  set loads 0
  foreach inst [$block getInsts] {
    if {![string match spare_${group}_* [$inst getName]] || [string match *tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock
      } elseif {$pin eq "RESET_B"} {
        $iterm connect $high
      } else {
        $iterm connect [lindex $lows [expr {$loads / $::spare_tie_fanout}]]
        incr loads
      }
    }
    $inst setDoNotTouch 1
  }
  foreach inst [$block getInsts] {
    if {[string match spare_${group}_tie* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [concat [list $high] $lows] {
    $net setDoNotTouch 1
  }
  return $loads
}

# Place the groups, the forced ones first, and name the others from west to east
set taken {}
set placed {}
set index 0
foreach centre $centres {
  set site [spare_site $rows $centre $group_width $taken]
  if {$site eq ""} {
    utl::error FLW 910 "Spares: no free two-row place near [lmap value $centre { expr {$value / double($dbu)} }]"
  }
  lassign $site distance row above left
  lappend taken [list $left [[$row getBBox] yMin] [expr {$left + $group_width}] [[$above getBBox] yMax]]
  if {$index < $fixed} {
    lassign [lindex $::spare_forced $index] name x y clock
  } else {
    set name ""
    set clock $::spare_clock
  }
  lappend placed [list $name $row $above $left $clock [[$row getBBox] yMin]]
  incr index
}
set placed [lsort -integer -index 3 [lsort -integer -index 5 $placed]]
set number 0
foreach entry $placed {
  lassign $entry name row above left clock
  if {$name eq ""} {
    set name [format g%02d $number]
    incr number
  }
  spare_row $name $::spare_lower $row $left
  spare_row $name $::spare_upper $above $left
  set loads [spare_connect $name $clock]
  puts [format "Spares: group %s at %.2f %.2f, %d inputs tied, flops on %s" $name [expr {$left / double($dbu)}] \
    [expr {[[$row getBBox] yMin] / double($dbu)}] $loads [$clock getName]]
}

# Report the largest distance from a row point to a group's outline
set outlines [lmap box $taken {
  lassign $box x0 y0 x1 y1
  list $x0 $y0 $x1 $y1
}]
set worst 0
foreach point $points {
  lassign $point x y
  set near ""
  foreach box $outlines {
    lassign $box x0 y0 x1 y1
    set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$near eq "" || $distance < $near} {
      set near $distance
    }
  }
  if {$near > $worst} {
    set worst $near
    set where $point
  }
}
puts [format "Spares: %d groups placed, largest row-to-group distance %.1f um at %.1f %.1f" [llength $placed] \
  [expr {$worst / double($dbu)}] [expr {[lindex $where 0] / double($dbu)}] [expr {[lindex $where 1] / double($dbu)}]]
