# Pin partition, functional mode

# Define the clock
create_clock -name core_clk -period 7.27 [get_ports clk]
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

# Budget the scan ports
# The first and last flop of each chain would leave untimed endpoints in this mode,
# so scan_in and scan_out take the in_ and out_ budgets.
set_input_delay {*}$core -max 2.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 3.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
