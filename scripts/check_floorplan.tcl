# Floorplan and scan check

source flow/setup.tcl
set failures 0

proc result {what ok {detail ""}} {
    global failures
    if {$ok} {
        puts [format "check_floorplan: %-52s ok %s" $what $detail]
    } else {
        puts [format "check_floorplan: %-52s FAIL %s" $what $detail]
        incr failures
    }
}

proc open_database {path} {
    if {![file exists $path]} {
        error "check_floorplan: $path is missing"
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return $database
}

# SRAM halo boxes in database units, clipped to the core
proc halo_box {inst core dbu} {
    global halo_pin_edge halo_other
    set box [$inst getBBox]
    set pin_edge_down [expr {[$inst getOrient] in {R0 MY}}]
    set x1 [expr {max([$core xMin], [$box xMin] - round($halo_other * $dbu))}]
    set x2 [expr {min([$core xMax], [$box xMax] + round($halo_other * $dbu))}]
    set y1 [expr {[$box yMin] - round(($pin_edge_down ? $halo_pin_edge : $halo_other) * $dbu)}]
    set y2 [expr {[$box yMax] + round(($pin_edge_down ? $halo_other : $halo_pin_edge) * $dbu)}]
    return [list $x1 [expr {max([$core yMin], $y1)}] $x2 [expr {min([$core yMax], $y2)}]]
}

proc bank_srams {block} {
    global sram_master
    set srams [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master && [regexp {bank[^0-9.]*([0-9]+)} [$inst getName] -> bank]} {
            dict set srams $bank $inst
        }
    }
    return $srams
}

set floorplan_db [open_database $flow_dir/3_scan.odb]
set placed_db [open_database $flow_dir/5_place.odb]
set floorplan [[$floorplan_db getChip] getBlock]
set placed [[$placed_db getChip] getBlock]
set dbu [$placed getDefUnits]
puts "check_floorplan: floorplan $flow_dir/3_scan.odb, placement $flow_dir/5_place.odb"

# Check utilisation of the free core at the floorplan
set core [$floorplan getCoreArea]
set cell_area 0.0
set blocked 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lassign [halo_box $inst $core $dbu] x1 y1 x2 y2
        set blocked [expr {$blocked + ($x2 - $x1) * double($y2 - $y1)}]
    } else {
        set cell_area [expr {$cell_area + [$master getArea]}]
    }
}
set free [expr {[$core dx] * double([$core dy]) - $blocked}]
set utilisation [expr {100.0 * $cell_area / $free}]
set target [expr {100.0 * $target_utilisation}]
result "utilisation of the free core at the floorplan" [expr {abs($utilisation - $target) <= 2.0}] \
    [format "(%.1f%%, target %.0f%% +- 2)" $utilisation $target]

# Check the SRAM rows, sides and orientations
# Rows run from north: banks 0 and 1, 2 and 3, 4 and 5, 6 and 7. Bank 8 stands between the columns,
# flush with the north core edge like row 1, pins down (R0).
# West banks take R0 (pins down) or MX (pins up), east banks are mirrored to MY or R180.
set core [$placed getCoreArea]
set srams [bank_srams $placed]
result "nine SRAMs of banks 0 to 8" [expr {[lsort -integer [dict keys $srams]] eq {0 1 2 3 4 5 6 7 8}}] \
    "([dict size $srams] found)"
set expected_orient {R0 MY MX R180 R0 MY MX R180 R0}
set previous_top [$core yMax]
dict for {bank inst} [lsort -stride 2 -integer -index 0 $srams] {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set ok [expr {$orient eq [lindex $expected_orient $bank]}]
    if {$bank == 8} {
        set west_right [[[dict get $srams 0] getBBox] xMax]
        set east_left [[[dict get $srams 1] getBBox] xMin]
        set ok [expr {$ok && [$box yMax] == [$core yMax] && [$box xMin] > $west_right && [$box xMax] < $east_left}]
        set side "centre, north edge"
    } else {
        if {$bank % 2 == 0} {
            set ok [expr {$ok && [$box xMin] == [$core xMin]}]
            set side west
        } else {
            set ok [expr {$ok && [$box xMax] == [$core xMax]}]
            set side east
        }
        if {$bank % 2 == 0} {
            set ok [expr {$ok && [$box yMax] <= $previous_top}]
            set row_top [$box yMin]
        } else {
            set ok [expr {$ok && [$box yMin] == [[[dict get $srams [expr {$bank - 1}]] getBBox] yMin]}]
            set previous_top $row_top
        }
    }
    set ok [expr {$ok && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    result "bank $bank SRAM place and orientation" $ok "($side, $orient, [$inst getPlacementStatus])"
}

# Check that no cell stands in an SRAM halo
set halos {}
dict for {bank inst} $srams {
    lappend halos [halo_box $inst $core $dbu]
}
set intruders {}
foreach inst [$placed getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach halo $halos {
        lassign $halo x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            lappend intruders [$inst getName]
        }
    }
}
result "SRAM halos (40 um pin edge, 10 um elsewhere) clear" [expr {[llength $intruders] == 0}] \
    "([llength $intruders] cells inside[expr {[llength $intruders] ? ", e.g. [lindex $intruders 0]" : ""}])"

# Check pin sides and layers
# The shot input pins must stand in the south band, beside the intake and clear of bank 6.
set die [$placed getDieArea]
set band_top [$die yMax]
dict for {bank inst} $srams {
    if {$bank < 8} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
set wrong_side {}
set wrong_layer {}
set signal_pins 0
set supply_pins 0
foreach bterm [$placed getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                incr supply_pins
                if {$layer ne $supply_pin_layer} {
                    lappend wrong_layer "$name on $layer"
                }
                continue
            }
            incr signal_pins
            if {$layer ni $signal_layers} {
                lappend wrong_layer "$name on $layer"
            }
            if {[$box xMin] == [$die xMin]} {
                set edge west
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
            } else {
                set edge inside
            }
            if {[string match shot_in_* $name]} {
                set ok [expr {$edge eq "west" && [$box yMax] <= $band_top}]
            } elseif {[string match shot_out_* $name]} {
                set ok [expr {$edge eq "east" && [$box yMax] <= $band_top}]
            } else {
                set ok [expr {$edge eq "south"}]
            }
            if {!$ok} {
                lappend wrong_side "$name on $edge"
            }
        }
    }
}
result "pin sides (shot_in west, shot_out east, rest south)" [expr {$signal_pins > 0 && [llength $wrong_side] == 0}] \
    "($signal_pins signal pins[expr {[llength $wrong_side] ? ", e.g. [lindex $wrong_side 0]" : ""}])"
result "pin layers (signals Metal1 to Metal5, supplies $supply_pin_layer)" \
    [expr {$supply_pins > 0 && [llength $wrong_layer] == 0}] \
    "($supply_pins supply shapes[expr {[llength $wrong_layer] ? ", e.g. [lindex $wrong_layer 0]" : ""}])"

# Check the flow's routing layer settings
set layers_ok [expr {$max_signal_layer eq "Metal5" && $supply_pin_layer eq "TopMetal1"}]
foreach layer $signal_layers {
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        set layers_ok 0
    }
}
result "flow routing layers" $layers_ok "(signals $min_signal_layer to $max_signal_layer, supply pins $supply_pin_layer)"

# Check that every flop is a scan flop
set plain {}
set scan 0
foreach inst [$placed getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $scan_flop} {
        incr scan
    } elseif {[regexp {^sg13g2_s?df} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
result "every flop is $scan_flop" [expr {$scan > 0 && [llength $plain] == 0}] \
    "($scan scan flops, [llength $plain] others)"
puts "check_floorplan: scan chains are not stitched at this stage, so chain length and balance are not checked"

# Check that nothing names the withdrawn 1024x32 SRAM
set named {}
foreach path $memory_lefs {
    if {[string match *1024x32* $path]} {
        lappend named $path
    }
}
foreach database [list $floorplan_db $placed_db] {
    foreach lib [$database getLibs] {
        if {[string match *1024x32* [$lib getName]]} {
            lappend named "library [$lib getName]"
        }
        foreach master [$lib getMasters] {
            if {[string match *1024x32* [$master getName]]} {
                lappend named "master [$master getName]"
            }
        }
    }
}
foreach inst [$placed getInsts] {
    if {[string match *1024x32* [$inst getName]]} {
        lappend named "instance [$inst getName]"
    }
}
set files [glob -nocomplain $flow_dir/*.v $flow_dir/*.def $flow_dir/*.lef]
foreach path $files {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[string first 1024x32 $text] >= 0} {
        lappend named "file $path"
    }
}
result "no view, netlist or instance names a 1024x32 SRAM" [expr {[llength $named] == 0 && [llength $files] > 0}] \
    "([llength $files] files read[expr {[llength $named] ? ", found in [lindex $named 0]" : ""}])"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: every check passed"
