# Partition after global routing

# Choose the SRAM clock taps again with the routes' wires
source $::env(EPC_SCRIPTS)/sram_clock_trim.tcl

# Repair antennas with the release's margin
source $::env(EPC_SCRIPTS)/antenna_margin.tcl
