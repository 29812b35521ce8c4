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
# The global router keeps no reserve for the few nets routed here: with the global-route stage's
# reserve left out, 16 rather than 23 of the repeater nets of runs/23 were sent round congestion.
set_global_routing_layer_adjustment Metal2-Metal5 0.0
global_route -start_incremental

# Take the median register arrival and the median stage delay of the core_clk tree
# Arrivals are those of this session: typical delays on the slow extraction, derated as in the
# constraints. A repeater stage of up to 400 um took about 1.3 times a tree stage in runs/23 (0.20 to
# 0.22 ns against 0.15 to 0.18 ns per tree level at slow).
proc driver_arrival {net} {
    set driver [$net getFirstOutput]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}
set register_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend register_arrivals [get_property $pin arrival_max_rise]
    }
}
set register_arrivals [lsort -real $register_arrivals]
set register_target [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
set tree_stages {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getFirstOutput] eq "NULL"} {
        continue
    }
    lappend tree_stages [expr {[driver_arrival $output] - [driver_arrival $input]}]
}
set tree_stages [lsort -real $tree_stages]
set chain_stage [expr {1.3 * [lindex $tree_stages [expr {[llength $tree_stages] / 2}]]}]
puts [format "clock_slew: %d core_clk registers, median arrival %.3f ns (%.3f to %.3f), repeater stage %.3f ns" \
    [llength $register_arrivals] $register_target [lindex $register_arrivals 0] [lindex $register_arrivals end] \
    $chain_stage]

# List the nets that can feed a chain: the leaf and the tree nets above it
# The list climbs through tree buffers and stops below a clock gate, whose one drive strength
# (sg13g2_slgcp_1) must not take a chain.
proc tree_ancestors {net} {
    set nets [list $net]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        if {$upper eq "NULL" || [llength [$upper getBTerms]]} {
            break
        }
        set upper_driver [$upper getFirstOutput]
        if {$upper_driver eq "NULL" || ![string match sg13g2_buf_* [[[$upper_driver getInst] getMaster] getName]]} {
            break
        }
        set net $upper
        lappend nets $net
    }
    return $nets
}

# Insert a chain of buffers from a feeding net to load pins
# The last point gets end_cell and drives the pins; repeaters stand at the points before it.
proc insert_chain {source points pins end_cell} {
    set cell $end_cell
    foreach point [lreverse $points] {
        lassign $point x y
        incr ::added
        insert_buffer -buffer_cell $cell -net [get_nets [$source getName]] -load_pins $pins \
            -load_pins_on_diff_nets -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] \
            -buffer_name clock_slew_$::added -net_name clock_slew_net_$::added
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
        set cell $::repeater_cell
    }
    return $pins
}

# Group the loads of each net, and buffer the groups next to clock gates
# Loads are grouped round the one farthest from the driver. A group within the cluster radius of a
# buffer driver stays on it. A group next to a clock gate gets a buffer of its own, because the gates
# (sg13g2_slgcp_1) have one drive strength. The far groups are collected for the chains below.
set added 0
set climbed 0
set far_groups {}
foreach name $repair_nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set gate [string match *gcp* [[[$driver getInst] getMaster] getName]]
    set loads {}
    set span 0.0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        lappend loads [list $pin $x $y]
        set span [expr {max($span, (abs($x - $driver_x) + abs($y - $driver_y)) / $dbu)}]
    }
    set radius [expr {$cluster_radius * $dbu}]
    # A gate whose registers all lie within twice the cluster radius drives one buffer for all of them:
    # the six kernel gates that drove two buffers in runs/23 clocked their registers 0.15 ns after the
    # twelve that drove one.
    if {$gate && $span <= 2 * $cluster_radius} {
        set radius [expr {4 * $cluster_radius * $dbu}]
    }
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
        set pins [lmap load $group {lindex $load 0}]
        if {$distance <= $cluster_radius} {
            if {$gate} {
                insert_chain $net [list [list $center_x $center_y]] $pins $group_cell
                puts [format "clock_slew: net %s, %d loads %.0f um from the gate behind a buffer" \
                    $name [llength $group] $distance]
            }
            continue
        }
        lappend far_groups [list $pins $center_x $center_y $net $distance]
    }
}

# Feed the far groups by shared chains
# In runs/23 each far group had a chain of its own, fed one tree level less than it had stages: up
# to five chains ran side by side to one corner, the global router sent 23 of their 153 nets round
# the congested Metal2 to Metal5 (one hop of 288 um routed as 995 um, 0.45 ns at slow), and the 25
# registers over 0.6 ns after the earliest all sat behind them. Here far groups of one gated tree
# within the hub radius of each other share one chain: each group gets its buffer, and a hub buffer
# at their centre drives the group buffers. The chain is fed from the tree net, among the nets above
# all its groups that have room under the fanout limit of 8, whose predicted arrival (the net's own
# plus a repeater stage for each buffer down to the registers) lies nearest the median register.
set hub_radius 400.0
set far_groups [lsort -real -decreasing -index 4 $far_groups]
set assigned [dict create]
set added_loads [dict create]
set hubs 0
set chain_records {}
for {set i 0} {$i < [llength $far_groups]} {incr i} {
    if {[dict exists $assigned $i]} {
        continue
    }
    lassign [lindex $far_groups $i] pins center_x center_y net distance
    set ancestors [tree_ancestors $net]
    set cluster [list $i]
    dict set assigned $i 1
    for {set j [expr {$i + 1}]} {$j < [llength $far_groups] && [llength $cluster] < 8} {incr j} {
        if {[dict exists $assigned $j]} {
            continue
        }
        lassign [lindex $far_groups $j] other_pins other_x other_y other_net
        if {(abs($other_x - $center_x) + abs($other_y - $center_y)) / $dbu > $hub_radius} {
            continue
        }
        set other_ancestors [tree_ancestors $other_net]
        set common {}
        foreach candidate $ancestors {
            if {$candidate in $other_ancestors} {
                lappend common $candidate
            }
        }
        if {![llength $common]} {
            continue
        }
        set ancestors $common
        lappend cluster $j
        dict set assigned $j 1
    }

    # Place the group buffers of a shared chain; the hub stands at their centre
    if {[llength $cluster] > 1} {
        set end_pins {}
        set end_x 0.0
        set end_y 0.0
        foreach k $cluster {
            lassign [lindex $far_groups $k] group_pins group_x group_y group_net
            lappend end_pins {*}[insert_chain $group_net [list [list $group_x $group_y]] $group_pins $group_cell]
            set end_x [expr {$end_x + $group_x / [llength $cluster]}]
            set end_y [expr {$end_y + $group_y / [llength $cluster]}]
        }
        set end_cell $repeater_cell
        set below 1
        incr hubs
    } else {
        set end_pins $pins
        set end_x $center_x
        set end_y $center_y
        set end_cell $group_cell
        set below 0
    }

    # Choose the feeding net by predicted arrival
    set best ""
    foreach candidate $ancestors {
        set pending [expr {[dict exists $added_loads $candidate] ? [dict get $added_loads $candidate] : 0}]
        if {$candidate ne $net && [llength [$candidate getITerms]] + $pending >= 9} {
            continue
        }
        lassign [[$candidate getFirstOutput] getAvgXY] ok source_x source_y
        set reach [expr {(abs($end_x - $source_x) + abs($end_y - $source_y)) / $dbu}]
        set stages [expr {max(1, int(ceil($reach / $repeater_spacing)))}]
        set predicted [expr {[driver_arrival $candidate] + ($stages + $below) * $chain_stage}]
        # A chain late by some amount costs more than one early by as much: the hub and repeater nets
        # can only come out longer than their pins' span, so a late prediction counts three times.
        set error [expr {$predicted > $register_target ? 3 * ($predicted - $register_target) : $register_target - $predicted}]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list $candidate $error $stages $predicted $source_x $source_y]
        }
    }
    lassign $best source error stages predicted source_x source_y
    dict incr added_loads $source
    if {$source ne $net} {
        incr climbed
    }
    insert_chain $source [repeater_points $source_x $source_y $end_x $end_y $stages] $end_pins $end_cell
    set loads 0
    set chain_pins {}
    foreach k $cluster {
        incr loads [llength [lindex $far_groups $k 0]]
        lappend chain_pins {*}[lindex $far_groups $k 0]
    }
    lappend chain_records [list $chain_pins $predicted [$source getName]]
    puts [format "clock_slew: %d loads in %d groups behind %d buffers%s from %s, predicted %.3f ns against %.3f" \
        $loads [llength $cluster] [expr {$stages + $below}] [expr {$below ? " and a hub" : ""}] \
        [$source getName] $predicted $register_target]
}
puts "clock_slew: $added clock buffers added on [llength $repair_nets] nets, $hubs shared chains, $climbed chains fed from higher up the tree"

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

# Compare each chain's predicted arrival with the extraction
proc report_chains {label} {
    foreach record $::chain_records {
        lassign $record pins predicted source
        set worst 0.0
        foreach pin $pins {
            set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
        }
        puts [format "clock_slew: %s, chain from %s to %d registers, predicted %.3f ns, timed %.3f ns" \
            $label $source [llength $pins] $predicted $worst]
    }
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    puts [format "clock_slew: %s, core_clk registers at typical %.3f to %.3f ns, %.3f apart" \
        $label [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
report_chains "typical extraction"
if {[llength $left]} {
    puts "clock_slew: WARNING clock slew over the limit on [llength $left] nets: [lrange $left 0 9]"
}
if {$markers > 0} {
    puts "clock_slew: WARNING $markers DRC markers left by the router, see $flow_dir/reports/clock_slew_drc.rpt"
}
