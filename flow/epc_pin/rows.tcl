# Rows around the SRAMs

# Cut the rows under each SRAM and its keep-out
lassign $::env(EPC_SRAM_HALO) halo_x halo_y
puts "Cutting rows with a keep-out of $halo_x x $halo_y um around the SRAMs"
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Place the spare groups
# Twelve groups on the rows outside the SRAMs keep every row point within about
# 200 um of one. Their flops clock from the clk pin's net, ahead of any leaf gate.
set block [ord::get_db_block]
set ::spare_count 12
set ::spare_reach 200
set ::spare_forced {}
set ::spare_keepouts {}
set ::spare_rows_below [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
set ::spare_clock [[$block findBTerm clk] getNet]
source $::env(EPC_SCRIPTS)/spare_cells.tcl
