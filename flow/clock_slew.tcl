# Clock slew repair on the routed database

source flow/setup.tcl
source flow/backend_common.tcl
set ::clock_tree_built 1
set block_input $flow_dir/9_eco3.odb
set slew_limit 0.150
# Nets are chosen on the slow extraction's capacitance, 12% over the typical one, and repaired to
# this target, so that the repaired nets keep some room once extracted again.
set slew_target 0.130
# A routed clock wire has about 1.8 ohm and 0.18 fF per um, and Metal3 to Metal5 about 1 ohm (Metal2
# 3 ohm). Over 400 um on the upper layers that gives about 30 ps of slew from the wire, and over the
# 1,100 um of the worst gated leaves of runs/22 it gave 414 ps.
set repeater_spacing 400.0
set cluster_radius 120.0
set group_cell sg13g2_buf_8
set repeater_cell sg13g2_buf_16
file mkdir $flow_dir/reports

# Load the typical corner alone
# The sign-off run holds clock pins to the slew limit at typical, which the flow's slow and fast
# sessions do not time.
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
    read_lef $lef
}
define_corners typical
read_liberty -corner typical $cell_lib(typical)
foreach lib $memory_lib(typical) {
    read_liberty -corner typical $lib
}
read_db $block_input
read_sdc $sdc_func
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
read_spef $flow_dir/eco3/eco_after_slow.spef

# Find the clock nets whose loads see too much slew
# Only register and SRAM clock pins are counted, as the sign-off limit is on those.
proc clock_load_slews {} {
    set slews [dict create]
    foreach pin [all_registers -clock_pins] {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set slews [get_full_name $pin] [list [$net getName] [get_property $pin slew_max]]
    }
    return $slews
}

proc report_clock_slew {label limit} {
    set slews [clock_load_slews]
    set over 0
    set worst 0.0
    set worst_pin ""
    set nets [dict create]
    dict for {pin entry} $slews {
        lassign $entry net slew
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
        if {$slew > $limit} {
            incr over
            dict set nets $net 1
        }
    }
    puts [format "clock_slew: %s, %d of %d clock pins over %.3f ns at typical on %d nets, worst %.3f ns at %s" \
        $label $over [dict size $slews] $limit [dict size $nets] $worst $worst_pin]
    return [dict keys $nets]
}

set repair_nets [report_clock_slew "routed, slow capacitance" $slew_target]

# Add the nets that reach a register far from their driver
# Placement estimates put four such gated leaves of 500 to 670 um at 0.15 to 0.17 ns, where the
# slow extraction reads them under the target.
set far_limit 450.0
foreach pin [all_registers -clock_pins] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getName] in $repair_nets} {
        continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu > $far_limit} {
        lappend repair_nets [$net getName]
    }
}
puts "clock_slew: [llength $repair_nets] clock nets to repair"
if {![llength $repair_nets]} {
    puts "clock_slew: nothing to repair, the routed database is written through"
    write_db $flow_dir/9_clock.odb
    exit
}

# Record every cell and connection before the edits
proc connections {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
foreach inst [$block getInsts] {
    set before_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    set before_net([$net getName]) [connections $net]
}

# Keep new buffers off the SRAMs and their halos
# The legaliser moved a buffer placed on an SRAM 253 um away (runs/17), so a point that falls on one
# is moved back along the line towards the driver.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {20 * $dbu}]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc on_macro {x y} {
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Place the repeaters evenly along a path from the driver to the group
# The straight line is tried first, then the two L-shaped paths. Where every path crosses an SRAM, a
# point on one slides towards the driver.
proc repeater_points {driver_x driver_y x y stages} {
    set paths [list \
        [list $driver_x $driver_y $x $y] \
        [list $driver_x $driver_y $x $driver_y $x $y] \
        [list $driver_x $driver_y $driver_x $y $x $y]]
    foreach path $paths {
        set points {}
        set clear 1
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set point [point_on_path $path [expr {double($stage) / $stages}]]
            if {[on_macro {*}$point]} {
                set clear 0
            }
            lappend points $point
        }
        if {$clear} {
            return $points
        }
    }
    set points {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set t [expr {double($stage) / $stages}]
        while {$t > 0.0} {
            set point [list [expr {$driver_x + $t * ($x - $driver_x)}] [expr {$driver_y + $t * ($y - $driver_y)}]]
            if {![on_macro {*}$point]} {
                break
            }
            set t [expr {$t - 0.05}]
        }
        lappend points $point
    }
    return $points
}

# Find the point at a fraction of a path's Manhattan length
proc point_on_path {path fraction} {
    set length 0.0
    set segments {}
    for {set i 0} {$i + 3 < [llength $path]} {incr i 2} {
        lassign [lrange $path $i [expr {$i + 3}]] x0 y0 x1 y1
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend segments [list $x0 $y0 $x1 $y1 $step]
        set length [expr {$length + $step}]
    }
    set remaining [expr {$fraction * $length}]
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1 step
        if {$remaining <= $step || $step == 0.0} {
            set t [expr {$step == 0.0 ? 0.0 : $remaining / $step}]
            return [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
        }
        set remaining [expr {$remaining - $step}]
    }
    return [lrange $path end-1 end]
}

# Record the decap cells
# remove_fillers takes them out with the fill, and they go back where no new buffer stands.
set decaps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_decap_* $master]} {
        lappend decaps [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
global_route -start_incremental

# Find the tree net that feeds a chain of repeaters
# A chain is fed from a net higher up the tree by one buffer level less than it has stages, so that
# the group's clock arrives about as before. The first repair, fed from the leaf nets themselves,
# clocked the far registers up to 0.70 ns later at slow (u_router.at_result[58], 4 stages). The climb
# stops below a clock gate and at a net that has no room under the fanout limit of 8.
proc chain_source {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        if {$upper eq "NULL" || [llength [$upper getBTerms]] || [llength [$upper getITerms]] >= 9} {
            break
        }
        set net $upper
    }
    return $net
}

# Buffer each far group of loads, and repeat the wire to it
# Loads are grouped round the one farthest from the driver. A group within the cluster radius of a
# buffer driver stays on it. A group next to a clock gate gets a buffer of its own, because the
# gates (sg13g2_slgcp_1) have one drive strength. Any other group gets a buffer at its centre and
# repeaters back to the driver of the feeding net, no farther apart than the repeater spacing.
set added 0
set climbed 0
foreach name $repair_nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set gate [string match *gcp* [[[$driver getInst] getMaster] getName]]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        lappend loads [list $pin $x $y]
    }
    set radius [expr {$cluster_radius * $dbu}]
    while {[llength $loads]} {
        set far [lindex [lsort -real -decreasing -index 3 [lmap load $loads {
            lassign $load pin x y
            list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        }]] 0]
        lassign $far far_pin far_x far_y
        set group {}
        set rest {}
        foreach load $loads {
            lassign $load pin x y
            if {abs($x - $far_x) + abs($y - $far_y) <= $radius} {
                lappend group $load
            } else {
                lappend rest $load
            }
        }
        set loads $rest
        set center_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
        set center_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group])}]
        set distance [expr {(abs($center_x - $driver_x) + abs($center_y - $driver_y)) / $dbu}]
        if {$distance <= $cluster_radius && !$gate} {
            continue
        }

        # Choose the feeding net and the stages from its driver
        set source $net
        set source_x $driver_x
        set source_y $driver_y
        set stages 1
        if {$distance > $cluster_radius} {
            set stages [expr {max(1, int(ceil($distance / $repeater_spacing)))}]
            set source [chain_source $net [expr {$stages - 1}]]
            if {$source ne $net} {
                lassign [[$source getFirstOutput] getAvgXY] ok source_x source_y
                set source_distance [expr {(abs($center_x - $source_x) + abs($center_y - $source_y)) / $dbu}]
                set stages [expr {max(1, int(ceil($source_distance / $repeater_spacing)))}]
                incr climbed
            }
        }

        # Insert the group's buffer, then the repeaters from the far end back
        set pins [lmap load $group {lindex $load 0}]
        set cell $group_cell
        set points [repeater_points $source_x $source_y $center_x $center_y $stages]
        foreach point [lreverse $points] {
            lassign $point x y
            incr added
            insert_buffer -buffer_cell $cell -net [get_nets [$source getName]] -load_pins $pins \
                -load_pins_on_diff_nets -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name clock_slew_$added -net_name clock_slew_net_$added
            set new_net [get_nets -of_objects [lindex $pins 0]]
            [sta::sta_to_db_net $new_net] setSigType CLOCK
            set buffer [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]
            # insert_buffer puts a buffer of one load on that load's own net, whatever -net names.
            set input [[sta::sta_to_db_inst $buffer] findITerm A]
            if {[$input getNet] ne $source} {
                $input disconnect
                $input connect $source
            }
            set pins [get_pins -of_objects $buffer -filter "direction == input"]
            set cell $repeater_cell
        }
        puts [format "clock_slew: net %s, %d loads %.0f um from the driver behind %d buffers from %s" \
            $name [llength $group] $distance $stages [$source getName]]
    }
}
puts "clock_slew: $added clock buffers added on [llength $repair_nets] nets, $climbed chains fed from higher up the tree"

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
puts "clock_slew: [llength $decaps] decap cells before the repair, $restored put back"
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
puts "clock_slew: $rewired nets routed again"
# Route the changed clock nets above Metal2, whose resistance is three times that of Metal3 to Metal5
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal3-$max_signal_layer
global_route -end_incremental -congestion_report_file $flow_dir/reports/clock_slew_congestion.rpt

# Route the changed nets and repair their antennas
# The router gets the route stage's pinned thread count.
set route_threads 14
if {[info exists ::env(ROUTE_THREADS)]} {
    set route_threads $::env(ROUTE_THREADS)
}
set_thread_count $route_threads
set route_options [list \
    -or_seed 42 \
    -droute_end_iter 8 \
    -output_drc $flow_dir/reports/clock_slew_drc.rpt \
    -verbose 1]
file delete $flow_dir/reports/clock_slew_drc.rpt
detailed_route {*}$route_options
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $flow_dir/reports/clock_slew_antennas_$round.rpt]
    puts "clock_slew: antenna round $round, $violations nets in violation"
    if {$violations == 0} {
        break
    }
    if {[catch {repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10} message]} {
        puts "clock_slew: WARNING the antenna repair of round $round stopped: $message"
        break
    }
    detailed_route {*}$route_options
}
set handle [open $flow_dir/reports/clock_slew_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "clock_slew: $markers router DRC markers"

# Fill, connect and save before extraction
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supply_pins clock_slew
write_db $flow_dir/9_clock.odb
puts "clock_slew: wrote $flow_dir/9_clock.odb"

# Time the clock slew again on the typical extraction
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 pattern
extract_parasitics -ext_model_file $rules
write_spef $flow_dir/clock_after_typical.spef
read_spef $flow_dir/clock_after_typical.spef
set left [report_clock_slew "repaired, typical extraction" $slew_limit]
if {[llength $left]} {
    puts "clock_slew: WARNING clock slew over the limit on [llength $left] nets: [lrange $left 0 9]"
}
if {$markers > 0} {
    puts "clock_slew: WARNING $markers DRC markers left by the router, see $flow_dir/reports/clock_slew_drc.rpt"
}
