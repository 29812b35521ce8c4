# Clock skew repair on the routed database

source flow/setup.tcl
source flow/backend_common.tcl
set ::clock_tree_built 1
set block_input $flow_dir/9_clock.odb
file mkdir $flow_dir/reports

# Aim inside the 0.6 ns bound, leaving room for the reroute and the hold buffers of the next rounds
set skew_target 0.55
set delay_cell sg13g2_buf_16

# Load both corners on the extraction of the clock-slew stage's database
# flow/extract.tcl extracts it in a session of its own before this one.
open_stage $block_input
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/skew/skew_before_$corner.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Take the register latencies at slow
# They are taken at the clock pins, midway between early and late, as the measurement of the tree
# takes them, so that the bound here is the one it checks.
proc register_latencies {} {
    set result [dict create]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {pin corners} [dict get $latencies core_clk] {
        if {[dict exists $corners slow]} {
            set db_pin [sta::sta_to_db_pin [get_pins $pin]]
            dict set result "[[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]" \
                [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    return $result
}

proc report_spread {label latencies} {
    set values [lsort -real [dict values $latencies]]
    puts [format "clock_skew: %s, %d core_clk registers at slow %.3f to %.3f ns, %.3f apart" \
        $label [llength $values] [lindex $values 0] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}]]
}

set latency [register_latencies]
report_spread "routed" $latency

# Walk the tree below a net
# Buffers, inverters and clock gates are followed, and lockup latches and antenna diodes move with
# their branch. The result lists the register clock pins below, and a flag that is set when an SRAM
# or an unknown cell hangs below, which then keeps the branch as it is.
set fixed_reasons [dict create]
proc tree_below {net} {
    set pins {}
    set fixed 0
    if {$net eq "NULL"} {
        return [list $pins $fixed]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [$iterm getMTerm]
        set pin_name [$pin getName]
        if {[string match sg13g2_antenna* $master_name]} {
            continue
        }
        if {[$master isBlock]} {
            set fixed 1
            dict set ::fixed_reasons "$master_name/$pin_name" 1
        } elseif {[string match sg13g2_buf_* $master_name] && $pin_name eq "A"} {
            lassign [tree_below [[$inst findITerm X] getNet]] below below_fixed
            lappend pins {*}$below
            set fixed [expr {$fixed || $below_fixed}]
        } elseif {[string match sg13g2_inv_* $master_name] && $pin_name eq "A"} {
            lassign [tree_below [[$inst findITerm Y] getNet]] below below_fixed
            lappend pins {*}$below
            set fixed [expr {$fixed || $below_fixed}]
        } elseif {[string match sg13g2_dl* $master_name]} {
            continue
        } elseif {[string match *gcp* $master_name] && $pin_name eq "CLK"} {
            lassign [tree_below [[$inst findITerm GCLK] getNet]] below below_fixed
            lappend pins {*}$below
            set fixed [expr {$fixed || $below_fixed}]
        } elseif {$pin_name eq "CLK" && [$master isSequential]} {
            lappend pins "[$inst getName]/CLK"
        } else {
            set fixed 1
            dict set ::fixed_reasons "$master_name/$pin_name" 1
        }
    }
    return [list $pins $fixed]
}

proc spread_of {pins {latencies ""}} {
    if {$latencies eq ""} {
        set latencies $::latency
    }
    set values {}
    foreach pin $pins {
        if {[dict exists $latencies $pin]} {
            lappend values [dict get $latencies $pin]
        }
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc stage_delay {inst} {
    set input [get_pins [$inst getName]/A]
    set output [get_pins [$inst getName]/X]
    return [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
}

# List the taps on the delay chains and the registers below each
# The tree builder feeds clock gates and leaves from chains of delay buffers, which balance the gated
# trees against the free ones on placement estimates. Routed, the far gated trees of some banks came
# out later than those estimates, so their taps can move up a chain.
proc delay_buffer {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    if {[string match *delaybuf_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return $inst
    }
    return NULL
}

set taps {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match *gcp* $master_name]} {
        set input [$inst findITerm CLK]
        set output [[$inst findITerm GCLK] getNet]
    } elseif {[string match clkbuf_* [$inst getName]] && [string match sg13g2_buf_* $master_name]} {
        set input [$inst findITerm A]
        set output [[$inst findITerm X] getNet]
    } else {
        continue
    }
    if {[$input getNet] eq "NULL" || [delay_buffer [$input getNet]] eq "NULL"} {
        continue
    }
    lassign [tree_below $output] pins fixed
    set pins [lmap pin $pins {expr {[dict exists $latency $pin] ? $pin : [continue]}}]
    if {!$fixed && [llength $pins]} {
        lappend taps [list $inst $input $pins]
    }
}
# Taps higher in the tree come first, so that a tap below another sees its move
set taps [lsort -real -index 3 [lmap entry $taps {
    lassign $entry inst input pins
    list $inst $input $pins [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] arrival_max_rise]
}]]
puts "clock_skew: [llength $taps] taps on delay chains with registers only below them"
if {[info exists ::env(SKEW_PLAN_ONLY)]} {
    puts "clock_skew: loads that keep a branch: [dict keys $::fixed_reasons]"
    foreach entry $taps {
        lassign $entry inst input pins arrival
        lassign [spread_of $pins] earliest latest
        puts [format "clock_skew: tap %s on %s, %d registers %.3f to %.3f" [$inst getName] [[$input getNet] getName] [llength $pins] $earliest $latest]
    }
}

# Plan the edits on the measured latencies
# The late side is pulled in by moving taps up their chains, one delay buffer at a time, while a
# register below is late. The early side, the registers that a move takes too early among them, is
# pushed out by buffers ahead of each leaf driver whose registers come early.
proc plan {low} {
    set high [expr {$low + $::skew_target}]
    set moves {}
    set shifted [dict create]
    foreach entry $::taps {
        lassign $entry inst input pins
        set values [lmap pin $pins {expr {[dict get $::latency $pin] - ([dict exists $shifted $pin] ? [dict get $shifted $pin] : 0.0)}}]
        set latest [tcl::mathfunc::max {*}$values]
        set net [$input getNet]
        set shift 0.0
        set target ""
        while {$latest - $shift > $high} {
            set buffer [delay_buffer $net]
            if {$buffer eq "NULL"} {
                break
            }
            set delay [stage_delay $buffer]
            set shift [expr {$shift + $delay}]
            set net [[$buffer findITerm A] getNet]
            set target $net
        }
        if {$target ne ""} {
            lappend moves [list $input $target $shift]
            foreach pin $pins {
                dict set shifted $pin [expr {([dict exists $shifted $pin] ? [dict get $shifted $pin] : 0.0) + $shift}]
            }
        }
    }
    set late 0
    set early_drivers [dict create]
    set ::planned [dict create]
    dict for {pin value} $::latency {
        if {[dict exists $shifted $pin]} {
            set value [expr {$value - [dict get $shifted $pin]}]
        }
        dict set ::planned $pin $value
        if {$value > $high} {
            incr late
        }
        if {$value < $low} {
            dict set early_drivers [[[[$::block findITerm $pin] getNet] getFirstOutput] getInst] 1
        }
    }
    return [list $moves $shifted $late [dict keys $early_drivers]]
}

# Choose the window
# Its top is lowered in steps of 10 ps from the latest register. Of the windows that leave no register
# late and bring each early leaf in with at most three buffers, the one with the fewest edits is
# taken. A buffer stage is taken as 0.12 ns.
proc leaf_output {driver} {
    foreach name {X GCLK} {
        set iterm [$driver findITerm $name]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc leaf_stages {driver low high} {
    set output [leaf_output $driver]
    if {$output eq "NULL"} {
        return 0
    }
    lassign [spread_of [lindex [tree_below $output] 0] $::planned] earliest latest
    set stages [expr {int(ceil(($low - $earliest) / 0.12))}]
    if {$stages < 1 || $stages > 3 || $latest + 0.12 * $stages > $high} {
        return 0
    }
    return $stages
}

set values [lsort -real [dict values $latency]]
set best ""
for {set high [lindex $values end]} {$high > [lindex $values 0] + $skew_target} {set high [expr {$high - 0.01}]} {
    set low [expr {$high - $skew_target}]
    lassign [plan $low] moves shifted late early_drivers
    set delays {}
    foreach driver $early_drivers {
        set stages [leaf_stages $driver $low $high]
        if {!$stages} {
            break
        }
        lappend delays [list $driver $stages]
    }
    if {[info exists ::env(SKEW_PLAN_ONLY)]} {
        set failing [expr {[llength $delays] < [llength $early_drivers] ? [[lindex $early_drivers [llength $delays]] getName] : ""}]
        puts [format "clock_skew: top %.3f: %d moves, %d late, %d early drivers, %d placed, failing %s" \
            $high [llength $moves] $late [llength $early_drivers] [llength $delays] $failing]
    }
    if {$late == 0 && [llength $delays] == [llength $early_drivers]} {
        set cost [expr {[llength $moves] + [tcl::mathop::+ 0 {*}[lmap entry $delays {lindex $entry 1}]]}]
        if {$best eq "" || $cost < [lindex $best 3]} {
            set best [list $low $moves $delays $cost]
        }
    }
}
if {$best eq ""} {
    puts "clock_skew: WARNING no window of $skew_target ns fits the tree, only the fanout is repaired"
    set best [list [expr {[lindex $values end] - $skew_target}] {} {} 0]
}
lassign $best low moves delays cost
puts [format "clock_skew: window %.3f to %.3f ns, %d taps to move, %d leaf drivers to delay" \
    $low [expr {$low + $skew_target}] [llength $moves] [llength $delays]]
foreach move $moves {
    lassign $move input target shift
    puts [format "clock_skew: move %s/%s up to %s, %.3f ns earlier" [[$input getInst] getName] \
        [[$input getMTerm] getName] [$target getName] $shift]
}
foreach entry $delays {
    lassign $entry driver stages
    puts "clock_skew: delay [$driver getName] by $stages buffers"
}
if {[info exists ::env(SKEW_PLAN_ONLY)]} {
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
set_global_routing_layer_adjustment Metal2-Metal5 0.0
global_route -start_incremental

# Split the clock buffers over the fanout limit
# The tree builder left two roots driving 16 leaf buffers each, where the kit's Liberty allows 8. A
# copy of the buffer on the same input takes every load past the eighth, in order along the wider
# side of the loads' spread, and stands at the centre of its loads.
set fanout_limit 8
set copies 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lassign [$iterm getAvgXY] ok x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= $fanout_limit} {
        continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    for {set first $fanout_limit} {$first < [llength $loads]} {incr first $fanout_limit} {
        set group [lrange $loads $first [expr {$first + $fanout_limit - 1}]]
        incr copies
        set copy [odb::dbInst_create $block [$buffer getMaster] clock_fanout_$copies]
        set copy_net [odb::dbNet_create $block clock_fanout_net_$copies]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $copy_net
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $copy_net
        }
        set x [expr {int([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
        set y [expr {int([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        puts "clock_skew: [$buffer getName] copied as clock_fanout_$copies for [llength $group] of its [llength $loads] loads"
    }
}

# Move the taps
foreach move $moves {
    lassign $move input target shift
    $input disconnect
    $input connect $target
}

# Delay the early leaves
# Each buffer goes next to the leaf driver, on its input net.
set added 0
foreach entry $delays {
    lassign $entry driver stages
    set input_pin [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]
    lassign [[$driver findITerm $input_pin] getAvgXY] ok x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        incr added
        set load [get_pins [$driver getName]/$input_pin]
        insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $load] -load_pins $load \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_skew_$added -net_name clock_skew_net_$added
        set new_net [sta::sta_to_db_net [get_nets -of_objects $load]]
        $new_net setSigType CLOCK
        set driver [[$new_net getFirstOutput] getInst]
        set input_pin A
    }
}
puts "clock_skew: [llength $moves] taps moved, $added buffers added, $copies buffers copied for fanout"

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
puts "clock_skew: [llength $decaps] decap cells before the repair, $restored put back"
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
puts "clock_skew: $rewired nets routed again"
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal3-$max_signal_layer
global_route -end_incremental -congestion_report_file $flow_dir/reports/clock_skew_congestion.rpt

# Route the changed nets and repair their antennas
set route_threads 14
if {[info exists ::env(ROUTE_THREADS)]} {
    set route_threads $::env(ROUTE_THREADS)
}
set_thread_count $route_threads
set route_options [list \
    -or_seed 42 \
    -droute_end_iter 8 \
    -output_drc $flow_dir/reports/clock_skew_drc.rpt \
    -verbose 1]
file delete $flow_dir/reports/clock_skew_drc.rpt
detailed_route {*}$route_options
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $flow_dir/reports/clock_skew_antennas_$round.rpt]
    puts "clock_skew: antenna round $round, $violations nets in violation"
    if {$violations == 0} {
        break
    }
    if {[catch {repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10} message]} {
        puts "clock_skew: WARNING the antenna repair of round $round stopped: $message"
        break
    }
    detailed_route {*}$route_options
}
set handle [open $flow_dir/reports/clock_skew_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "clock_skew: $markers router DRC markers"

# Fill, connect and save
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supply_pins clock_skew
write_db $flow_dir/9_skew.odb
puts "clock_skew: wrote $flow_dir/9_skew.odb"
if {$markers > 0} {
    puts "clock_skew: WARNING $markers DRC markers left by the router, see $flow_dir/reports/clock_skew_drc.rpt"
}

# Measure the spread again on a fresh extraction
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 pattern
extract_parasitics -ext_model_file $rules
foreach {corner factor} {slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $flow_dir/skew/skew_after_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/skew/skew_after_$corner.spef
}
report_spread "repaired, extracted" [register_latencies]
