# Placement

source flow/setup.tcl
open_stage $flow_dir/4_pdn.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Read the bank fences, then lift them
# The floorplan fences each bank along its SRAM's pin edge. The global placer of this OpenROAD counts every
# fixed macro of the block inside each fence and diverges (GPL-0305), so it places without them, and the
# fences act after it: bank cells outside their fence are pulled into it and other cells are pushed out.
set fence_box [dict create]
set fence_bank [dict create]
foreach group [$block getGroups] {
    set region [$group getRegion]
    set box [lindex [$region getBoundaries] 0]
    dict set fence_box [$group getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach inst [$group getInsts] {
        dict set fence_bank [$inst getName] [$group getName]
    }
}
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
if {[dict size $fence_box] != 9} {
    error "place: expected 9 bank fences, found [dict size $fence_box]"
}
puts "place: [dict size $fence_bank] cells in [dict size $fence_box] bank fences"

# Count the cells on the wrong side of a fence
proc fence_misses {} {
    global block fence_box fence_bank
    set outside 0
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set name [$inst getName]
        if {[dict exists $fence_bank $name]} {
            lassign [dict get $fence_box [dict get $fence_bank $name]] x1 y1 x2 y2
            if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} {
                incr outside
            }
        } else {
            dict for {fence box} $fence_box {
                lassign $box x1 y1 x2 y2
                if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                    incr intruders
                    break
                }
            }
        }
    }
    return [list $outside $intruders]
}

# Place cells, then pins beside their logic
# The density sits a little above the floorplan's 52%, so the placer keeps the channels and spine evenly filled.
set density [expr {$target_utilisation + 0.08}]
global_placement -skip_io -density $density
source flow/pins.tcl
global_placement -routability_driven -density $density
lassign [fence_misses] outside intruders
puts "place: after global placement, $outside bank cells outside their fence, $intruders other cells inside a fence"

# Apply the fences, then spread again from there
# A bank cell outside its fence moves to the nearest point inside it. Any other cell inside a fence leaves it
# towards the spine (sideways for the column banks, north for bank 8). Global placement then spreads the
# cells that the moves piled up, from these places and with a high density penalty from the start, so that
# they move locally. Each round leaves fewer bank cells in a channel that their SRAM does not face.
proc apply_fences {} {
    global block fence_box fence_bank
    set pulled 0
    set pushed 0
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]} {
            continue
        }
        lassign [$inst getLocation] x y
        set width [$master getWidth]
        set height [$master getHeight]
        set name [$inst getName]
        if {[dict exists $fence_bank $name]} {
            lassign [dict get $fence_box [dict get $fence_bank $name]] x1 y1 x2 y2
            set new_x [expr {min(max($x, $x1), $x2 - $width)}]
            set new_y [expr {min(max($y, $y1), $y2 - $height)}]
            if {$new_x != $x || $new_y != $y} {
                $inst setLocation $new_x $new_y
                incr pulled
            }
            continue
        }
        dict for {fence box} $fence_box {
            lassign $box x1 y1 x2 y2
            if {$x + $width <= $x1 || $x >= $x2 || $y + $height <= $y1 || $y >= $y2} {
                continue
            }
            if {$fence eq "bank_8"} {
                $inst setLocation $x $y2
            } elseif {$x1 < $middle} {
                $inst setLocation $x2 $y
            } else {
                $inst setLocation [expr {$x1 - $width}] $y
            }
            incr pushed
            break
        }
    }
    return [list $pulled $pushed]
}
for {set round 1} {$round <= 2} {incr round} {
    lassign [apply_fences] pulled pushed
    puts "place: fence round $round moved $pulled bank cells in and $pushed other cells out"
    global_placement -skip_initial_place -density $density -init_density_penalty 1e-2
    lassign [fence_misses] outside intruders
    puts "place: after fence round $round, $outside bank cells outside their fence, $intruders other cells inside a fence"
}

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
