# Top level power grid

source $::env(EPC_TOP_NUMBERS)

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the strip grid and the block straps
# The TopMetal1 pitch puts one strap pair in each channel, which joins the straps
# Above the partitions to the strip.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
lassign $::floorplan(strap) width spacing pitch offset
add_pdn_stripe -grid top -layer TopMetal1 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid top -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Join the partitions at their TopMetal1 pins
define_pdn_grid -name partition -macro -cells $::floorplan(partition_master) -halo 0.0
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Strap the capture SRAM's Metal4 pins with Metal5
define_pdn_grid -name capture -macro -cells $::floorplan(sram_master) -halo 2.0
add_pdn_stripe -grid capture -layer Metal5 -width 2.2 -pitch 20.0 -offset 10.0
add_pdn_connect -grid capture -layers {Metal4 Metal5}
add_pdn_connect -grid capture -layers {Metal5 TopMetal1}
