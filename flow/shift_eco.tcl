# Hold and removal in scan shift on the routed database

# The timing rounds repair with the func constraints, where test_mode is low and the raw resets have
# no hold check. In shift, test_mode bypasses the reset synchronisers, so core_rst_n reaches the clear
# pins of u_axi_handshake_reset on a path that only the shift constraints time: removal there was
# -0.028 ns at fast on the extraction of runs/25. This stage repairs hold and removal in shift on the
# extraction of the last timing round and routes what changed.

source flow/setup.tcl
source flow/backend_common.tcl
set ::clock_tree_built 1
set_thread_count $threads
read_views
read_db $flow_dir/9_eco5.odb
read_sdc constraints/shift.sdc
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/shift/shift_before_$corner.spef
}
report_stage shift_eco "routed"

# Write the database through when shift hold and removal are met with the margin
set hold_margin 0.05
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "shift_eco: routed hold and removal %.3f ns in shift" $hold_slack]
if {$hold_slack >= $hold_margin} {
    puts "shift_eco: nothing to repair, the routed database is written through"
    write_db $flow_dir/9_shift.odb
    exit
}

# Record every cell and connection before the repair
proc connections {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
foreach inst [$block getInsts] {
    set before_cell([$inst getName]) 1
}
foreach net [$block getNets] {
    set before_net([$net getName]) [connections $net]
}

# Take the decap cells and fill out, and open the incremental route
set decaps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_decap_* $master]} {
        lappend decaps [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

# Repair hold and removal
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
report_stage shift_eco "repaired"

# Legalise only the new cells
set locked {}
foreach inst [$block getInsts] {
    if {[info exists before_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Put the decap cells back on the sites that are still free
set occupied [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach decap $decaps {
    lassign $decap name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set free 0
                break
            }
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr restored
    }
}
global_connect
puts "shift_eco: [llength $decaps] decap cells before the repair, $restored put back"
detailed_placement
check_placement -verbose

# Remove the wires of the nets whose connections changed
set rewired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![info exists before_net($name)] || $before_net($name) ne [connections $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rewired
    }
}
puts "shift_eco: $rewired nets routed again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/shift_eco_congestion.rpt

# Route the changed nets and repair their antennas
set route_threads 14
if {[info exists ::env(ROUTE_THREADS)]} {
    set route_threads $::env(ROUTE_THREADS)
}
set_thread_count $route_threads
set route_options [list \
    -or_seed 42 \
    -droute_end_iter 8 \
    -output_drc $flow_dir/reports/shift_eco_drc.rpt \
    -verbose 1]
file delete $flow_dir/reports/shift_eco_drc.rpt
detailed_route {*}$route_options
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $flow_dir/reports/shift_eco_antennas_$round.rpt]
    puts "shift_eco: antenna round $round, $violations nets in violation"
    if {$violations == 0} {
        break
    }
    if {[catch {repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10} message]} {
        puts "shift_eco: WARNING the antenna repair of round $round stopped: $message"
        break
    }
    detailed_route {*}$route_options
}
set handle [open $flow_dir/reports/shift_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "shift_eco: $markers router DRC markers"

# Fill, connect and save
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supply_pins shift_eco
write_db $flow_dir/9_shift.odb
puts "shift_eco: wrote $flow_dir/9_shift.odb"
if {$markers > 0} {
    puts "shift_eco: WARNING $markers DRC markers left by the router, see $flow_dir/reports/shift_eco_drc.rpt"
}
