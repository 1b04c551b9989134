# Top level after global placement

# Build the trunk, then stitch the chains on the final clock nets
source $::env(EPC_CLOCK)/epc_top_trunk.tcl
source $::env(EPC_SCRIPTS)/scan_stitch.tcl
