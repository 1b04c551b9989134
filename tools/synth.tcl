# Synthesis of one level

lassign $argv level out_dir partition_lib
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sdc $root/constraints/$level/func.sdc
file mkdir $out_dir
puts "synth: $level into $out_dir"

set_thread_count 4

# Read the slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
if {$partition_lib ne ""} {
    puts "synth: epc_pin timed by $partition_lib"
    read_liberty $partition_lib
}

# Read the process wires
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef

# Bar cells that have no scan twin
# Every register maps to sg13g2_dfrbpq_1 or _2, which the floorplan step swaps for
# sg13g2_sdfrbpq_1 or _2. Clock gates and latches come only from the RTL.
set_dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_*
    sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# Keep every register of the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
set sources [list $root/rtl/epc_pkg.sv]
foreach file [lsort [glob $root/rtl/*.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}
if {$level eq "epc_top"} {
    read_rtl -top epc_top -blackbox epc_pin -ignore_assertions {*}$sources
} else {
    read_rtl -top $level -ignore_assertions {*}$sources
}
puts "synth: read [llength $sources] files"

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc
puts "synth: [llength [all_registers]] registers in the RTL"

# Keep the instantiated cells
# Clock gates, clock multiplexers, reset bypasses and SRAMs stand in the RTL as cells.
# An always-open gate would otherwise be swept.
set placed [get_cells -hierarchical -filter "defined(liberty_cell)" *]
if {[llength $placed]} {
    set_dont_touch $placed
}
puts "synth: [llength $placed] instantiated cells kept"

# Build the netlist
# Add 5% to every register path on top of the constraints' derates. Placement
# wires, the scan multiplexers and the clock tree cost more than the estimate.
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$level.v
file copy -force $sdc $out_dir/$level.sdc
write_register_record $out_dir/registers.tsv

# Report results and paths
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt

# Count cells, macros apart
set total 0
set flops 0
set buffers 0
set macros 0
set area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    }
}
foreach cell [all_registers -edge_triggered] {
    if {![get_property $cell is_macro]} {
        incr flops
    }
}
set summary [format "%s cells %d flops %d buffers %d without_buffers %d cell_area_um2 %.0f macros %d wns_ns %.3f tns_ns %.3f" \
    $level $total $flops $buffers [expr {$total - $buffers}] $area $macros [worst_slack -max] [total_negative_slack -max]]
set channel [open $out_dir/summary.txt w]
puts $channel $summary
close $channel
puts "synth: $summary"
