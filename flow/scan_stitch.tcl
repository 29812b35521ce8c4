# Scan chain stitching

source flow/setup.tcl

# Open the legal placement
# Chains are ordered here on the flops' final positions, after detailed placement, rather than after
# global placement. Detailed placement runs again at the end to legalise the lockup latches, ties and
# scan enable buffers that stitching adds.
open_stage $flow_dir/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count 8

# Find a net's driving instance terminal, or an input port
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return [list none {}]
}

# List a master's signal pins by direction
proc signal_pins {master direction} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Trace a clock net back to its port through buffers, inverters and clock gates
proc clock_root {net} {
    global clock_root_of
    set start [$net getName]
    if {[info exists clock_root_of($start)]} {
        return $clock_root_of($start)
    }
    set inverted 0
    while {1} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            set root [$driver getName]
            break
        }
        if {$kind eq "none"} {
            error "scan: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [signal_pins $master INPUT]
        if {[llength $inputs] != 1} {
            error "scan: clock net [$net getName] is driven by [$inst getName] ([$master getName]), which is no buffer or clock gate"
        }
        if {[string match *inv* [$master getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm [lindex $inputs 0]] getNet]
    }
    if {$inverted} {
        error "scan: clock net $start is an inverted copy of $root, and no chain here takes a falling-edge flop"
    }
    set clock_root_of($start) $root
    return $root
}

# Find the centre of an instance in microns
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Collect the scan flops and check that no plain flop is left
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        lappend flops $inst
    } elseif {[regexp {^sg13g2_df} [$master getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "scan: [llength $plain] flops have no scan twin, for example [lrange $plain 0 4]"
}
set flop_count [llength $flops]
puts "scan: $flop_count scan flops"

# Find the ports
set scan_en_bterm [$block findBTerm scan_en]
set scan_en_net [$scan_en_bterm getNet]
for {set index 0} {$index < $chain_count} {incr index} {
    foreach side {in out} {
        set bterm [$block findBTerm "scan_${side}\[$index\]"]
        if {$bterm eq "NULL"} {
            error "scan: no port scan_${side}\[$index\]"
        }
        set port($side,$index) $bterm
        set box [$bterm getBBox]
        set port_x($side,$index) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}

# Check that every clock gate takes scan_en on its test enable
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm SCE] getNet]
    while {$net ne "NULL" && $net ne $scan_en_net} {
        lassign [net_driver $net] kind driver
        if {$kind ne "cell" || [llength [signal_pins [[$driver getInst] getMaster] INPUT]] != 1} {
            set net NULL
            break
        }
        set net [[[$driver getInst] findITerm [lindex [signal_pins [[$driver getInst] getMaster] INPUT] 0]] getNet]
    }
    if {$net eq "NULL"} {
        error "scan: clock gate [$inst getName] does not take scan_en on SCE"
    }
}

# Sort the flops by clock domain
foreach flop $flops {
    set domain($flop) [clock_root [[$flop findITerm CLK] getNet]]
}
foreach root [lsort -unique [lmap flop $flops {set domain($flop)}]] {
    puts "scan: [llength [lsearch -all [lmap flop $flops {set domain($flop)}] $root]] flops clocked from $root"
}

# Pair each reset synchroniser's first stage with its second
# A first stage has its data tied off and feeds the data pin of the next stage. The pair stays together
# in its chain, so that the first stage drives nothing but its own second stage and never ends a chain.
set second_of [dict create]
foreach flop $flops {
    set data_net [[$flop findITerm D] getNet]
    if {$data_net eq "NULL"} {
        continue
    }
    lassign [net_driver $data_net] kind driver
    if {$kind ne "cell" || [llength [signal_pins [[$driver getInst] getMaster] INPUT]] != 0} {
        continue
    }
    set q_net [[$flop findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        continue
    }
    foreach load [$q_net getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] findMTerm SCD] ne "NULL"} {
            dict set second_of $flop [$load getInst]
        }
    }
}
puts "scan: [dict size $second_of] synchroniser first stages kept beside their second stage"

# Build placement units of one flop, or of a synchroniser pair
set seconds [dict values $second_of]
set units {}
foreach flop $flops {
    if {$flop in $seconds} {
        continue
    }
    set members [list $flop]
    if {[dict exists $second_of $flop]} {
        lappend members [dict get $second_of $flop]
    }
    lassign [centre $flop] x y
    lappend units [list $x $y $members]
}

# Cut the die into eight columns of equal flop count
# Chain sizes may differ by one. When a synchroniser pair would overrun a column, the next single flop
# is taken in its place and the pair goes to the following column.
set queue [lsort -real -index 0 $units]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set columns {}
for {set column 0} {$column < $chain_count} {incr column} {
    set target [expr {$base + ($column < $extra ? 1 : 0)}]
    set members {}
    set size 0
    while {$size < $target && [llength $queue]} {
        set unit [lindex $queue 0]
        set unit_size [llength [lindex $unit 2]]
        if {$size + $unit_size <= $target} {
            set queue [lrange $queue 1 end]
        } else {
            set single -1
            for {set position 1} {$position < [llength $queue]} {incr position} {
                if {[llength [lindex $queue $position 2]] == 1} {
                    set single $position
                    break
                }
            }
            if {$single < 0} {
                error "scan: no single flop left to balance column $column"
            }
            set unit [lindex $queue $single]
            set unit_size 1
            set queue [lreplace $queue $single $single]
        }
        lappend members $unit
        incr size $unit_size
    }
    lappend columns $members
}
if {[llength $queue]} {
    error "scan: [llength $queue] placement units left over after the columns were cut"
}

# Give each column the chain whose ports lie nearest, left to right
set port_order {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend port_order [list $index $port_x(in,$index)]
}
set port_order [lsort -real -index 1 $port_order]

# Order one half of a column as a serpentine of horizontal bands
# Bands are eight rows high, and the direction alternates from band to band.
set band_height [expr {8 * $row_height}]
proc serpentine {units upward} {
    global band_height
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set band [expr {int(floor($y / $band_height))}]
        set key [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $key $unit]
    }
    set order [expr {$upward ? "-increasing" : "-decreasing"}]
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer $order -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

# Order each chain up one half of its column and down the other
# Both ends then lie at the south edge beside the scan ports.
set chains [dict create]
for {set column 0} {$column < $chain_count} {incr column} {
    set index [lindex $port_order $column 0]
    set members [lindex $columns $column]
    set xs [lsort -real [lmap unit $members {lindex $unit 0}]]
    set split [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach unit $members {
        if {[lindex $unit 0] < $split} {
            lappend west $unit
        } else {
            lappend east $unit
        }
    }
    if {$port_x(in,$index) <= $port_x(out,$index)} {
        set ordered [concat [serpentine $west 1] [serpentine $east 0]]
    } else {
        set ordered [concat [serpentine $east 1] [serpentine $west 0]]
    }
    set sequence {}
    foreach unit $ordered {
        lappend sequence {*}[lindex $unit 2]
    }

    # Keep each clock domain in one run, in order of first appearance
    # A chain then changes domain at most once per domain, and each change gets one lockup latch.
    set runs {}
    foreach flop $sequence {
        dict lappend runs $domain($flop) $flop
    }
    dict set chains $index $runs
}

# Create a net with a unique name
proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "scan: net $name already exists"
    }
    return $net
}

# Place a new cell on top of a neighbour, for detailed placement to legalise
proc new_cell {master_name name neighbour} {
    global block
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Stitch the chains
set lockups 0
set scan_wire 0.0
dict for {index runs} $chains {
    set net [$port(in,$index) getNet]
    if {$net eq "NULL"} {
        set net [new_net "scan_in\[$index\]"]
        $port(in,$index) connect $net
    }
    set previous {}
    set length 0
    set run_number 0
    dict for {root run} $runs {

        # Add a lockup latch where the chain changes clock domain
        # The latch is open while the launching clock is low, so the next domain captures the old bit
        # on a coincident edge and the new one half a period later, whatever the skew between the trees.
        if {$previous ne ""} {
            set name "scan_lockup_${index}_$run_number"
            set latch [new_cell sg13g2_dllrq_1 $name $previous]
            set tie [new_cell sg13g2_tiehi "${name}_tie" $previous]
            set tie_net [new_net "${name}_reset"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set net [new_net "${name}_q"]
            [$latch findITerm Q] connect $net
            incr lockups
        }

        foreach flop $run {
            if {$previous ne ""} {
                lassign [centre $previous] x0 y0
                lassign [centre $flop] x1 y1
                set scan_wire [expr {$scan_wire + abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set scd [$flop findITerm SCD]
            set sce [$flop findITerm SCE]
            if {[$scd getNet] ne "NULL" || ([$sce getNet] ne "NULL" && [$sce getNet] ne $scan_en_net)} {
                error "scan: [$flop getName] is already stitched"
            }
            $scd connect $net
            $sce connect $scan_en_net
            set q [$flop findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [new_net "scan_${index}_$length"]
                $q connect $net
            }
            set previous $flop
            incr length
        }
        incr run_number
    }

    # Drive scan_out from the last flop
    # The RTL ties scan_out low. A port buffer on the tie is reused, otherwise one is added.
    set out_net [$port(out,$index) getNet]
    lassign [net_driver $out_net] kind driver
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
    if {[llength [signal_pins $driver_master INPUT]] == 1 && ![string match *inv* [$driver_master getName]]} {
        set input [$driver_inst findITerm [lindex [signal_pins $driver_master INPUT] 0]]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set tie_net $out_net
        $port(out,$index) disconnect
        set buffer [new_cell sg13g2_buf_2 "scan_out_buffer_$index" $previous]
        set out_net [new_net "scan_out\[$index\]"]
        $port(out,$index) connect $out_net
        [$buffer findITerm X] connect $out_net
        [$buffer findITerm A] connect $net
    }

    # Remove a tie cell that drives nothing now
    set loads 0
    foreach iterm [$tie_net getITerms] {
        incr loads [expr {![$iterm isOutputSignal]}]
    }
    incr loads [llength [$tie_net getBTerms]]
    if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }
    set chain_length($index) $length
}
puts "scan: $lockups lockup latches, [format %.0f $scan_wire] um of scan wire between flops"

# Buffer each scan_in port
# The chains are stitched after buffer_ports, and repair buffers only the long scan_in nets: in the
# routed layout of runs/12, scan_in[6] and scan_in[7] still met their first flops with no buffer.
dict for {index runs} $chains {
    set port_net [$port(in,$index) getNet]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$port_net getName]] -buffer_name "scan_in_buffer_$index"
}

# Buffer scan_en, test_mode and the long scan nets, then legalise
# The functional constraints hold scan_en and test_mode at zero, and repair leaves a constant net alone,
# so the cases are lifted first. test_mode reaches every reset bypass across the die; held constant, it
# kept one small buffer and a 6.3 ns slew in the routed layout (runs/12).
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose
global_connect
check_supply_pins scan

# Trace every chain from its scan_in port to its scan_out port
# This reads the stitched database afresh, through any buffers that repair added.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [$master findMTerm GATE_N] ne "NULL")} {
            lappend loads $iterm
        } elseif {[llength [signal_pins $master INPUT]] == 1 && [llength [signal_pins $master OUTPUT]] == 1
                  && [$master findMTerm GATE_N] eq "NULL" && ![string match *inv* [$master getName]]} {
            lappend loads {*}[scan_loads [[$inst findITerm [lindex [signal_pins $master OUTPUT] 0]] getNet]]
        }
    }
    return $loads
}
proc reaches_port {net bterm} {
    if {$bterm in [$net getBTerms]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isOutputSignal] && [llength [signal_pins $master INPUT]] == 1
            && [$master findMTerm GATE_N] eq "NULL" && ![string match *inv* [$master getName]]} {
            set out [[$iterm getInst] findITerm [lindex [signal_pins $master OUTPUT] 0]]
            if {[reaches_port [$out getNet] $bterm]} {
                return 1
            }
        }
    }
    return 0
}
set traced_total 0
set lengths {}
set report {}
for {set index 0} {$index < $chain_count} {incr index} {
    set net [$port(in,$index) getNet]
    set traced 0
    set latches 0
    set members {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] > 1} {
            error "scan: chain $index forks at net [$net getName]"
        }
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] findMTerm GATE_N] ne "NULL"} {
            incr latches
        } else {
            incr traced
            lappend members [$inst getName]
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {![reaches_port $net $port(out,$index)]} {
        error "scan: chain $index ends at net [$net getName], which does not reach scan_out\[$index\]"
    }
    if {$traced != $chain_length($index)} {
        error "scan: chain $index traces $traced flops, $chain_length($index) were stitched"
    }
    lappend lengths $traced
    incr traced_total $traced
    lappend report [format "chain %d  scan_in\[%d\] to scan_out\[%d\]  %5d flops  %d lockup latches" $index $index $index $traced $latches]
    foreach member $members {
        lappend report "  $member"
    }
    puts "scan: [lindex $report end-[llength $members]]"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$traced_total != $flop_count || $longest - $shortest > 1} {
    error "scan: chains hold $traced_total of $flop_count flops, $shortest to $longest each"
}
puts "scan: every flop on a chain, $shortest to $longest flops a chain"
set handle [open $flow_dir/reports/scan_chains.txt w]
puts $handle [join $report \n]
close $handle

write_db $flow_dir/6_stitch.odb
write_verilog $flow_dir/6_stitch.v
puts "scan: wrote $flow_dir/6_stitch.odb"
