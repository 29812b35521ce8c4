# Power grid

source flow/setup.tcl
open_stage $flow_dir/3_scan.odb
set block [ord::get_db_block]

# Connect cell and SRAM supply pins
# Each SRAM has VDD! for its periphery and VDDARRAY! for its array, both on the one core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Followpins on Metal1 join the TopMetal1 stripes through stacked vias. The stripes are the block's supply pins, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the SRAM grid
# Metal5 stripes cross the SRAM's upright Metal4 straps. The 20 um pitch puts VDD stripes inside the 39 um band next to the pin edge, where the VDD! straps lie.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every supply pin is on its net
check_supply_pins pdn

# Check the grid reaches every cell and SRAM
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $flow_dir/reports/pdn_$net.rpt
    puts "pdn: $net grid connected"
}

write_db $flow_dir/4_pdn.odb
puts "pdn: wrote $flow_dir/4_pdn.odb"
