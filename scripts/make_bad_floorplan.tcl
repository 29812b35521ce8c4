# Wrong floorplan for the check's own failure

source flow/setup.tcl
read_db $flow_dir/5_place.odb
set block [ord::get_db_block]
set srams [find_srams]

# Turn bank 1 so that its stamp bits face the east edge
set bank1 [dict get $srams 1]
set box [$bank1 getBBox]
$bank1 setPlacementStatus PLACED
$bank1 setOrient R0
$bank1 setLocation [$box xMin] [$box yMin]
$bank1 setPlacementStatus FIRM

# Move one cell into bank 0's pin-edge halo
set halo_y [expr {[[[dict get $srams 0] getBBox] yMin] - 20 * [$block getDefUnits]}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setLocation [[[dict get $srams 0] getBBox] xMin] $halo_y
        break
    }
}

write_db $::env(BAD_DIR)/5_place.odb
puts "make_bad_floorplan: wrote $::env(BAD_DIR)/5_place.odb"
