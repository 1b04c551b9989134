# Block, additions for the layout flow

# Stop core_clk at the tmu root's test input
# The flow leaves test_mode free, so core_clk would also reach every tmu_clk
# register through the tmu root, and the repairs would chase paths between the two
# clocks that functional operation never has. Sign-off holds test_mode at 0 instead.
set tmu_root [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports tmu_clk]] \
  -filter "direction == input"]]
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] [get_pins [get_full_name $tmu_root]/A1]

# Time scan_in for hold from the mean arrival, with room for shift mode
# The functional mode bounds scan_in by a path delay alone, which leaves the chain
# heads without hold padding, while shift holds them to a minimum delay of 0. In
# shift the mean arrival of scan_clk lies about 0.17 ns ahead of the partitions'
# registers at the fast corner, because the tmu registers count in it, so the
# flow pads from 0.3 ns below the mean.
set_input_delay {*}$core -min -0.3 [get_ports scan_in*]

# Pad the measurement inputs for hold in shift mode
# In shift mode the tmu registers take scan_clk through the core trunk and the
# tmu root, which reaches them later than tmu_clk does, and the flow times the
# functional clocks only. A minimum input delay 0.3 ns below the functional one
# makes the hold repair pad meas_ for both modes; sign-off keeps 0 in each mode.
set_input_delay {*}$tmu -min -0.3 [get_ports meas_*]

# Pad the capture SRAM's write port for hold
# A_CLK is a leaf of the write gate's tree, like the registers that drive the
# port, and the port's address and data hold times reach 0.9 ns at the slow
# corner. A hold uncertainty of 0.2 ns on the pin, 0.15 ns above the clock's,
# makes the repair leave room for what extraction takes after routing.
set_clock_uncertainty -hold 0.2 [get_pins -hierarchical */A_CLK]
