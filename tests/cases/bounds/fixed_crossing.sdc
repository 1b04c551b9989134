# Block, functional mode, reduced to its clocks and bounds
# The core-to-tmu crossing keeps the 137.5 MHz figure, 7.27 ns, as a number instead of
# core_period, so at 6.25 ns it exceeds the launching clock's period.

# Define the clocks
set core_period $::env(EPC_CORE_PERIOD)
set tmu_period 20.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tmu_clk -period $tmu_period [get_ports tmu_clk]

# Bound the scan ports
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 40.0 -ignore_clock_latency -to [get_ports scan_out*]

# Bound the reset ports
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n tmu_rst_n}]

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
set crossing_bound [expr {min($core_period, $tmu_period)}]
set tmu_stages [first_stages tmu_clk]
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks core_clk] -to $tmu_stages
set core_stages [first_stages core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tmu_clk] -to $core_stages
