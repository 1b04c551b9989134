# capture_overflow cleared by a write: detailed route and fill

set_thread_count $::env(NUM_CORES)

# Read the placed edit
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_PLACED)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(EPC_TOP_FLOW)/route_layers.tcl

# Route the changed nets in detail, as the flow routes the top
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set faults [check_wiring]
if {$faults} {
  utl::error ECO 20 "$faults wiring faults after the route"
}

# Put the fillers back and join every supply pin
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
puts "ECO: wrote [file tail $::env(ECO_OUT)]"
