# Power of one bench run on the final netlists

set_thread_count $::env(POWER_THREADS)

# Stop on a missing input
foreach name {POWER_LIBS POWER_PIN_NETLIST POWER_TOP_NETLIST POWER_TOP_SPEF POWER_PIN_SPEF POWER_SDC POWER_VCD} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      puts "Power: missing input $path ($name)"
      exit 1
    }
  }
}

# Link the top with its partitions
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_PIN_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design $::env(POWER_TOP)

# Read the parasitics of both levels
read_spef $::env(POWER_TOP_SPEF)
foreach partition $::env(POWER_PARTITIONS) {
  read_spef -path $partition $::env(POWER_PIN_SPEF)
}

# Apply the functional constraints with the trees built
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Read the activity of the run
puts "Power: reading [file tail $::env(POWER_VCD)] under $::env(POWER_SCOPE)"
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
set unannotated 0
regexp {unannotated\s+(\d+)} $annotation -> unannotated

# Write the power by group
# The SRAMs are the Macro group, so the standard cells are the other groups.
with_output_to_variable text {report_power -digits 6}
puts $text
set result [open $::env(POWER_RESULT) w]
puts $result "unannotated $unannotated"
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    puts "Power: no $group line in the power report"
    exit 1
  }
  puts $result "$group $internal $switching $leakage $total"
}

# Split the standard cells by level and part, and off named groups of cells
# Every leaf cell's power is taken once. A cell is a partition's when its path
# starts with a partition instance, else the top's. SRAMs (cells not of the
# sg13g2 kit) are the Macro group and stay out of the split. Within a level a
# clock gate (sg13g2_lgcp*, sg13g2_slgcp*) or a cell that drives a clock net is
# clock tree, another sequential cell is a register, an antenna diode is
# reported apart as diodes and the rest is logic, so the parts add up to the
# level's total.
if {[info exists ::env(POWER_SPLIT)]} {
  set corner [sta::cmd_corner]
  set partitions $::env(POWER_PARTITIONS)
  foreach level {partition top} {
    foreach part {registers clock_tree logic diodes} {
      set count($level,$part) 0
      set power($level,$part) 0.0
    }
  }
  foreach partition $partitions {
    foreach part {registers clock_tree logic diodes} {
      set count($partition,$part) 0
      set power($partition,$part) 0.0
    }
  }
  set macro_count 0
  set macro_power 0.0
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    set watts [lindex [sta::instance_power $cell $corner] 3]
    if {![string match sg13g2_* $ref]} {
      incr macro_count
      set macro_power [expr {$macro_power + $watts}]
      continue
    }
    set level top
    set where top
    foreach partition $partitions {
      if {[string match "$partition/*" $name]} {
        set level partition
        set where $partition
        break
      }
    }
    if {[string match sg13g2_lgcp* $ref] || [string match sg13g2_slgcp* $ref]} {
      set part clock_tree
    } elseif {[get_property $cell is_sequential]} {
      set part registers
    } elseif {[string match sg13g2_antenna* $ref]} {
      set part diodes
    } else {
      set part logic
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
          set part clock_tree
          break
        }
      }
    }
    set cell_level($name) $level
    set cell_power($name) $watts
    incr count($level,$part)
    set power($level,$part) [expr {$power($level,$part) + $watts}]
    if {$level eq "partition"} {
      incr count($where,$part)
      set power($where,$part) [expr {$power($where,$part) + $watts}]
    }
  }
  foreach level {partition top} {
    foreach part {registers clock_tree logic diodes} {
      puts $result "level $level $part $count($level,$part) $power($level,$part)"
      puts [format "Power: %s %s, %d cells, %.6f mW" $level $part $count($level,$part) \
              [expr {$power($level,$part) * 1e3}]]
    }
  }
  foreach partition $partitions {
    foreach part {registers clock_tree logic diodes} {
      puts $result "instance $partition $part $count($partition,$part) $power($partition,$part)"
    }
  }
  puts $result "macro $macro_count $macro_power"

  # Each group is the union of its comma-separated patterns, and every pattern
  # must match a standard cell, so that a renamed register cannot drop out unseen.
  foreach {label patterns} $::env(POWER_SPLIT) {
    array unset members
    foreach pattern [split $patterns ,] {
      set matched 0
      foreach cell [get_cells -hierarchical -quiet $pattern] {
        set name [get_full_name $cell]
        if {[info exists cell_power($name)]} {
          set members($name) 1
          incr matched
        }
      }
      if {!$matched} {
        puts "Power: group $label ($pattern) matches no cell"
        exit 1
      }
    }
    set group_count(partition) 0
    set group_count(top) 0
    set group_power(partition) 0.0
    set group_power(top) 0.0
    foreach name [array names members] {
      set level $cell_level($name)
      incr group_count($level)
      set group_power($level) [expr {$group_power($level) + $cell_power($name)}]
    }
    puts $result "split $label [expr {$group_count(partition) + $group_count(top)}] [expr {$group_power(partition) + $group_power(top)}]\
      $group_count(partition) $group_power(partition) $group_count(top) $group_power(top)"
    puts [format "Power: group %s, %d cells, %.6f mW" $label [expr {$group_count(partition) + $group_count(top)}] \
            [expr {($group_power(partition) + $group_power(top)) * 1e3}]]
  }
}
close $result
puts "Power: wrote $::env(POWER_RESULT)"
