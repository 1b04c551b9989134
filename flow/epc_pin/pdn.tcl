# Partition power grid

# Join the cells' and SRAMs' supply pins to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and the TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 37.8
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Lay the Metal5 straps across the whole core as a grid of their own
# In the rails' grid the generator takes Metal5 for the layer that the parallel
# Metal1 rails must reach, and stops with PDN-0179. Each strap runs along the
# middle of a row, so it keeps clear of the rails' via stacks to TopMetal1. At
# a pitch of 8 rows (30.24 um) every SRAM supply pin, the shortest of which
# spans 38.8 um, is crossed at least once.
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
set mesh_pitch [expr {8 * $row_height}]
set mesh_offset [expr {1.5 * $row_height}]
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width 2.2 -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# Join the SRAMs' upright Metal4 supply pins to the Metal5 straps above them
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 Metal5}
puts [format "Grid: Metal1 rails, TopMetal1 straps as pins, Metal5 straps every %.2f um" $mesh_pitch]
