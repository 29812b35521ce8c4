# Timing views for one corner

source flow/setup.tcl
set corner $::env(VIEW_CORNER)
set views_dir $flow_dir/views
file mkdir $views_dir $flow_dir/reports
array set corner_name {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}

# Load this corner alone
# With several corners in one session, the fast view would get the slow clock-to-output times.
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
    read_lef $lef
}
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach lib $memory_lib($corner) {
    read_liberty -corner $corner $lib
}
read_db $flow_dir/final.odb

# Read this corner's parasitics and the model constraints from flow/view_sdc.tcl
set constraints $flow_dir/views_model_$corner.sdc
read_spef $flow_dir/final_$corner.spef
read_sdc $constraints
set_propagated_clock [all_clocks]
report_clock_latency -clocks [all_clocks]

# Find the derates
# write_timing_model sets every derate aside, so they are applied to the delays themselves below.
# Only one early and one late factor on both cells and nets is supported.
set derate [dict create]
set handle [open $constraints]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_timing_derate\M} $line]} {
        if {![regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor]} {
            error "views: $constraints has a derate that the model can't carry: $line"
        }
        dict set derate $side $factor
    }
}
close $handle
if {[lsort [dict keys $derate]] ne {early late}} {
    error "views: $constraints needs one early and one late derate, found [dict keys $derate]"
}
puts "views: derates early [dict get $derate early], late [dict get $derate late]"

# Annotate every cell and wire delay with its derated value
# The early derate scales the delays of min paths and the late derate those of max paths, taken from
# the min or the max delay calculation as named. Each timing arc is set on its own through OpenSTA's
# own Tcl interface, because an SDF file or set_assigned_delay puts one value on every arc between two
# pins, which moved an xnor2 stage by 18 ps. Those commands are not SDC and can change with the tool.
proc derate_arcs {early late late_source} {
    set scene [sta::cmd_scene]
    sta::find_delays
    set count 0
    set vertices [sta::vertex_iterator]
    while {[$vertices has_next]} {
        set edges [[$vertices next] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[sta::timing_role_is_check [$edge role]]} {
                continue
            }
            foreach arc [$edge timing_arcs] {
                lassign [$edge arc_delays $arc] min max
                sta::set_arc_delay $edge $arc $scene min [expr {$min * $early}]
                sta::set_arc_delay $edge $arc $scene max [expr {[set $late_source] * $late}]
                incr count
            }
        }
        $edges finish
    }
    $vertices finish
    return $count
}

# Read the input loads from flow/view_sdc.tcl
# Each wire from an input to a load carries the block's own arrival there less the port driver's
# delay into the model's lumped pin, and each load keeps the block's own transition, so that the
# driver and the model together time the port as the block does. The delays are already derated
# and can be negative.
set input_loads [dict create]
set handle [open $flow_dir/views_inputs_$corner.csv]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line ,] port pin edge side delay slew
    dict set input_loads $port $pin $edge $side [list $delay $slew]
}
close $handle
if {![dict size $input_loads]} {
    error "views: $flow_dir/views_inputs_$corner.csv lists no input loads"
}

# Set the block's transitions at the input loads
proc annotate_input_slews {input_loads late_source} {
    dict for {port pins} $input_loads {
        dict for {pin edges} $pins {
            dict for {edge sides} $edges {
                set_assigned_transition -$edge -min [lindex [dict get $sides min] 1] [get_pins $pin]
                set_assigned_transition -$edge -max [lindex [dict get $sides $late_source] 1] [get_pins $pin]
            }
        }
    }
}

# Set the input wires to their loads
proc annotate_input_wires {input_loads late_source} {
    set scene [sta::cmd_scene]
    set count 0
    dict for {port pins} $input_loads {
        set edges [[lindex [[sta::get_port_pin [get_ports $port]] vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set pin [get_full_name [$edge to_pin]]
            if {![dict exists $pins $pin]} {
                continue
            }
            foreach arc [$edge timing_arcs] {
                set sides [dict get $pins $pin [$arc to_edge_name]]
                sta::set_arc_delay $edge $arc $scene min [sta::time_ui_sta [lindex [dict get $sides min] 0]]
                sta::set_arc_delay $edge $arc $scene max [sta::time_ui_sta [lindex [dict get $sides $late_source] 0]]
                incr count
            }
        }
        $edges finish
    }
    return $count
}

# Fail on any delay that was left to the calculator
proc check_annotation {report} {
    report_annotated_delay -cell -net > $report
    set handle [open $report]
    set totals [lindex [split [string trim [read $handle]] \n] end]
    close $handle
    if {[llength $totals] != 3 || [lindex $totals 2] != 0} {
        error "views: not every delay was annotated, see $report"
    }
    puts "views: [lindex $totals 1] of [lindex $totals 0] delays annotated"
}

# Find the port loads
# write_timing_model sets the loads aside and times each output at the capacitance of its own net,
# adding the load from the driver's table. The delays above were taken with the loads in place, so
# each clock-to-output table is moved below to give exactly those delays at the constrained load.
set loads [dict create]
set handle [open $constraints]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
        dict set loads $port $load
    }
}
close $handle

# Interpolate a table of one axis
proc interpolate {indices values load} {
    set last [expr {[llength $indices] - 1}]
    for {set i 0} {$i < $last - 1 && $load > [lindex $indices [expr {$i + 1}]]} {incr i} {}
    set low [lindex $indices $i]
    set high [lindex $indices [expr {$i + 1}]]
    set start [lindex $values $i]
    set end [lindex $values [expr {$i + 1}]]
    return [expr {$start + ($end - $start) * ($load - $low) / ($high - $low)}]
}

# Read a model and move its clock-to-output delay tables to the port loads
proc anchored_model {path loads} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set result {}
    set pin ""
    set capacitance 0.0
    set type ""
    set table ""
    set indices {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        }
        regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> capacitance
        if {[regexp {^\s*timing\(\)} $line]} {
            set type ""
        }
        regexp {timing_type : (\w+);} $line -> type
        regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
        regexp {^\s*index_1\("([^"]+)"\)} $line -> indices
        if {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall} && [dict exists $loads $pin]
                && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
            set axis [split [string map {" " ""} $indices] ,]
            set delays [split $numbers ,]
            if {[llength $axis] == [llength $delays] && [llength $axis] > 1} {
                set shift [expr {[interpolate $axis $delays [expr {$capacitance + [dict get $loads $pin]}]]
                    - [interpolate $axis $delays $capacitance]}]
                set line "$head[join [lmap delay $delays {format %.5f [expr {$delay - $shift}]}] ,]$tail"
            }
        }
        lappend result $line
    }
    return $result
}

# Write the late pass
# With early delays on min paths and late ones on max paths, the setup and hold arcs and the clock
# tree paths come out as the block's own derated timing has them. Clock-to-output arcs take the
# max paths only.
set early [dict get $derate early]
set late [dict get $derate late]
set library_name ${design}_$corner_name($corner)
set late_pass $flow_dir/views_${corner}_late.lib
annotate_input_slews $input_loads max
puts "views: [derate_arcs $early $late max] timing arcs derated"
puts "views: [annotate_input_wires $input_loads max] input wire arcs set to the lumped pins"
check_annotation $flow_dir/reports/views_${corner}_late_annotation.txt
write_timing_model -library_name $library_name -cell_name $design $late_pass

# Write the early pass for the clock-to-output arcs
# Every output comes straight from a flip-flop, so its one path is both the longest and the shortest.
sta::remove_delay_slew_annotations
annotate_input_slews $input_loads min
derate_arcs $early $early min
annotate_input_wires $input_loads min
check_annotation $flow_dir/reports/views_${corner}_early_annotation.txt
set early_pass $flow_dir/views_${corner}_early.lib
write_timing_model -library_name $library_name -cell_name $design $early_pass

# Write the late and the early model
# The early model is the late one with the clock-to-output and input-to-output tables of the early
# pass, for min analysis. Both passes find the same arcs, so their files match line for line apart
# from values.
set late_lines [anchored_model $late_pass $loads]
set early_lines [anchored_model $early_pass $loads]
if {[llength $late_lines] != [llength $early_lines]} {
    error "views: the late and early passes wrote models of different shape"
}
set library $views_dir/$library_name.lib
set early_library $views_dir/${library_name}_early.lib
set late_handle [open $library w]
set early_handle [open $early_library w]
set type ""
set taken 0
foreach late_line $late_lines early_line $early_lines {
    if {[regexp {^\s*timing\(\)} $late_line]} {
        set type ""
    }
    regexp {timing_type : (\w+);} $late_line -> type
    puts $late_handle $late_line
    if {[regexp {^library \(} $late_line]} {
        set late_line "library (${library_name}_early) \{"
    } elseif {$late_line ne $early_line} {
        if {![regexp {^\s*values\(} $late_line] || ![regexp {^\s*values\(} $early_line]} {
            error "views: the late and early passes differ outside their values: $late_line"
        }
        if {$type in {rising_edge falling_edge combinational}} {
            set late_line $early_line
            incr taken
        }
    }
    puts $early_handle $late_line
}
close $late_handle
close $early_handle
puts "views: wrote $library"
puts "views: wrote $early_library, $taken tables from the early pass"
