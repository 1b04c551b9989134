# Pin partition, additions for the layout flow

# Time scan_in for hold from the mean arrival, with room for the block's shift mode
# The functional mode bounds scan_in by a path delay alone, which leaves the chain
# heads without hold padding. In the block's shift mode the scan ports count from
# the mean arrival of scan_clk over the whole block, about 0.17 ns ahead of the
# partitions' registers at the fast corner, and flat timing found a chain head
# there with no hold margin. The flow therefore pads from 0.3 ns below the mean.
set_input_delay {*}$core -min -0.3 [get_ports scan_in*]
