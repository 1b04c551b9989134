# Block, functional mode

# Define the clocks
# The grade sets the core period: 7.27 ns for 137.5 MHz, 6.25 ns for 160 MHz. Every
# bound below that derives from it uses core_period.
set core_period $::env(EPC_CORE_PERIOD)
set tmu_period 20.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
create_clock -name tmu_clk -period $tmu_period [get_ports tmu_clk]
set_clock_uncertainty -setup 0.6 [get_clocks tmu_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tmu_clk]

# Hold the test controls
# Functional operation: test_mode low puts core_clk and tmu_clk on the clock roots,
# and scan_en low leaves every clock gate to its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Apply the derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Set drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports vern*]
set_load 0.020 [get_ports {rsp_valid rsp_data* scan_out*}]

# Count budgets from the mean arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set tmu [at_mean_arrival tmu_clk]

# Budget the request stream
set_input_delay {*}$core -max 3.3 [get_ports {req_* rsp_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {req_* rsp_ready}]

# Budget the response stream
set_output_delay {*}$core -max 3.3 [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {rsp_valid rsp_data*}]

# Budget the vernier ports
set_output_delay {*}$core -max 2.6 [get_ports vern*]
set_output_delay {*}$core -min 0.0 [get_ports vern*]

# Budget the measurement port
set_input_delay {*}$tmu -max 10.0 [get_ports meas_*]
set_input_delay {*}$tmu -min 0.0 [get_ports meas_*]

# Bound the scan ports
# With scan_en low, scan_in reaches only scan data inputs that this mode never
# selects, and scan_out only the chain tails, one of which is a tmu_clk flop.
# Neither carries functional data, so each is bounded by one scan_clk period
# instead of a core_clk budget, and hold is not checked.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 40.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Bound the reset ports
# core_rst_n and tmu_rst_n are asserted asynchronously and reach only the clears of
# the two-flop reset synchronisers, in both clock domains. Their release is retimed
# there, so hold is not checked and the path is bounded by the core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n tmu_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n tmu_rst_n}]

# Find the first synchroniser stages of a clock
proc first_stages {clock} {
    set stages {}
    foreach register [all_registers -clock $clock] {
        if {[string match *first_stage* [get_full_name $register]]} {
            lappend stages $register
        }
    }
    return $stages
}

# Bound the capture buffer crossings
# Gray pointer bits, the capture enable, the activity flag and the overflow flag
# cross between core_clk and tmu_clk only into the first stage of a two-flop
# synchroniser. A pointer can change at successive edges of its launching clock,
# so each bit is bounded by that clock's period: every bit of one change then
# arrives before any bit of the next, and a sample sees the old or the new value.
# The read pointer launches on core_clk, so the tmu_clk side gets the core period, not
# its own 20 ns. The tmu-to-core bound takes the shorter of the two periods, so the
# flags reach the first stage within one core cycle in both directions. Hold is not
# checked, because the second stage settles it.
set crossing_bound [expr {min($core_period, $tmu_period)}]
set tmu_stages [first_stages tmu_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $tmu_stages
set_false_path -hold -from [get_clocks core_clk] -to $tmu_stages
set core_stages [first_stages core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tmu_clk] -to $core_stages
set_false_path -hold -from [get_clocks tmu_clk] -to $core_stages
