# Floorplan

source flow/setup.tcl
set_thread_count $threads
read_views
read_verilog $flow_dir/1_synth.v
link_design $design
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Remove synthesis buffers
# ABC leaves about one buffer per logic cell. Placement repair buffers the long nets again.
set buffers_before [llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]]
remove_buffers
set buffers_after [llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]]
puts "floorplan: removed [expr {$buffers_before - $buffers_after}] synthesis buffers, $buffers_after kept"

# Find the SRAMs and their banks
set srams [find_srams]
set sram_width [expr {[[[dict get $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[dict get $srams 0] getMaster] getHeight] / double($dbu)}]

# Find each bank's hierarchy prefix from its SRAM's name
set bank_prefix [dict create]
dict for {bank inst} $srams {
    set name [$inst getName]
    regexp -indices {bank[^0-9.]*[0-9]+} $name span
    set end [string first . $name [lindex $span 1]]
    dict set bank_prefix $bank [string range $name 0 $end]
}

# Measure cell area with every flop at its scan size
# Scan replacement runs after the floorplan, so each flop counts at the area of its scan twin.
set cell_area 0.0
set bank_flop_area [dict create]
dict for {bank prefix} $bank_prefix {
    dict set bank_flop_area $bank 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area_master $master
    if {[regexp {^sg13g2_d(f.*)$} [$master getName] -> rest]} {
        set area_master [[ord::get_db] findMaster sg13g2_sd$rest]
        if {$area_master eq "NULL"} {
            error "floorplan: no scan twin for [$master getName]"
        }
        set area [expr {[$area_master getArea] / double($dbu * $dbu)}]
        dict for {bank prefix} $bank_prefix {
            if {[string first $prefix [$inst getName]] == 0} {
                dict set bank_flop_area $bank [expr {[dict get $bank_flop_area $bank] + $area}]
            }
        }
    }
    set cell_area [expr {$cell_area + [$area_master getArea] / double($dbu * $dbu)}]
}

# Derive the core from the SRAM stack
#
# From north to south the stack is: row 1 (banks 0, 1, pins down), channel 1, row 2 (banks 2, 3, pins up),
# row 3 (banks 4, 5, pins down), channel 2, row 4 (banks 6, 7, pins up), then the south band with bank 8
# (pins up) standing on a strip of registers and AXI4-Lite logic along the south edge.
# Every SRAM keeps 40 um clear on its pin edge and 10 um elsewhere, so rows 2 and 3 stand 20 um apart
# and each channel loses 80 um to halos.
#
#   fixed height  H0 = 5 h + 4 x 40 (rows 1 to 4) + 20 (rows 2 and 3) + 10 (row 4) + 40 + 10 (bank 8)
#   blocked area  B  = 2 (w + 10)(h + 40) + 6 (w + 10)(h + 50) + (w + 20)(h + 50)
#   core width    W  = 1.5 H + c, c = 3 my - 2 mx, for a 3:2 die with margins mx and my round the core
#   utilisation   u  = A / (W H - B) = 0.52
#
# so H solves 1.5 H^2 + c H - (A / u + B) = 0. The free height H - H0 is shared equally by channel 1,
# channel 2 and the south band. Bank 8 stands one bank strip (half a channel) below row 4's halo, and
# the rest of the south band lies under it.
set w $sram_width
set h $sram_height
set c [expr {3 * $core_margin_y - 2 * $core_margin_x}]
set u $target_utilisation
set fixed_height [expr {5 * $h + 4 * $halo_pin_edge + 2 * $halo_other + $halo_other + $halo_pin_edge + $halo_other}]
set blocked [expr {2 * ($w + $halo_other) * ($h + $halo_pin_edge) \
    + 6 * ($w + $halo_other) * ($h + $halo_pin_edge + $halo_other) \
    + ($w + 2 * $halo_other) * ($h + $halo_pin_edge + $halo_other)}]
set need [expr {$cell_area / $u + $blocked}]
set height_exact [expr {(-$c + sqrt($c * $c + 6.0 * $need)) / 3.0}]
set core_height [expr {ceil($height_exact / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set die_width [expr {$die_aspect * $die_height}]
set core_width [expr {floor(($die_width - 2 * $core_margin_x) / $site_width) * $site_width}]
set free_area [expr {$core_width * $core_height - $blocked}]
set utilisation [expr {$cell_area / $free_area}]

# Share the free height between the channels
set free_height [expr {$core_height - $fixed_height}]
set channel_rows [expr {int(floor($free_height / 3.0 / $row_height))}]
set strip_rows [expr {$channel_rows / 2}]
set south_rows [expr {int(floor(($free_height - 2 * $channel_rows * $row_height) / $row_height))}]
set under_rows [expr {$south_rows - $strip_rows}]
set spine_width [expr {$core_width - 2 * ($w + $halo_other)}]

# Check that each strip holds its bank's registers
# A strip carries the capture, write data and sweep registers along the SRAM pins. The multiplier cluster,
# with the product and result registers, sits at the spine end of the channel, and its area stands in for
# the select and write logic that the strip keeps beside its registers.
set strip_capacity [expr {$strip_rows * $row_height * $w * $u}]
set strip_shortfall {}
dict for {bank area} $bank_flop_area {
    if {$area > $strip_capacity} {
        lappend strip_shortfall "bank $bank needs [format %.0f $area] um2"
    }
}

# Report the derivation
set lines {}
lappend lines [format "%-34s %10.0f um2" "cell area with scan flops (A)" $cell_area]
lappend lines [format "%-34s %10.2f x %.2f um" "SRAM (w x h)" $w $h]
lappend lines [format "%-34s %10.0f um2" "SRAMs and halos (B)" $blocked]
lappend lines [format "%-34s %10.2f um" "fixed stack height (H0)" $fixed_height]
lappend lines [format "%-34s %10.2f x %.2f um" "die" $die_width $die_height]
lappend lines [format "%-34s %10.2f x %.2f um" "core" $core_width $core_height]
lappend lines [format "%-34s %10.2f um" "spine, between halos" [expr {$spine_width - 2 * $halo_other}]]
lappend lines [format "%-34s %10d rows" "channel 1 and 2, free" $channel_rows]
lappend lines [format "%-34s %10d rows" "bank strip" $strip_rows]
lappend lines [format "%-34s %10d rows" "south band under bank 8" $under_rows]
lappend lines [format "%-34s %10.0f um2" "strip capacity at target" $strip_capacity]
dict for {bank area} $bank_flop_area {
    lappend lines [format "%-34s %10.0f um2" "bank $bank registers" $area]
}
lappend lines [format "%-34s %10.1f %%" "utilisation of the free core" [expr {100 * $utilisation}]]
file mkdir $flow_dir/reports
set handle [open $flow_dir/reports/floorplan.txt w]
foreach line $lines {
    puts "floorplan: $line"
    puts $handle $line
}
close $handle
if {[llength $strip_shortfall]} {
    error "floorplan: bank strips too short: [join $strip_shortfall {, }]"
}
if {$under_rows < 10} {
    error "floorplan: only $under_rows rows under bank 8 for the registers and AXI4-Lite logic"
}

# Create die, core and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Create routing tracks on the cell grid
# The technology's own offsets miss the cells' pins, so every signal layer gets the site pitch in x and a ninth of the row in y.
foreach layer $signal_layers {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the SRAMs
# West banks stand flush with the west core edge and east banks with the east edge. East banks are mirrored,
# so that the stamp bits at the high end of every pin edge face the spine.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_bottom(1) [expr {$core_top - $h}]
set row_bottom(2) [expr {$row_bottom(1) - 2 * $halo_pin_edge - $channel_rows * $row_height - $h}]
set row_bottom(3) [expr {$row_bottom(2) - 2 * $halo_other - $h}]
set row_bottom(4) [expr {$row_bottom(3) - 2 * $halo_pin_edge - $channel_rows * $row_height - $h}]
set bank8_bottom [expr {$row_bottom(4) - $halo_other - $strip_rows * $row_height - $halo_pin_edge - $h}]
set pins_down {1 1 0 0 1 1 0 0}
for {set bank 0} {$bank < 8} {incr bank} {
    set row [expr {$bank / 2 + 1}]
    set west [expr {$bank % 2 == 0}]
    set down [lindex $pins_down $bank]
    if {$west} {
        set x $core_left
        set orient [expr {$down ? "R0" : "MX"}]
    } else {
        set x [expr {$core_right - $w}]
        set orient [expr {$down ? "MY" : "R180"}]
    }
    set y [expr {round($row_bottom($row) * 200) / 200.0}]
    place_macro -macro_name [[dict get $srams $bank] getName] -location [list $x $y] -orientation $orient -exact
}
set x [expr {round(($core_left + $core_right - $w) / 2.0 / $site_width) * $site_width}]
set y [expr {round($bank8_bottom * 200) / 200.0}]
place_macro -macro_name [[dict get $srams 8] getName] -location [list $x $y] -orientation MX -exact
dict for {bank inst} $srams {
    $inst setPlacementStatus FIRM
}

# Check that every SRAM lies in the core, on the manufacturing grid and clear of the others
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
dict for {bank inst} $srams {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "floorplan: bank $bank SRAM lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: bank $bank SRAM is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            error "floorplan: bank $bank SRAM overlaps another"
        }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "floorplan: nine SRAMs inside the core, on grid and apart"

# Keep cells out of the SRAM halos
# Rows are cut 10 um round every SRAM, and a hard blockage covers the rest of the 40 um on the pin edge.
cut_rows -halo_width_x $halo_other -halo_width_y $halo_other
dict for {bank inst} $srams {
    set box [$inst getBBox]
    set pin_edge_down [expr {[$inst getOrient] in {R0 MY}}]
    set x1 [expr {[$box xMin] - round($halo_other * $dbu)}]
    set x2 [expr {[$box xMax] + round($halo_other * $dbu)}]
    if {$pin_edge_down} {
        set y1 [expr {[$box yMin] - round($halo_pin_edge * $dbu)}]
        set y2 [$box yMin]
    } else {
        set y1 [$box yMax]
        set y2 [expr {[$box yMax] + round($halo_pin_edge * $dbu)}]
    }
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# Place the pins by edge
source flow/pins.tcl

write_db $flow_dir/2_floorplan.odb
puts "floorplan: wrote $flow_dir/2_floorplan.odb"
