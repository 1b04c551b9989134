# Block, scan shift mode

# Define the clock
# The root multiplexers put scan_clk on the core root and, through it, on the tmu root.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.22 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Hold the test controls
# Shift: test_mode high selects scan_clk and bypasses the reset synchronisers, and
# scan_en high opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
set scan [at_mean_arrival scan_clk]

# Budget the scan ports
set_input_delay {*}$scan -max 10.0 [get_ports scan_in*]
set_input_delay {*}$scan -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan -min 0.0 [get_ports scan_out*]

# Budget the other ports
# The tester holds them still during shift, the resets high. They take the scan
# ports' budget so that every path of the mode stays timed.
set other_inputs [get_ports {core_rst_n tmu_rst_n req_* rsp_ready meas_*}]
set other_outputs [get_ports {rsp_valid rsp_data* vern*}]
set_input_delay {*}$scan -max 10.0 $other_inputs
set_input_delay {*}$scan -min 0.0 $other_inputs
set_output_delay {*}$scan -max 10.0 $other_outputs
set_output_delay {*}$scan -min 0.0 $other_outputs

# Bound the paths into the synchronisers' first stages
# scan_en high selects the scan input of every flop, so a first stage never
# captures its D input in this mode. Its D paths start on the other clock tree
# of the crossing, which scan_clk reaches through the other root with another
# latency. They are bounded by one scan_clk period, and hold is not checked.
set first_stage_inputs {}
foreach register [all_registers -edge_triggered] {
    if {[string match *first_stage* [get_full_name $register]]} {
        lappend first_stage_inputs [get_pins -of_objects $register -filter "direction == input && name == D"]
    }
}
set_max_delay 40.0 -ignore_clock_latency -to $first_stage_inputs
set_false_path -hold -to $first_stage_inputs
