# Pin partition, functional mode

# Define the clock
# The grade sets the core period: 7.27 ns for 137.5 MHz, 6.25 ns for 160 MHz.
set core_period $::env(EPC_CORE_PERIOD)
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Hold the test controls
# Functional operation: test_mode and scan_en stay low, as the top holds them.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Apply the derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Set drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports vern_*]
set_load 0.020 [get_ports {out_* scan_out*}]

# Count budgets from the mean arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Budget the request inputs
# The top's T3 registers stand right under the partition, so 2.0 ns covers their
# clock-to-output and the route up to the SRAM register band.
set_input_delay {*}$core -max 2.0 [get_ports in_*]
set_input_delay {*}$core -min 0.0 [get_ports in_*]

# Budget the reset
# The top's reset synchroniser can lie 3 mm away, at the southwest corner.
set_input_delay {*}$core -max 3.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# Budget the responses
# out_ ends at top registers up to 1,500 um away, which takes 3.0 ns of the period.
set_output_delay {*}$core -max 3.0 [get_ports out_*]
set_output_delay {*}$core -min 0.0 [get_ports out_*]

# Budget the vernier port
# vern_ abuts the delay lines and keeps the block's own 2.6 ns.
set_output_delay {*}$core -max 2.6 [get_ports vern_*]
set_output_delay {*}$core -min 0.0 [get_ports vern_*]

# Bound the scan ports
# With scan_en low, scan_in reaches only scan data inputs that this mode never
# selects, and scan_out only the chain tails. Neither carries functional data, so
# each is bounded by one scan_clk period instead of a core_clk budget, and hold is
# not checked.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 40.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
