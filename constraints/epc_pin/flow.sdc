# Pin partition, additions for the layout flow

# Time scan_in for hold from the mean arrival
# The functional mode bounds scan_in by a path delay alone, which leaves the chain
# heads without hold padding, while shift mode holds them to a minimum delay of 0
# from the mean arrival. A chain head on a late leaf then missed hold by 0.015 ns
# at the fast corner. The flow pads from 0.1 ns below the mean.
set_input_delay {*}$core -min -0.1 [get_ports scan_in*]
