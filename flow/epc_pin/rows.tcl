# Rows around the SRAMs

# Cut the rows under each SRAM and its keep-out
lassign $::env(EPC_SRAM_HALO) halo_x halo_y
puts "Cutting rows with a keep-out of $halo_x x $halo_y um around the SRAMs"
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
