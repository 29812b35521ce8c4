# Layout figures for the README

source flow/setup.tcl
set ::clock_tree_built 1
set odb $flow_dir/final.odb
if {[info exists ::env(MEASURE_ODB)]} {
    set odb $::env(MEASURE_ODB)
}
open_stage $odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set srams [find_srams]

# Read the extracted parasitics, or estimate them before extraction
set source "extracted"
foreach corner {slow fast} {
    set spef [file rootname $odb]_$corner.spef
    if {![file exists $spef]} {
        set source "estimated from placement"
        break
    }
}
if {$source eq "extracted"} {
    foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $odb]_$corner.spef
    }
} else {
    estimate_parasitics -placement
}

# Cut the SRAMs and their halos out of the core
# Halos are 40 um on the pin edge and 10 um elsewhere, clipped to the core. The union is taken over a
# grid of the boxes' own edges, so that boxes that touch or overlap count once.
set core [$block getCoreArea]
set boxes {}
dict for {bank inst} $srams {
    set box [$inst getBBox]
    set pin_edge_down [expr {[$inst getOrient] in {R0 MY}}]
    set left [expr {[$box xMin] / double($dbu) - $halo_other}]
    set right [expr {[$box xMax] / double($dbu) + $halo_other}]
    set bottom [expr {[$box yMin] / double($dbu) - ($pin_edge_down ? $halo_pin_edge : $halo_other)}]
    set top [expr {[$box yMax] / double($dbu) + ($pin_edge_down ? $halo_other : $halo_pin_edge)}]
    lappend boxes [list \
        [expr {max($left, [$core xMin] / double($dbu))}] [expr {max($bottom, [$core yMin] / double($dbu))}] \
        [expr {min($right, [$core xMax] / double($dbu))}] [expr {min($top, [$core yMax] / double($dbu))}]]
}
set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
        set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                set blocked [expr {$blocked + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                break
            }
        }
    }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set free_area [expr {$core_area - $blocked}]

# Add up the standard cells, without fill
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
    incr cells
}

# Add up the decap cells and the plain fill
# Their capacitance is each cell's at 1.2 V and typical, as flow/route.tcl places them. The share counts
# the decap cells against all the sites that decap and fill take, that is the sites left free by the logic.
set decap_farads {sg13g2_decap_8 35.47 sg13g2_decap_4 17.92}
set decap_area 0.0
set decap_count 0
set decap_ff 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getArea] / double($dbu * $dbu)}]
    if {[regexp {^sg13g2_decap_} $name]} {
        set index [lsearch -exact $decap_farads $name]
        if {$index < 0} {
            error "measure: decap cell $name has no capacitance here"
        }
        set decap_area [expr {$decap_area + $area}]
        set decap_ff [expr {$decap_ff + [lindex $decap_farads [expr {$index + 1}]]}]
        incr decap_count
    } elseif {[regexp {^sg13g2_fill_} $name]} {
        set fill_area [expr {$fill_area + $area}]
    }
}

# Measure each clock's register latencies at each corner
# Latencies are taken at the register clock pins, midway between early and late, as the port budgets count them.
set_propagated_clock [all_clocks]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set rows {}
dict for {clock pins} $latencies {
    foreach corner {slow fast} {
        set values {}
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} {
                lappend values [sta::time_sta_ui [dict get $corners $corner]]
            }
        }
        if {![llength $values]} {
            error "measure: no latency for $clock at $corner"
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend rows [list $clock $corner [llength $values] $mean $low $high [expr {$high - $low}]]
    }
}

# Print the figures
puts "measure: database $odb, parasitics $source"
puts [format "measure: %-40s %12.0f um2" "core area" $core_area]
puts [format "measure: %-40s %12.0f um2" "SRAMs and halos inside the core" $blocked]
puts [format "measure: %-40s %12.0f um2" "free core" $free_area]
puts [format "measure: %-40s %12.0f um2 in %d cells" "standard cells without fill" $cell_area $cells]
puts [format "measure: %-40s %12.1f %%" "utilisation of the free core" [expr {100.0 * $cell_area / $free_area}]]
puts [format "measure: %-40s %12.0f um2 in %d cells, %.3f nF" "decap cells" $decap_area $decap_count \
    [expr {$decap_ff / 1e6}]]
puts [format "measure: %-40s %12.0f um2" "plain fill" $fill_area]
if {$decap_area + $fill_area > 0.0} {
    puts [format "measure: %-40s %12.1f %%" "decap share of the sites left by the logic" \
        [expr {100.0 * $decap_area / ($decap_area + $fill_area)}]]
}
set rule "==========  ======  =========  ==============  ==============  ==============  =========="
puts ""
puts $rule
puts "Clock       Corner  Registers  Insertion (ns)  Earliest (ns)   Latest (ns)     Skew (ns)"
puts $rule
foreach row $rows {
    puts [format "%-10s  %-6s  %9d  %14.3f  %14.3f  %14.3f  %10.3f" {*}$row]
}
puts $rule

# Hold the core_clk tree to its skew and insertion bounds at slow
# The SRAM clock pins are tapped early on purpose and are no registers here.
set max_skew 0.6
set max_insertion 2.883
set failures {}
foreach row $rows {
    lassign $row clock corner count mean low high skew
    if {$clock ne "core_clk" || $corner ne "slow"} {
        continue
    }
    if {$skew > $max_skew} {
        lappend failures [format "core_clk skew %.3f ns at slow, over %.3f ns" $skew $max_skew]
    }
    if {$mean > $max_insertion} {
        lappend failures [format "core_clk mean insertion %.3f ns at slow, over %.3f ns" $mean $max_insertion]
    }
}
if {![llength [lsearch -all -index 0 $rows core_clk]]} {
    lappend failures "no core_clk latencies"
}

# Hold the decap to what the floorplan places
# 1.38 nF is placed before the route, and the repair stages displace some of it for their cells.
set min_decap_nf 1.30
if {$decap_ff / 1e6 < $min_decap_nf} {
    lappend failures [format "decap %.3f nF, under %.2f nF" [expr {$decap_ff / 1e6}] $min_decap_nf]
}

# Draw the layout
# The picture is drawn off screen, so it needs no display.
set picture [file rootname $odb].png
save_image -resolution 2.0 $picture
puts "measure: wrote $picture"

# Fail on a tree or a decap outside its bounds
foreach failure $failures {
    puts "measure: FAIL $failure"
}
if {[llength $failures]} {
    error "measure: the layout is outside its bounds"
}
puts [format "measure: PASS core_clk skew and insertion within %.3f and %.3f ns at slow, decap at least %.2f nF" \
    $max_skew $max_insertion $min_decap_nf]
