# Partition pin sides

source $::env(EPC_SCRIPTS)/pins.tcl
set block [ord::get_db_block]

# Send the vernier ports north and all others south
pins_on_edge $block top {vern_*}
pins_on_edge $block bottom {in_* out_* rst_n test_mode scan_*}
