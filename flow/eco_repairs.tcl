# Repairs of the timing ECO on a routed database

# Upsize the drivers of slew violations
# Slew and setup are repaired by sizing alone, so that every routed net keeps its extracted wire. A
# net that a repair creates has no parasitics here (EST-0027), and the buffered slew repair of
# runs/15 left a sg13g2_buf_1 on such a net, which then routed to 0.378 pF. Placement estimates
# under the extraction stop repair_timing with EST-0104. A driver that has no larger cell of its
# kind is left for the report.
proc upsize_slew_drivers {rounds} {
    set block [ord::get_db_block]
    set resized 0
    for {set round 1} {$round <= $rounds} {incr round} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -max_count 100000
        set text [sta::redirect_string_end]
        set drivers [dict create]
        foreach line [split $text \n] {
            if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            if {[get_property $pin direction] ne "output"} {
                set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            }
            if {[llength $pin] != 1} {
                continue
            }
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL"} {
                continue
            }
            set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
            if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
                dict set drivers [$inst getName] $inst
            }
        }
        set count 0
        dict for {name inst} $drivers {
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_([0-9]+)$} $master -> kind drive]} {
                continue
            }
            set larger {}
            foreach cell [get_lib_cells -quiet */${kind}_*] {
                set candidate [get_name $cell]
                set size [string range $candidate [string length ${kind}_] end]
                if {[string is digit -strict $size] && $size > $drive && ![get_property $cell dont_use]} {
                    lappend larger [list $size $candidate]
                }
            }
            if {$larger eq ""} {
                continue
            }
            replace_cell $name [lindex [lsort -integer -index 0 $larger] 0 1]
            incr count
        }
        puts "eco: slew round $round, [dict size $drivers] drivers in violation, $count upsized"
        incr resized $count
        if {$count == 0} {
            break
        }
    }
    puts "eco: $resized slew drivers upsized, [sta::max_slew_violation_count] slew violations left"
}

# Split the nets whose slew no larger driver mends
# Each such net gets a buffer halfway between its driver and the loads that see the slew, and the
# buffer takes every load nearer to those loads than to the driver. In runs/17 they were a 1.86 mm net
# behind an sg13g2_buf_16, a 3.6 mm clock net to an SRAM clock tap behind an sg13g2_buf_16, a scan
# flop's output over 431 um and an sg13g2_xnor2_1 over 194 um. The new net has no extraction in this
# session; the next round's extraction times it.
proc split_slew_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -max_count 100000
    set text [sta::redirect_string_end]
    set late [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        dict lappend late [get_full_name $net] $pin
    }
    set split 0
    dict for {name pins} $late {
        set net [get_nets $name]
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] in {POWER GROUND} || [llength [$db_net getBTerms]]} {
            continue
        }
        set driver {}
        set loads {}
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            } else {
                lappend loads $pin
            }
        }
        if {$driver eq "" || [llength $loads] == 0} {
            continue
        }
        # The loads that see the slew; all of them where only the driver's pin is reported
        set far {}
        foreach pin $pins {
            if {[get_property $pin direction] eq "input"} {
                lappend far [get_full_name $pin]
            }
        }
        set sx 0.0
        set sy 0.0
        set n 0
        foreach pin $loads {
            if {[llength $far] == 0 || [get_full_name $pin] in $far} {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                incr n
            }
        }
        if {$n == 0} {
            continue
        }
        set cx [expr {$sx / $n}]
        set cy [expr {$sy / $n}]
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok dx dy
        set moved {}
        foreach pin $loads {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
            if {abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} {
                lappend moved $pin
            }
        }
        if {[llength $moved] == 0} {
            continue
        }
        set cell sg13g2_buf_8
        if {[$db_net getSigType] eq "CLOCK"} {
            set cell sg13g2_buf_16
        }
        # Halfway, or nearer the driver where the point falls on an SRAM and its halo: the
        # legaliser moved a buffer placed on one 253 um away (runs/17)
        set macros {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                set halo [expr {20 * $dbu}]
                lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
            }
        }
        foreach t {0.5 0.4 0.3 0.2 0.1 0.0} {
            set px [expr {$dx + $t * ($cx - $dx)}]
            set py [expr {$dy + $t * ($cy - $dy)}]
            set inside 0
            foreach box $macros {
                lassign $box x0 y0 x1 y1
                if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                break
            }
        }
        set mx [expr {$px / $dbu}]
        set my [expr {$py / $dbu}]
        incr split
        insert_buffer -buffer_cell $cell -net $net -load_pins $moved -location [list $mx $my] \
            -buffer_name eco_slew_$split -net_name eco_slew_net_$split
        puts [format "eco: net %s split at (%.1f, %.1f) um, %d of %d loads behind an %s" \
            $name $mx $my [llength $moved] [llength $loads] $cell]
    }
    puts "eco: $split nets split for slew, [sta::max_slew_violation_count] slew violations left"
}

# Delay the clock of port registers that it reaches too early
# The sign-off check holds every register on a port path within 500 ps of its clock's mean arrival
# (the limit with macros). In runs/17 three scan-chain ends in the router (u_router.at_select[83],
# at_select[120], at_read[82]) were clocked 0.54 ns before the mean at slow. Each register clocked more
# than 0.40 ns early at slow gets a buffer on its own clock pin, up to three in turn; the timing repairs
# that follow see the later clock.
proc balance_port_registers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set registers [dict create]
    foreach port [get_ports -quiet {shot_in_* shot_out_* s_axi_* scan_in* scan_out*}] {
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -path_delay max -group_path_count 2000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
            set side endpoint
        } else {
            set paths [find_timing_paths -to $port -path_delay max -group_path_count 2000 \
                -endpoint_path_count 2000 -unique_paths_to_endpoint]
            set side startpoint
        }
        foreach path $paths {
            set pin [get_property $path $side]
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[string match *gcp* [get_property $cell ref_name]]} {
                continue
            }
            dict set registers [get_full_name $cell] $cell
        }
    }
    set added 0
    foreach clock {core_clk axi_aclk} {
        set sum 0.0
        set count 0
        set clocked [dict create]
        foreach pin [all_registers -clock $clock -clock_pins] {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
            dict set clocked [get_full_name $pin] 1
        }
        set mean [expr {$sum / $count}]
        set early [expr {$mean - 0.40}]
        set late {}
        dict for {name cell} $registers {
            set pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
            if {[llength $pin] != 1 || ![dict exists $clocked [get_full_name $pin]]} {
                continue
            }
            if {[get_property $pin arrival_max_rise] < $early} {
                lappend late $pin
            }
        }
        foreach pin $late {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set name [get_full_name $pin]
            for {set stage 1} {$stage <= 3} {incr stage} {
                set arrival [get_property $pin arrival_max_rise]
                if {$arrival >= $early} {
                    break
                }
                lassign [$inst getLocation] x y
                incr added
                insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets -of_objects $pin] -load_pins $pin \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name eco_port_clock_$added -net_name eco_port_clock_net_$added
                puts [format "eco: %s clocked at %.3f ns against a mean of %.3f ns, buffer %d added" \
                    $name $arrival $mean $stage]
            }
        }
    }
    puts "eco: $added clock buffers added at port registers"
}

# A resized cell's nets lose their extracted parasitics in this session and are then timed without
# wire, so that a pass reads better than the layout is: in runs/17 the third round read +0.004 ns after
# its repair and -0.051 ns once extracted again, on a path of bank 6 whose cells it had not changed.
# Sizing leaves every wire in place, so the extraction is read again after each pass, and the next
# pass repairs what it then shows, up to four passes.
proc restore_parasitics {} {
    global flow_dir
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/eco_before_$corner.spef
    }
}
