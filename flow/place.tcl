# Placement

source flow/setup.tcl
open_stage $flow_dir/4_pdn.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Place cells, then pins beside their logic
# The density sits a little above the floorplan's 52%, so the placer keeps the channels and spine evenly filled.
set density [expr {$target_utilisation + 0.08}]
global_placement -skip_io -density $density
source flow/pins.tcl
global_placement -routability_driven -density $density

# Buffer the ports and repair slew, capacitance and fanout
# buffer_ports leaves out inputs under case analysis, so the test controls get their buffers by name.
estimate_parasitics -placement
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell sg13g2_buf_1 -net $port -buffer_name ${port}_buffer
}
buffer_ports
repair_design

# Repair setup at the slow corner
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the new cells to the supplies
global_connect
check_supply_pins place

write_db $flow_dir/5_place.odb
write_verilog $flow_dir/5_place.v
puts "place: wrote $flow_dir/5_place.odb"
