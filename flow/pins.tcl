# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set srams [find_srams]
set die [$block getDieArea]

# Find the south band and the spine
set band_top [$die yMax]
dict for {bank inst} $srams {
    if {$bank < 8} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
set band_top [expr {($band_top / double($dbu)) - $halo_other}]
set band_bottom [expr {[$die yMin] / double($dbu) + $core_margin_y}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set column_width [expr {[[[dict get $srams 0] getMaster] getWidth] / double($dbu) + $halo_other}]
set south_left [expr {[$core xMin] / double($dbu) + $column_width}]
set south_right [expr {[$core xMax] / double($dbu) - $column_width}]

# Shot input on the west edge beside the intake
set_io_pin_constraint -pin_names [get_ports shot_in_*] -region left:$band_bottom-$band_top

# Shot output on the east edge beside the corrector
set_io_pin_constraint -pin_names [get_ports shot_out_*] -region right:$band_bottom-$band_top

# Register access, test, clocks and resets on the south edge below the spine
set south_ports [get_ports {s_axi_* scan_* test_mode core_clk core_rst_n axi_aclk axi_aresetn}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_left-$south_right

# Keep the north edge free for the DAC block
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude top:* \
    -exclude left:$band_top-$die_top \
    -exclude right:$band_top-$die_top
